// Reset synchronizer, both edges through two flops
module sae_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  // Assertion is synchronized as well as release, because every register
  // behind it resets synchronously and must see the reset on one edge.
  reg meta_n;
  reg stable_n;

  always @(posedge clk) begin
    meta_n <= rst_in_n;
    stable_n <= meta_n;
  end

  // test bypass
  assign rst_out_n = test_mode ? rst_in_n : stable_n;

endmodule
