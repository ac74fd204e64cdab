// Bench model of sae_sync whose first stage can take a change one edge late
`timescale 1ns/1ps
module sae_sync #(
  parameter WIDTH = 1,
  parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  import sae_tb_take_pkg::*;

  reg [WIDTH-1:0] meta;
  reg [WIDTH-1:0] stable;

  stage_takes takes;

  initial begin
    setup();
    takes = new($sformatf("%m"), WIDTH);
  end

  always @(d)
    if (takes != null)
      takes.watch(d, $realtime);

  always @(posedge clk) begin
    if (!rst_n) begin
      takes.in_reset();
      meta <= RESET_VALUE;
      stable <= RESET_VALUE;
    end else begin
      meta <= takes.at_edge(d, meta, $realtime);
      stable <= meta;
      if (random_takes || forced_instance.len() > 0)
      if (random_takes || forced_instance.len() > 0)
        after_edge();
    end
  end

  // A change on the edge itself, which the RTL takes an edge late, may be
  // taken on that edge instead. It settles after the edge's time step.
  task automatic after_edge();
    fork
      begin
        #0.001;
        meta = takes.after_edge(d, meta);
      end
    join_none
  endtask

  assign q = stable;

endmodule
