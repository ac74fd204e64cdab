// Abstract models of the bank's macros for the mutant equivalence proofs.
//
// Each model stands for one macro in the original design (port a) and the
// same macro in the mutant design (port b). Only one row, chosen freely
// once per proof (the tracked row), is stored: its word in each design
// is equal once the first reset cycle has passed (that cycle writes from
// whatever state the registers held, as at power-up), and then follows the
// writes. A read of the tracked row returns
// its word; a read of any other row returns a free value, the same in both
// designs when both read that row on the same edge. The proof also asserts
// that the tracked words stay equal. Because the tracked row is any row,
// the first row whose words would differ is covered, and until then every
// other row holds equal words, so the shared free values cover all that the
// macros can return. A tag macro's read data after a write is unknown in
// its model, so here it is free, separately for each design. The BIST
// multiplexer in front of each macro is modelled, with the BIST controls
// free and shared.

module formal_tag_pair (
  input  wire        clk,
  input  wire        first,
  input  wire        second,
  input  wire        bist_select,
  input  wire        bist_ce,
  input  wire        bist_we,
  input  wire [4:0]  bist_address,
  input  wire [45:0] bist_data,
  input  wire        ce_a,
  input  wire        we_a,
  input  wire [4:0]  address_a,
  input  wire [45:0] data_a,
  output reg  [45:0] read_a,
  input  wire        ce_b,
  input  wire        we_b,
  input  wire [4:0]  address_b,
  input  wire [45:0] data_b,
  output reg  [45:0] read_b
);

  (* anyconst *) reg [4:0]  tracked;
  (* anyseq *)   reg [45:0] other_a;
  (* anyseq *)   reg [45:0] other_b;
  (* anyseq *)   reg [45:0] unknown_a;
  (* anyseq *)   reg [45:0] unknown_b;
  reg [45:0] word_a, word_b;

  wire        m_ce_a = bist_select ? bist_ce : ce_a;
  wire        m_we_a = bist_select ? bist_we : we_a;
  wire [4:0]  m_address_a = bist_select ? bist_address : address_a;
  wire [45:0] m_data_a = bist_select ? bist_data : data_a;
  wire        m_ce_b = bist_select ? bist_ce : ce_b;
  wire        m_we_b = bist_select ? bist_we : we_b;
  wire [4:0]  m_address_b = bist_select ? bist_address : address_b;
  wire [45:0] m_data_b = bist_select ? bist_data : data_b;

  wire read_now_a = m_ce_a & ~m_we_a;
  wire read_now_b = m_ce_b & ~m_we_b;

  always @* begin
    if (second) assume (word_a == word_b);
    if (read_now_a && read_now_b && m_address_a == m_address_b && m_address_a != tracked)
      assume (other_a == other_b);
    if (!first && !second) assert (word_a == word_b);
  end

  always @(posedge clk) begin
    if (m_ce_a) begin
      if (m_we_a) begin
        if (m_address_a == tracked) word_a <= m_data_a;
        read_a <= unknown_a;
      end else begin
        read_a <= (m_address_a == tracked) ? word_a : other_a;
      end
    end
    if (m_ce_b) begin
      if (m_we_b) begin
        if (m_address_b == tracked) word_b <= m_data_b;
        read_b <= unknown_b;
      end else begin
        read_b <= (m_address_b == tracked) ? word_b : other_b;
      end
    end
  end

endmodule

module formal_data_pair (
  input  wire        clk,
  input  wire        first,
  input  wire        second,
  input  wire        bist_select,
  input  wire        bist_read,
  input  wire [6:0]  bist_read_address,
  input  wire        bist_write,
  input  wire [6:0]  bist_write_address,
  input  wire [63:0] bist_data,
  input  wire [63:0] bist_mask,
  input  wire        read_enable_a,
  input  wire [6:0]  read_address_a,
  input  wire        write_enable_a,
  input  wire [6:0]  write_address_a,
  input  wire [63:0] data_a,
  input  wire [63:0] mask_a,
  output reg  [63:0] read_a,
  input  wire        read_enable_b,
  input  wire [6:0]  read_address_b,
  input  wire        write_enable_b,
  input  wire [6:0]  write_address_b,
  input  wire [63:0] data_b,
  input  wire [63:0] mask_b,
  output reg  [63:0] read_b
);

  (* anyconst *) reg [6:0]  tracked;
  (* anyseq *)   reg [63:0] other_a;
  (* anyseq *)   reg [63:0] other_b;
  reg [63:0] word_a, word_b;

  wire        m_read_a = bist_select ? bist_read : read_enable_a;
  wire [6:0]  m_read_address_a = bist_select ? bist_read_address : read_address_a;
  wire        m_write_a = bist_select ? bist_write : write_enable_a;
  wire [6:0]  m_write_address_a = bist_select ? bist_write_address : write_address_a;
  wire [63:0] m_data_a = bist_select ? bist_data : data_a;
  wire [63:0] m_mask_a = bist_select ? bist_mask : mask_a;
  wire        m_read_b = bist_select ? bist_read : read_enable_b;
  wire [6:0]  m_read_address_b = bist_select ? bist_read_address : read_address_b;
  wire        m_write_b = bist_select ? bist_write : write_enable_b;
  wire [6:0]  m_write_address_b = bist_select ? bist_write_address : write_address_b;
  wire [63:0] m_data_b = bist_select ? bist_data : data_b;
  wire [63:0] m_mask_b = bist_select ? bist_mask : mask_b;

  always @* begin
    if (second) assume (word_a == word_b);
    if (m_read_a && m_read_b && m_read_address_a == m_read_address_b && m_read_address_a != tracked)
      assume (other_a == other_b);
    if (!first && !second) assert (word_a == word_b);
  end

  // A read on the same edge as a write to its row returns the old word.
  always @(posedge clk) begin
    if (m_read_a) read_a <= (m_read_address_a == tracked) ? word_a : other_a;
    if (m_read_b) read_b <= (m_read_address_b == tracked) ? word_b : other_b;
    if (m_write_a && m_write_address_a == tracked)
      word_a <= (word_a & ~m_mask_a) | (m_data_a & m_mask_a);
    if (m_write_b && m_write_address_b == tracked)
      word_b <= (word_b & ~m_mask_b) | (m_data_b & m_mask_b);
  end

endmodule
