// Bench model of sae_reset_sync whose first stage can take a change one edge late
`timescale 1ns/1ps
module sae_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  import sae_tb_take_pkg::*;

  reg meta_n;
  reg stable_n;

  stage_takes takes;

  initial begin
    setup();
    takes = new($sformatf("%m"), 1);
  end

  // With test_mode high the clock muxes put every flop on scan_clk, so a
  // change on a sampling edge comes from that edge and is never taken on it.
  always @(test_mode)
    clocks_joined = (test_mode !== 1'b0);

  always @(rst_in_n)
    if (takes != null)
      takes.watch(rst_in_n, $realtime);

  always @(posedge clk) begin
    meta_n <= takes.at_edge(rst_in_n, meta_n, $realtime);
    stable_n <= meta_n;
    if (random_takes || forced_instance.len() > 0)
      after_edge();
  end

  task automatic after_edge();
    fork
      begin
        #0.001;
        meta_n = takes.after_edge(rst_in_n, meta_n);
      end
    join_none
  endtask

  // test bypass
  assign rst_out_n = test_mode ? rst_in_n : stable_n;

endmodule
