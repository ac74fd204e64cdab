// Behavioural model of the 128x64 1R1W register file macro
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:127];

  // Stuck cell for BIST tests: with +data_fault=NAME, every instance whose path
  // contains NAME (u_data_b2_m1 for one macro, u_data_b for all eight) reads
  // bit 0 of row 127 as 1. The name is matched as a part of the path because a
  // netlist flattens the wrapper.
  string own_name;
  string fault_name;
  reg    stuck = 1'b0;

  initial begin
    own_name = $sformatf("%m");
    if ($value$plusargs("data_fault=%s", fault_name))
      for (int i = 0; i + fault_name.len() <= own_name.len(); i++)
        if (own_name.substr(i, i + fault_name.len() - 1) == fault_name)
          stuck = 1'b1;
  end

  // A read on the same edge as a write to its row returns the old word.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
    if (ren_in && stuck && raddr_in == 7'd127)
      rdata_out[0] <= 1'b1;
  end

  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
