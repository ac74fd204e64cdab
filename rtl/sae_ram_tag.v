// Tag macro with its BIST input multiplexer
module sae_ram_tag (
  input  wire        clk,
  input  wire        bist_select,
  input  wire        chip_enable,
  input  wire        write_enable,
  input  wire [4:0]  address,
  input  wire [45:0] write_data,
  input  wire        bist_chip_enable,
  input  wire        bist_write_enable,
  input  wire [4:0]  bist_address,
  input  wire [45:0] bist_write_data,
  output wire [45:0] read_data
);

  wire        macro_chip_enable = bist_select ? bist_chip_enable : chip_enable;
  wire        macro_write_enable = bist_select ? bist_write_enable : write_enable;
  wire [4:0]  macro_address = bist_select ? bist_address : address;
  wire [45:0] macro_write_data = bist_select ? bist_write_data : write_data;

  fakeram_32x46 u_macro (
    .clk     (clk),
    .ce_in   (macro_chip_enable),
    .we_in   (macro_write_enable),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (read_data)
  );

endmodule
