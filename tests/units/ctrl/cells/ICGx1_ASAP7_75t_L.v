// Behavioural model of the kit's clock gate, for unit simulation and lint
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latched;

  /* verilator lint_off LATCH */
  always @(*) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
