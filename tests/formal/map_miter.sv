// Miter of the map unit against one of its mutants, for a proof that no
// input sequence after a reset tells them apart.
//
// Both copies take the same inputs, the first cycle holds reset, and both
// copies leave it in one common state (pair_states.py). The ready, valid
// and drop outputs and idle are compared always, and each lane's line,
// element, value and descriptor while the group is valid and holds that
// lane's update. With LOADED_BEFORE_USE set, the inputs keep the register
// block's rule that a descriptor is loaded after every core reset before
// any group that names it arrives.
module map_miter #(
  parameter LOADED_BEFORE_USE = 1
) (
  input wire         clk,
  input wire         rst_n,
  input wire         in_valid,
  input wire [3:0]   in_update_valid,
  input wire [127:0] in_index,
  input wire [127:0] in_value,
  input wire [3:0]   in_descriptor,
  input wire         desc_load_valid,
  input wire [3:0]   desc_load_index,
  input wire [43:0]  desc_load_base,
  input wire [27:0]  desc_load_size,
  input wire         desc_load_enable,
  input wire         desc_load_hashed,
  input wire         grp_ready
);

  wire         in_ready_a,       in_ready_b;
  wire         grp_valid_a,      grp_valid_b;
  wire [3:0]   upd_valid_a,      upd_valid_b;
  wire [175:0] line_a,           line_b;
  wire [15:0]  element_a,        element_b;
  wire [127:0] value_a,          value_b;
  wire [15:0]  descriptor_a,     descriptor_b;
  wire [2:0]   drop_disabled_a,  drop_disabled_b;
  wire [2:0]   drop_bounds_a,    drop_bounds_b;
  wire         idle_a,           idle_b;

  sae_map original (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .in_valid(in_valid), .in_ready(in_ready_a),
    .in_update_valid(in_update_valid), .in_index(in_index), .in_value(in_value),
    .in_descriptor(in_descriptor), .desc_load_valid(desc_load_valid),
    .desc_load_index(desc_load_index), .desc_load_base(desc_load_base),
    .desc_load_size(desc_load_size), .desc_load_enable(desc_load_enable),
    .desc_load_hashed(desc_load_hashed), .grp_valid(grp_valid_a), .grp_ready(grp_ready),
    .grp_upd_valid(upd_valid_a), .grp_line(line_a), .grp_element(element_a),
    .grp_value(value_a), .grp_descriptor(descriptor_a), .ev_drop_disabled(drop_disabled_a),
    .ev_drop_bounds(drop_bounds_a), .idle(idle_a)
  );

  sae_map_mutant mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .in_valid(in_valid), .in_ready(in_ready_b),
    .in_update_valid(in_update_valid), .in_index(in_index), .in_value(in_value),
    .in_descriptor(in_descriptor), .desc_load_valid(desc_load_valid),
    .desc_load_index(desc_load_index), .desc_load_base(desc_load_base),
    .desc_load_size(desc_load_size), .desc_load_enable(desc_load_enable),
    .desc_load_hashed(desc_load_hashed), .grp_valid(grp_valid_b), .grp_ready(grp_ready),
    .grp_upd_valid(upd_valid_b), .grp_line(line_b), .grp_element(element_b),
    .grp_value(value_b), .grp_descriptor(descriptor_b), .ev_drop_disabled(drop_disabled_b),
    .ev_drop_bounds(drop_bounds_b), .idle(idle_b)
  );

  reg first = 1'b1;
  reg second = 1'b0;
  always @(posedge clk) begin
    first <= 1'b0;
    second <= first;
  end

  // descriptors loaded since the last reset
  reg [15:0] loaded = 16'd0;
  always @(posedge clk) begin
    if (!rst_n)
      loaded <= 16'd0;
    else if (desc_load_valid)
      loaded[desc_load_index] <= 1'b1;
  end

  always @* begin
    if (first) assume (!rst_n);
    if (LOADED_BEFORE_USE && in_valid) assume (loaded[in_descriptor]);
  end

  always @* begin
    if (!first && !second) begin
      assert (in_ready_a == in_ready_b);
      assert (grp_valid_a == grp_valid_b);
      assert (upd_valid_a == upd_valid_b);
      assert (drop_disabled_a == drop_disabled_b);
      assert (drop_bounds_a == drop_bounds_b);
      assert (idle_a == idle_b);
    end
  end

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : group_lane
      always @* begin
        if (!first && !second && grp_valid_a && upd_valid_a[lane]) begin
          assert (line_a[44 * lane +: 44] == line_b[44 * lane +: 44]);
          assert (element_a[4 * lane +: 4] == element_b[4 * lane +: 4]);
          assert (value_a[32 * lane +: 32] == value_b[32 * lane +: 32]);
          assert (descriptor_a[4 * lane +: 4] == descriptor_b[4 * lane +: 4]);
        end
      end
    end
  endgenerate

endmodule
