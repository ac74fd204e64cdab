// Register block. The AXI4-Lite side on cfg_clk holds the descriptor shadows,
// and the core_clk side loads descriptors into the map unit, starts actions and
// keeps the event counters. Loads and actions each have a four-phase request
// and acknowledge, as plain registers, because cfg_clk is core_clk divided by
// two and every path between them is timed. A load waits for a packet
// boundary, an action never does, so the two handshakes are kept apart. A read
// of a core register samples it directly, on the cfg_clk edge at which rvalid
// rises.
module sae_csr (
  input  wire         cfg_clk,
  input  wire         cfg_rst_n,
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         scan_en,

  // core in reset or clearing tags, registered in cfg_clk
  input  wire         core_down,

  // AXI4-Lite
  input  wire         csr_awvalid,
  output wire         csr_awready,
  input  wire [11:0]  csr_awaddr,
  input  wire         csr_wvalid,
  output wire         csr_wready,
  input  wire [31:0]  csr_wdata,
  input  wire [3:0]   csr_wstrb,
  output wire         csr_bvalid,
  input  wire         csr_bready,
  output wire [1:0]   csr_bresp,
  input  wire         csr_arvalid,
  output wire         csr_arready,
  input  wire [11:0]  csr_araddr,
  output wire         csr_rvalid,
  input  wire         csr_rready,
  output wire [31:0]  csr_rdata,
  output wire [1:0]   csr_rresp,

  // descriptor loads into the core
  input  wire         front_quiet,
  output reg          load_hold,
  output reg          desc_load_valid,
  output reg  [3:0]   desc_load_index,
  output reg  [43:0]  desc_load_base,
  output reg  [27:0]  desc_load_size,
  output reg          desc_load_enable,
  output reg          desc_load_hashed,

  // actions and status
  output reg          flush_start,
  input  wire         flush_busy,
  input  wire         flush_done,
  output reg          bist_start_csr,
  input  wire         bist_busy,
  input  wire         bist_done,
  input  wire         bist_refused,
  input  wire [11:0]  bist_fail,
  input  wire         lines_held,
  input  wire         back_idle,
  input  wire         tag_walk,

  // counter events
  input  wire [2:0]   ev_pairs,
  input  wire         ev_packet,
  input  wire [2:0]   ev_hits,
  input  wire         ev_records,
  input  wire         ev_fills,
  input  wire         ev_evictions,
  input  wire [2:0]   ev_drop_disabled,
  input  wire [2:0]   ev_drop_bounds,
  input  wire         ev_drop_framing
);

  // ID: block code 0x5AE0 in bits 31:16, register map version 1 in bits
  // 15:8, the base-layer revision in bits 7:4 and the metal revision in
  // bits 3:0 (interface document, Identification).
  localparam [31:0] ID_VALUE = 32'h5AE00120;

  localparam [1:0] RESP_OKAY = 2'b00;
  localparam [1:0] RESP_SLVERR = 2'b10;
  localparam [1:0] RESP_DECERR = 2'b11;

  localparam [1:0] WRITE_IDLE = 2'd0;
  localparam [1:0] WRITE_WAIT = 2'd1;
  localparam [1:0] WRITE_RESPOND = 2'd2;

  localparam [1:0] CORE_IDLE = 2'd0;
  localparam [1:0] CORE_SETTLE = 2'd1;
  localparam [1:0] CORE_LOAD = 2'd2;

  localparam COUNTERS = 9;

  // write channel (cfg_clk)
  reg         aw_held;
  reg  [11:2] aw_word;
  reg         w_held;
  reg  [31:0] w_data;
  reg  [3:0]  w_strobe;
  reg  [1:0]  write_state;
  reg  [1:0]  write_response;

  // load and action requests to the core side
  reg         request;
  reg         request_from_reload;
  reg  [3:0]  request_index;
  reg         action_request;
  reg  [2:0]  request_action;
  reg         wait_action;
  reg         reload_active;
  reg  [3:0]  reload_index;

  // read channel
  reg         read_pending;
  reg  [11:2] read_word;
  reg         read_valid;
  reg  [31:0] read_data;
  reg  [1:0]  read_response;

  // core side acknowledges, read directly over the timed path
  reg         acknowledge;
  reg         action_acknowledge;

  // address bits [1:0] are ignored
  wire        unused_address_bits = ^{csr_awaddr[1:0], csr_araddr[1:0]};

  // write address decode
  wire        write_system = (aw_word[11:8] == 4'h0) && (aw_word[7:2] <= 6'd12);
  wire        write_descriptor = (aw_word[11:8] == 4'h1);
  wire        write_core = write_system && (aw_word[7:2] != 6'd0) && (aw_word[7:2] != 6'd2);
  wire        write_ctrl = write_system && (aw_word[7:2] == 6'd1);
  wire        write_cfg_word = write_descriptor && (aw_word[3:2] == 2'd3);
  wire        write_action = write_ctrl && (w_data[2:0] != 3'd0);
  wire [3:0]  write_desc_index = aw_word[7:4];

  // A write executes at once while the core is down, because nothing then
  // waits for the core. Otherwise a CFG write waits for the reload to end and
  // for the load handshake to return to zero, an action waits only for its
  // own handshake, and every other write executes at once.
  wire        load_free = !reload_active && !request && !acknowledge;
  wire        action_free = !action_request && !action_acknowledge;
  wire        write_ready = write_cfg_word ? load_free : (!write_action || action_free);
  wire        write_execute = aw_held && w_held && (write_state == WRITE_IDLE) &&
                              (core_down || write_ready);

  assign csr_awready = cfg_rst_n && !aw_held && (write_state == WRITE_IDLE);
  assign csr_wready = cfg_rst_n && !w_held && (write_state == WRITE_IDLE);
  assign csr_bvalid = (write_state == WRITE_RESPOND);
  assign csr_bresp = write_response;

  assign csr_arready = cfg_rst_n && !read_pending && !read_valid;
  assign csr_rvalid = read_valid;
  assign csr_rdata = read_data;
  assign csr_rresp = read_response;

  // address and data capture
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      aw_held <= 1'b0;
      aw_word <= 10'd0;
      w_held <= 1'b0;
      w_data <= 32'd0;
      w_strobe <= 4'd0;
    end else begin
      if (csr_awvalid && csr_awready) begin
        aw_held <= 1'b1;
        aw_word <= csr_awaddr[11:2];
      end else if (write_execute) begin
        aw_held <= 1'b0;
      end

      if (csr_wvalid && csr_wready) begin
        w_held <= 1'b1;
        w_data <= csr_wdata;
        w_strobe <= csr_wstrb;
      end else if (write_execute) begin
        w_held <= 1'b0;
      end
    end
  end

  // write response, request and reload sequencing
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_state <= WRITE_IDLE;
      write_response <= RESP_OKAY;
      request <= 1'b0;
      request_from_reload <= 1'b0;
      request_index <= 4'd0;
      action_request <= 1'b0;
      request_action <= 3'd0;
      wait_action <= 1'b0;
      reload_active <= 1'b1;
      reload_index <= 4'd0;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (write_execute) begin
            write_state <= WRITE_RESPOND;
            write_response <= RESP_OKAY;
            if (!write_system && !write_descriptor) begin
              write_response <= RESP_DECERR;
            end else if (write_core && core_down) begin
              write_response <= RESP_SLVERR;
            end else if (write_cfg_word && !core_down) begin
              write_state <= WRITE_WAIT;
              wait_action <= 1'b0;
              request <= 1'b1;
              request_from_reload <= 1'b0;
              request_index <= write_desc_index;
            end else if (write_action) begin
              write_state <= WRITE_WAIT;
              wait_action <= 1'b1;
              action_request <= 1'b1;
              request_action <= w_data[2:0];
            end
          end
        end

        WRITE_WAIT: begin
          if (wait_action ? action_acknowledge : acknowledge) begin
            write_state <= WRITE_RESPOND;
            write_response <= RESP_OKAY;
            if (wait_action) begin
              action_request <= 1'b0;
            end else begin
              request <= 1'b0;
            end
          end else if (core_down) begin
            // A descriptor is reloaded after the core reset anyway, so only
            // an action that may not have been taken answers SLVERR.
            write_state <= WRITE_RESPOND;
            write_response <= wait_action ? RESP_SLVERR : RESP_OKAY;
            action_request <= 1'b0;
            if (!wait_action) begin
              request <= 1'b0;
            end
          end
        end

        WRITE_RESPOND: begin
          if (csr_bready) begin
            write_state <= WRITE_IDLE;
          end
        end

        default: begin
          write_state <= WRITE_IDLE;
        end
      endcase

      // reload of all descriptors after either reset
      if (core_down) begin
        reload_active <= 1'b1;
        reload_index <= 4'd0;
        if (request_from_reload) begin
          request <= 1'b0;
          request_from_reload <= 1'b0;
        end
      end else if (reload_active) begin
        if (!request && !acknowledge && ((write_state != WRITE_WAIT) || wait_action)) begin
          request <= 1'b1;
          request_from_reload <= 1'b1;
          request_index <= reload_index;
        end else if (request && request_from_reload && acknowledge) begin
          request <= 1'b0;
          request_from_reload <= 1'b0;
          reload_index <= reload_index + 4'd1;
          if (reload_index == 4'd15) begin
            reload_active <= 1'b0;
          end
        end
      end
    end
  end

  // descriptor shadows
  wire [31:0]      strobe_mask = {{8{w_strobe[3]}}, {8{w_strobe[2]}}, {8{w_strobe[1]}}, {8{w_strobe[0]}}};
  wire [16*32-1:0] shadow_base_low;
  wire [16*12-1:0] shadow_base_high;
  wire [16*28-1:0] shadow_size;
  wire [16*2-1:0]  shadow_config;

  genvar d;
  generate
    for (d = 0; d < 16; d = d + 1) begin : g_descriptor
      reg  [31:0] base_low;
      reg  [11:0] base_high;
      reg  [27:0] size;
      reg  [1:0]  config_bits;
      wire        selected = write_execute && write_descriptor && (write_desc_index == d);
      wire        descriptor_clk;

      // The gate is the write enable. The flops read only the held address,
      // data and strobes, which stay put over the edge that writes them, so
      // a zero-delay simulation sees no race with the write sequencer.
      sae_clock_gate u_gate (
        .clk_in      (cfg_clk),
        .enable      (selected || !cfg_rst_n),
        .test_enable (scan_en),
        .clk_out     (descriptor_clk)
      );

      always @(posedge descriptor_clk) begin
        if (!cfg_rst_n) begin
          base_low <= 32'd0;
          base_high <= 12'd0;
          size <= 28'd0;
          config_bits <= 2'd0;
        end else begin
          case (aw_word[3:2])
            2'd0: begin
              base_low <= (base_low & ~strobe_mask) | (w_data & strobe_mask);
            end
            2'd1: begin
              base_high <= (base_high & ~strobe_mask[11:0]) | (w_data[11:0] & strobe_mask[11:0]);
            end
            2'd2: begin
              size <= (size & ~strobe_mask[27:0]) | (w_data[27:0] & strobe_mask[27:0]);
            end
            default: begin
              config_bits <= w_data[1:0];
            end
          endcase
        end
      end

      assign shadow_base_low[32*d +: 32] = base_low;
      assign shadow_base_high[12*d +: 12] = base_high;
      assign shadow_size[28*d +: 28] = size;
      assign shadow_config[2*d +: 2] = config_bits;
    end
  endgenerate

  // load and action sequencer (core_clk)
  reg  [1:0]  core_state;
  reg  [1:0]  hold_age;
  reg         clear_counters;
  reg  [7:0]  status_word;

  wire        front_settled = load_hold && (hold_age == 2'd3);

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
      action_acknowledge <= 1'b0;
      load_hold <= 1'b1;
      hold_age <= 2'd0;
      desc_load_valid <= 1'b0;
      flush_start <= 1'b0;
      bist_start_csr <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      flush_start <= 1'b0;
      bist_start_csr <= 1'b0;
      clear_counters <= 1'b0;
      desc_load_valid <= 1'b0;

      load_hold <= reload_active || (request && !acknowledge);

      // The front may register its quiet flag, so the flag is trusted only
      // once the hold has been up for three cycles.
      if (!load_hold) begin
        hold_age <= 2'd0;
      end else if (hold_age != 2'd3) begin
        hold_age <= hold_age + 2'd1;
      end

      // actions, taken in any state of the load sequencer
      if (action_request && !action_acknowledge) begin
        flush_start <= request_action[0] && !flush_busy;
        bist_start_csr <= request_action[1];
        clear_counters <= request_action[2];
        action_acknowledge <= 1'b1;
      end else if (!action_request) begin
        action_acknowledge <= 1'b0;
      end

      case (core_state)
        CORE_IDLE: begin
          if (request && !acknowledge) begin
            core_state <= CORE_SETTLE;
          end else if (!request) begin
            acknowledge <= 1'b0;
          end
        end

        CORE_SETTLE: begin
          if (!request) begin
            core_state <= CORE_IDLE;
          end else if (front_settled && front_quiet) begin
            desc_load_valid <= 1'b1;
            core_state <= CORE_LOAD;
          end
        end

        CORE_LOAD: begin
          acknowledge <= 1'b1;
          core_state <= CORE_IDLE;
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // load data, qualified by desc_load_valid
  wire load_clk;

  sae_clock_gate u_load_gate (
    .clk_in      (core_clk),
    .enable      (core_state == CORE_SETTLE),
    .test_enable (scan_en),
    .clk_out     (load_clk)
  );

  always @(posedge load_clk) begin
    desc_load_index <= request_index;
    desc_load_base <= {shadow_base_high[12*request_index +: 12], shadow_base_low[32*request_index +: 32]};
    desc_load_size <= shadow_size[28*request_index +: 28];
    desc_load_enable <= shadow_config[2*request_index];
    desc_load_hashed <= shadow_config[2*request_index + 1];
  end

  // status
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_word <= 8'h80;
    end else begin
      status_word[0] <= front_quiet && back_idle && !flush_busy && !bist_busy;
      status_word[1] <= flush_busy;
      status_word[2] <= flush_done;
      status_word[3] <= bist_busy;
      status_word[4] <= bist_done;
      status_word[5] <= bist_refused;
      status_word[6] <= lines_held;
      status_word[7] <= tag_walk;
    end
  end

  // event counters, in register map order from CNT_PAIRS
  wire [3*COUNTERS-1:0] counter_increment;
  wire [32*COUNTERS-1:0] counter_value;

  assign counter_increment = {
    {2'd0, ev_drop_framing},
    ev_drop_bounds,
    ev_drop_disabled,
    {2'd0, ev_evictions},
    {2'd0, ev_fills},
    {2'd0, ev_records},
    ev_hits,
    {2'd0, ev_packet},
    ev_pairs
  };

  genvar c;
  generate
    for (c = 0; c < COUNTERS; c = c + 1) begin : g_counter
      reg  [31:0] count;
      reg  [2:0]  increment;

      // Events are registered before the adder, because some come straight
      // from the memory port's handshakes and would leave the 32-bit carry
      // only what remains of the port budget.
      always @(posedge core_clk) begin
        if (!core_rst_n) begin
          increment <= 3'd0;
        end else begin
          increment <= counter_increment[3*c +: 3];
        end
      end

      wire        counter_clk;

      sae_clock_gate u_gate (
        .clk_in      (core_clk),
        .enable      ((increment != 3'd0) || clear_counters || !core_rst_n),
        .test_enable (scan_en),
        .clk_out     (counter_clk)
      );

      // An event of the clear's own cycle is counted after the clear.
      always @(posedge counter_clk) begin
        if (!core_rst_n || clear_counters) begin
          count <= 32'd0;
        end else begin
          count <= count + {29'd0, increment};
        end
      end

      assign counter_value[32*c +: 32] = count;
    end
  endgenerate

  // read channel (cfg_clk)

  wire        read_system = (read_word[11:8] == 4'h0) && (read_word[7:2] <= 6'd12);
  wire        read_descriptor = (read_word[11:8] == 4'h1);
  wire        read_core = read_system && (read_word[7:2] != 6'd0) && (read_word[7:2] != 6'd2);
  wire [3:0]  read_desc_index = read_word[7:4];

  reg  [31:0] system_value;
  reg  [31:0] descriptor_value;

  always @(*) begin
    case (read_word[5:2])
      4'd0: system_value = ID_VALUE;
      4'd2: system_value = {24'd0, status_word};
      4'd3: system_value = {20'd0, bist_fail};
      4'd4: system_value = counter_value[32*0 +: 32];
      4'd5: system_value = counter_value[32*1 +: 32];
      4'd6: system_value = counter_value[32*2 +: 32];
      4'd7: system_value = counter_value[32*3 +: 32];
      4'd8: system_value = counter_value[32*4 +: 32];
      4'd9: system_value = counter_value[32*5 +: 32];
      4'd10: system_value = counter_value[32*6 +: 32];
      4'd11: system_value = counter_value[32*7 +: 32];
      4'd12: system_value = counter_value[32*8 +: 32];
      default: system_value = 32'd0;
    endcase
  end

  always @(*) begin
    case (read_word[3:2])
      2'd0: descriptor_value = shadow_base_low[32*read_desc_index +: 32];
      2'd1: descriptor_value = {20'd0, shadow_base_high[12*read_desc_index +: 12]};
      2'd2: descriptor_value = {4'd0, shadow_size[28*read_desc_index +: 28]};
      default: descriptor_value = {30'd0, shadow_config[2*read_desc_index +: 2]};
    endcase
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      read_pending <= 1'b0;
      read_word <= 10'd0;
      read_valid <= 1'b0;
      read_data <= 32'd0;
      read_response <= RESP_OKAY;
    end else begin
      if (csr_arvalid && csr_arready) begin
        read_pending <= 1'b1;
        read_word <= csr_araddr[11:2];
      end

      if (read_pending) begin
        read_pending <= 1'b0;
        read_valid <= 1'b1;
        read_data <= 32'd0;
        read_response <= RESP_OKAY;
        if (!read_system && !read_descriptor) begin
          read_response <= RESP_DECERR;
        end else if (read_core && core_down) begin
          read_response <= RESP_SLVERR;
        end else if (read_system) begin
          read_data <= system_value;
        end else begin
          read_data <= descriptor_value;
        end
      end else if (read_valid && csr_rready) begin
        read_valid <= 1'b0;
      end
    end
  end

endmodule
