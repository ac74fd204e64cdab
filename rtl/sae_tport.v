// Serial test port on scan_clk. A frame of 17 edges with tp_sel high loads the
// status word at edge 0 and shifts the command in over edges 1 to 16, and the
// first edge with tp_sel low acts on the command. A BIST start crosses into
// core_clk as a four-phase request, and every core signal arrives through
// synchronizers.
module sae_tport (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // serial port
  input  wire        tp_sel,
  input  wire        tp_si,
  output wire        tp_so,

  // core_clk levels, synchronized here
  input  wire        core_down,
  input  wire        start_ack,
  input  wire        bist_busy,
  input  wire        bist_done,
  input  wire        bist_refused,
  input  wire [11:0] bist_fail,

  // BIST start request to core_clk
  output reg         start_request
);

  localparam [4:0] FRAME_EDGES = 5'd17;

  // synchronizers
  wire        core_down_sync;
  wire        start_ack_sync;
  wire [14:0] bist_status_sync;

  sae_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_down_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_down),
    .q     (core_down_sync)
  );

  sae_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_ack),
    .q     (start_ack_sync)
  );

  // BIST changes its fail bits, then BIST_DONE, then BIST_BUSY a cycle
  // apart in core_clk, so this bus is consistent whenever BIST_DONE is seen.
  sae_sync #(
    .WIDTH (15)
  ) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({bist_busy, bist_done, bist_refused, bist_fail}),
    .q     (bist_status_sync)
  );

  // status word
  wire        busy = core_down_sync || start_request || start_ack_sync;
  wire [15:0] status_word = {busy, bist_status_sync};

  // frame
  reg  [4:0]  edge_count;
  reg  [15:0] shift;
  reg         busy_at_load;

  // In reset the counter follows tp_sel: 0 after an edge with tp_sel low,
  // so that the next edge with tp_sel high is edge 0 of a frame, and its
  // saturated value after an edge with tp_sel high, so that the rest of a
  // frame cut by the reset waits for an edge with tp_sel low and is not
  // taken as a frame of its own.
  always @(posedge clk) begin
    if (!rst_n) begin
      edge_count <= tp_sel ? 5'd31 : 5'd0;
    end else if (tp_sel) begin
      if (edge_count != 5'd31) begin
        edge_count <= edge_count + 5'd1;
      end
    end else begin
      edge_count <= 5'd0;
    end
  end

  // shift register, clocked only inside a frame
  wire shift_clk;

  sae_clock_gate u_shift_gate (
    .clk_in      (clk),
    .enable      (tp_sel || !rst_n),
    .test_enable (scan_en),
    .clk_out     (shift_clk)
  );

  always @(posedge shift_clk) begin
    if (!rst_n) begin
      shift <= 16'd0;
      busy_at_load <= 1'b0;
    end else if (edge_count == 5'd0) begin
      shift <= status_word;
      busy_at_load <= busy;
    end else begin
      shift <= {shift[14:0], tp_si};
    end
  end

  assign tp_so = shift[15];

  // start request, dropped when taken or when the core goes down
  wire        frame_start = !tp_sel && (edge_count == FRAME_EDGES) && shift[0] && !busy_at_load;

  always @(posedge clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
    end else if (core_down_sync || start_ack_sync) begin
      start_request <= 1'b0;
    end else if (frame_start) begin
      start_request <= 1'b1;
    end
  end

endmodule
