// Miter of a merge lane against one of its mutants, for a proof that no
// input sequence after a reset tells them apart.
//
// Both copies take the same inputs, the first cycle holds reset, and both
// copies leave it in one common state (pair_states.py). Every output is
// compared, and a queue's head update while that queue holds one. A queue
// is popped only while it holds an update, which the arbiter's assertion
// on its head lane checks in every bench run. With PUSH_WHEN_SPACE set,
// the inputs also keep the back end's rule that a lane is pushed only for
// a bank where it shows space, which is combinational in sae_back
// (lane_fits and grp_ready gate every push).
module lane_miter #(
  parameter PUSH_WHEN_SPACE = 1
) (
  input wire         clk,
  input wire         rst_n,
  input wire         push_valid,
  input wire [83:0]  push_update,
  input wire [3:0]   pop
);

  wire [3:0]   space_a,       space_b;
  wire [3:0]   head_valid_a,  head_valid_b;
  wire [335:0] head_update_a, head_update_b;
  wire         empty_a,       empty_b;

  sae_lane original (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .push_valid(push_valid),
    .push_update(push_update), .bank_space(space_a), .head_valid(head_valid_a),
    .head_update(head_update_a), .pop(pop), .empty(empty_a)
  );

  sae_lane_mutant mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .push_valid(push_valid),
    .push_update(push_update), .bank_space(space_b), .head_valid(head_valid_b),
    .head_update(head_update_b), .pop(pop), .empty(empty_b)
  );

  reg first = 1'b1;
  reg second = 1'b0;
  always @(posedge clk) begin
    first <= 1'b0;
    second <= first;
  end

  always @* begin
    if (first) assume (!rst_n);
    assume ((pop & ~head_valid_a) == 4'd0);
    if (PUSH_WHEN_SPACE && push_valid) assume (space_a[push_update[37:36]]);
  end

  always @* begin
    if (!first && !second) begin
      assert (space_a == space_b);
      assert (head_valid_a == head_valid_b);
      assert (empty_a == empty_b);
    end
  end

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : queue
      always @* begin
        if (!first && !second && head_valid_a[bank])
          assert (head_update_a[84 * bank +: 84] == head_update_b[84 * bank +: 84]);
      end
    end
  endgenerate

endmodule
