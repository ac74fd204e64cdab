// Miter of the window assembly against one of its mutants, for a proof that
// no input sequence after a reset tells them apart.
//
// Both copies take the same inputs. The first cycle holds reset, both
// copies leave it in one common state (pair_states.py), and from then on
// every output that a consumer reads is compared: the valid bits, descriptor and idle always, a
// place's index and value when that place is valid. With READ_WHEN_VALID
// set, the pair valid bits and the descriptor are compared only while
// window_valid is high, since the sort network loads them only then. The
// units are read with WINDOW set to the design's sort window of 4, which
// WINDOW here must match.
module window_miter #(
  parameter WINDOW = 4,
  parameter READ_WHEN_VALID = 0
) (
  input wire         clk,
  input wire         rst_n,
  input wire         beat_valid,
  input wire [3:0]   beat_pair_valid,
  input wire [255:0] beat_data,
  input wire [3:0]   beat_descriptor,
  input wire         beat_end
);

  wire                 valid_a,       valid_b;
  wire [WINDOW-1:0]    pair_valid_a,  pair_valid_b;
  wire [WINDOW*32-1:0] index_a,       index_b;
  wire [WINDOW*32-1:0] value_a,       value_b;
  wire [3:0]           descriptor_a,  descriptor_b;
  wire                 idle_a,        idle_b;

  sae_window original (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .beat_valid(beat_valid),
    .beat_pair_valid(beat_pair_valid), .beat_data(beat_data),
    .beat_descriptor(beat_descriptor), .beat_end(beat_end),
    .window_valid(valid_a), .window_pair_valid(pair_valid_a),
    .window_index(index_a), .window_value(value_a),
    .window_descriptor(descriptor_a), .idle(idle_a)
  );

  sae_window_mutant mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .beat_valid(beat_valid),
    .beat_pair_valid(beat_pair_valid), .beat_data(beat_data),
    .beat_descriptor(beat_descriptor), .beat_end(beat_end),
    .window_valid(valid_b), .window_pair_valid(pair_valid_b),
    .window_index(index_b), .window_value(value_b),
    .window_descriptor(descriptor_b), .idle(idle_b)
  );

  reg first = 1'b1;
  reg second = 1'b0;
  always @(posedge clk) begin
    first <= 1'b0;
    second <= first;
  end

  always @* begin
    if (first) assume (!rst_n);
  end

  always @* begin
    if (!first && !second) begin
      assert (valid_a == valid_b);
      assert (idle_a == idle_b);
      if (!READ_WHEN_VALID || valid_a) begin
        assert (pair_valid_a == pair_valid_b);
        assert (descriptor_a == descriptor_b);
      end
    end
  end

  genvar s;
  generate
    for (s = 0; s < WINDOW; s = s + 1) begin : place
      always @* begin
        if (!first && !second && valid_a && pair_valid_a[s]) begin
          assert (index_a[32 * s +: 32] == index_b[32 * s +: 32]);
          assert (value_a[32 * s +: 32] == value_b[32 * s +: 32]);
        end
      end
    end
  endgenerate

endmodule
