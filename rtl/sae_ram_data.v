// Accumulator data macro with its BIST input multiplexer
module sae_ram_data (
  input  wire        clk,
  input  wire        bist_select,
  input  wire        read_enable,
  input  wire [6:0]  read_address,
  input  wire        write_enable,
  input  wire [6:0]  write_address,
  input  wire [63:0] write_data,
  input  wire [63:0] write_mask,
  input  wire        bist_read_enable,
  input  wire [6:0]  bist_read_address,
  input  wire        bist_write_enable,
  input  wire [6:0]  bist_write_address,
  input  wire [63:0] bist_write_data,
  input  wire [63:0] bist_write_mask,
  output wire [63:0] read_data
);

  wire        macro_read_enable = bist_select ? bist_read_enable : read_enable;
  wire [6:0]  macro_read_address = bist_select ? bist_read_address : read_address;
  wire        macro_write_enable = bist_select ? bist_write_enable : write_enable;
  wire [6:0]  macro_write_address = bist_select ? bist_write_address : write_address;
  wire [63:0] macro_write_data = bist_select ? bist_write_data : write_data;
  wire [63:0] macro_write_mask = bist_select ? bist_write_mask : write_mask;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_address),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  (macro_write_mask),
    .rdata_out (read_data)
  );

endmodule
