// Behavioural model of the 32x46 single-port RAM macro
module fakeram_32x46 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [4:0]  addr_in,
  input  wire [45:0] wd_in,
  output reg  [45:0] rd_out
);

  reg [45:0] memory [0:31];

  // A write cycle leaves the read data unknown, as the macro defines none.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= {46{1'bx}};
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
