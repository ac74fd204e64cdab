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

  // Stuck cell for BIST tests: with +tag_fault=NAME, every instance whose path
  // contains NAME (u_tag_b1 for one macro, u_tag_b for all four) reads bit 0 of
  // row 31 as 1. The name is matched as a part of the path because a netlist
  // flattens the wrapper.
  string own_name;
  string fault_name;
  reg    stuck = 1'b0;

  initial begin
    own_name = $sformatf("%m");
    if ($value$plusargs("tag_fault=%s", fault_name))
      for (int i = 0; i + fault_name.len() <= own_name.len(); i++)
        if (own_name.substr(i, i + fault_name.len() - 1) == fault_name)
          stuck = 1'b1;
  end

  // A write cycle leaves the read data unknown, as the macro defines none.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= {46{1'bx}};
      end else begin
        rd_out <= memory[addr_in];
        if (stuck && addr_in == 5'd31)
          rd_out[0] <= 1'b1;
      end
    end
  end

endmodule
