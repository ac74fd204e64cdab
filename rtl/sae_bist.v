// Memory BIST: March C- on the eight data macros and four tag macros at once.
// Every address takes one cycle per operation, a read and then a write, so the
// single-port tag macros follow the data macros in lockstep and take part at
// the addresses below 32. A read is compared one cycle later, when the macro's
// registered output holds the word. The banks get eight cycles with
// bist_active high to finish updates in flight before the march takes the
// macros over.
module sae_bist (
  input  wire           clk,
  input  wire           rst_n,
  input  wire           scan_en,

  // start and status
  input  wire           bist_start_csr,
  input  wire           tp_start_request,
  output reg            tp_start_ack,
  input  wire           tp_in_reset,
  input  wire           lines_held,
  input  wire           flush_busy,
  input  wire           tag_walk,
  output reg            bist_active,
  output reg            bist_done,
  output reg            bist_refused,
  output reg  [11:0]    bist_fail,

  // macro wrappers, common to every macro of a kind
  output reg            bist_select,
  output wire           data_read_enable,
  output wire [6:0]     data_read_address,
  output wire           data_write_enable,
  output wire [6:0]     data_write_address,
  output wire [63:0]    data_write_data,
  output wire [63:0]    data_write_mask,
  input  wire [8*64-1:0] data_read_data,
  output wire           tag_chip_enable,
  output wire           tag_write_enable,
  output wire [4:0]     tag_address,
  output wire [45:0]    tag_write_data,
  input  wire [4*46-1:0] tag_read_data
);

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_DRAIN = 3'd1;
  localparam [2:0] STATE_MARCH = 3'd2;
  localparam [2:0] STATE_COMPARE = 3'd3;
  localparam [2:0] STATE_SETTLE = 3'd4;
  localparam [2:0] STATE_FINISH = 3'd5;

  localparam [3:0] DRAIN_CYCLES = 4'd8;

  reg  [2:0]  state;
  reg  [3:0]  drain_count;
  reg  [2:0]  element;
  reg  [6:0]  address;
  reg         write_phase;
  reg         tp_taken;

  // start and refusal
  wire        tp_start = tp_start_request && !tp_start_ack && !tp_taken && !tp_in_reset && !tag_walk;
  wire        start = bist_start_csr || tp_start;
  wire        refuse = lines_held || flush_busy || tag_walk || bist_active;

  // element decode
  wire        element_reads = (element != 3'd0);
  wire        element_writes = (element != 3'd5);
  wire        element_down = (element == 3'd3) || (element == 3'd4);
  wire        read_value = (element == 3'd2) || (element == 3'd4);
  wire        write_value = (element == 3'd1) || (element == 3'd3);
  wire        last_address = element_down ? (address == 7'd0) : (address == 7'd127);
  wire        marching = (state == STATE_MARCH);
  wire        read_now = marching && element_reads && !write_phase;
  wire        write_now = marching && element_writes && (write_phase || !element_reads);
  wire        step_address = marching && (write_phase || !element_reads || !element_writes);
  wire        tag_in_range = (address[6:5] == 2'b00);

  // macro controls
  assign data_read_enable = read_now;
  assign data_read_address = address;
  assign data_write_enable = write_now;
  assign data_write_address = address;
  assign data_write_data = {64{write_value}};
  assign data_write_mask = {64{1'b1}};
  assign tag_chip_enable = (read_now || write_now) && tag_in_range;
  assign tag_write_enable = write_now && tag_in_range;
  assign tag_address = address[4:0];
  assign tag_write_data = {46{write_value}};

  // sequencer, clocked while it runs and at a start
  wire sequencer_clk;

  sae_clock_gate u_sequencer_gate (
    .clk_in      (clk),
    .enable      (start || (state != STATE_IDLE) || !rst_n),
    .test_enable (scan_en),
    .clk_out     (sequencer_clk)
  );

  always @(posedge sequencer_clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      drain_count <= 4'd0;
      element <= 3'd0;
      address <= 7'd0;
      write_phase <= 1'b0;
      bist_active <= 1'b0;
      bist_select <= 1'b0;
      bist_done <= 1'b0;
      bist_refused <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (refuse) begin
            bist_refused <= 1'b1;
          end else begin
            bist_refused <= 1'b0;
            bist_done <= 1'b0;
            bist_active <= 1'b1;
            drain_count <= 4'd0;
            state <= STATE_DRAIN;
          end
        end

        STATE_DRAIN: begin
          if (start) begin
            bist_refused <= 1'b1;
          end
          drain_count <= drain_count + 4'd1;
          if (drain_count == DRAIN_CYCLES - 4'd1) begin
            bist_select <= 1'b1;
            element <= 3'd0;
            address <= 7'd0;
            write_phase <= 1'b0;
            state <= STATE_MARCH;
          end
        end

        STATE_MARCH: begin
          if (start) begin
            bist_refused <= 1'b1;
          end
          if (step_address) begin
            write_phase <= 1'b0;
            if (last_address) begin
              element <= element + 3'd1;
              // elements 3 and 4 run downward
              address <= ((element == 3'd2) || (element == 3'd3)) ? 7'd127 : 7'd0;
              if (element == 3'd5) begin
                state <= STATE_COMPARE;
              end
            end else begin
              address <= element_down ? (address - 7'd1) : (address + 7'd1);
            end
          end else begin
            write_phase <= 1'b1;
          end
        end

        STATE_COMPARE: begin
          if (start) begin
            bist_refused <= 1'b1;
          end
          state <= STATE_SETTLE;
        end

        // The fail bits settle a cycle before BIST_DONE rises, and BIST_DONE
        // rises a cycle before BIST_BUSY falls, so that a reader behind a
        // synchronizer sees a consistent result once it sees BIST_DONE.
        STATE_SETTLE: begin
          if (start) begin
            bist_refused <= 1'b1;
          end
          bist_done <= 1'b1;
          state <= STATE_FINISH;
        end

        STATE_FINISH: begin
          if (start) begin
            bist_refused <= 1'b1;
          end
          bist_active <= 1'b0;
          bist_select <= 1'b0;
          state <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // test port handshake, acknowledged a cycle after the status has changed
  always @(posedge clk) begin
    if (!rst_n) begin
      tp_taken <= 1'b0;
      tp_start_ack <= 1'b0;
    end else begin
      tp_taken <= tp_start;
      if (tp_taken) begin
        tp_start_ack <= 1'b1;
      end else if (!tp_start_request) begin
        tp_start_ack <= 1'b0;
      end
    end
  end

  // compare one cycle after each read
  reg         compare_data;
  reg         compare_tag;
  reg         expected_value;

  always @(posedge clk) begin
    if (!rst_n) begin
      compare_data <= 1'b0;
      compare_tag <= 1'b0;
      expected_value <= 1'b0;
    end else begin
      compare_data <= read_now;
      compare_tag <= read_now && tag_in_range;
      expected_value <= read_value;
    end
  end

  // fail bits, clocked by a compare, the drain or reset
  // The bits clear in the drain, a cycle after BIST_DONE has fallen, because
  // the test port's synchronizer takes each bit on its own and must never
  // see BIST_DONE beside the next run's cleared bits.
  wire clear_fail = (state == STATE_DRAIN);
  wire fail_clk;

  sae_clock_gate u_fail_gate (
    .clk_in      (clk),
    .enable      (compare_data || compare_tag || clear_fail || !rst_n),
    .test_enable (scan_en),
    .clk_out     (fail_clk)
  );

  genvar m;
  generate
    for (m = 0; m < 12; m = m + 1) begin : g_fail
      wire mismatch;

      if (m < 8) begin : g_data
        assign mismatch = compare_data && (data_read_data[64*m +: 64] != {64{expected_value}});
      end else begin : g_tag
        assign mismatch = compare_tag && (tag_read_data[46*(m-8) +: 46] != {46{expected_value}});
      end

      always @(posedge fail_clk) begin
        if (!rst_n || clear_fail) begin
          bist_fail[m] <= 1'b0;
        end else begin
          bist_fail[m] <= bist_fail[m] || mismatch;
        end
      end
    end
  endgenerate

endmodule
