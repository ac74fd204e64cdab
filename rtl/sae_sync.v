// Two-flop synchronizer for a level that crosses into clk
module sae_sync #(
  parameter WIDTH = 1,
  parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  reg [WIDTH-1:0] meta;
  reg [WIDTH-1:0] stable;

  always @(posedge clk) begin
    if (!rst_n) begin
      meta <= RESET_VALUE;
      stable <= RESET_VALUE;
    end else begin
      meta <= d;
      stable <= meta;
    end
  end

  assign q = stable;

endmodule
