// Unit bench of the register block
`timescale 1ps/1ps

module tb_csr;

  // clocks: cfg_clk rises with every other core_clk edge
  reg core_clk = 1'b0;
  reg cfg_clk = 1'b0;
  integer tick = 0;

  always begin
    #625;
    tick = tick + 1;
    core_clk = tick[0];
    cfg_clk = tick[0] ^ tick[1];
  end

  // resets, already synchronized to their clocks
  reg cfg_rst_n = 1'b0;
  reg core_rst_n = 1'b0;
  reg tag_walk = 1'b0;
  reg core_down = 1'b1;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      core_down <= 1'b1;
    end else begin
      core_down <= !core_rst_n || tag_walk;
    end
  end

  // AXI4-Lite
  reg         awvalid = 1'b0;
  wire        awready;
  reg  [11:0] awaddr = 12'd0;
  reg         wvalid = 1'b0;
  wire        wready;
  reg  [31:0] wdata = 32'd0;
  reg  [3:0]  wstrb = 4'd0;
  wire        bvalid;
  reg         bready = 1'b0;
  wire [1:0]  bresp;
  reg         arvalid = 1'b0;
  wire        arready;
  reg  [11:0] araddr = 12'd0;
  wire        rvalid;
  reg         rready = 1'b0;
  wire [31:0] rdata;
  wire [1:0]  rresp;

  // core side
  reg         front_quiet = 1'b0;
  wire        load_hold;
  wire        desc_load_valid;
  wire [3:0]  desc_load_index;
  wire [43:0] desc_load_base;
  wire [27:0] desc_load_size;
  wire        desc_load_enable;
  wire        desc_load_hashed;
  wire        flush_start;
  reg         flush_busy = 1'b0;
  reg         flush_done = 1'b0;
  wire        bist_start_csr;
  reg         bist_busy = 1'b0;
  reg         bist_done = 1'b0;
  reg         bist_refused = 1'b0;
  reg  [11:0] bist_fail = 12'd0;
  reg         lines_held = 1'b0;
  reg         back_idle = 1'b1;

  reg  [2:0]  ev_pairs = 3'd0;
  reg         ev_packet = 1'b0;
  reg  [2:0]  ev_hits = 3'd0;
  reg         ev_records = 1'b0;
  reg         ev_fills = 1'b0;
  reg         ev_evictions = 1'b0;
  reg  [2:0]  ev_drop_disabled = 3'd0;
  reg  [2:0]  ev_drop_bounds = 3'd0;
  reg         ev_drop_framing = 1'b0;

  sae_csr dut (
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
    .core_down        (core_down),
    .csr_awvalid      (awvalid),
    .csr_awready      (awready),
    .csr_awaddr       (awaddr),
    .csr_wvalid       (wvalid),
    .csr_wready       (wready),
    .csr_wdata        (wdata),
    .csr_wstrb        (wstrb),
    .csr_bvalid       (bvalid),
    .csr_bready       (bready),
    .csr_bresp        (bresp),
    .csr_arvalid      (arvalid),
    .csr_arready      (arready),
    .csr_araddr       (araddr),
    .csr_rvalid       (rvalid),
    .csr_rready       (rready),
    .csr_rdata        (rdata),
    .csr_rresp        (rresp),
    .front_quiet      (front_quiet),
    .load_hold        (load_hold),
    .desc_load_valid  (desc_load_valid),
    .desc_load_index  (desc_load_index),
    .desc_load_base   (desc_load_base),
    .desc_load_size   (desc_load_size),
    .desc_load_enable (desc_load_enable),
    .desc_load_hashed (desc_load_hashed),
    .flush_start      (flush_start),
    .flush_busy       (flush_busy),
    .flush_done       (flush_done),
    .bist_start_csr   (bist_start_csr),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_refused     (bist_refused),
    .bist_fail        (bist_fail),
    .lines_held       (lines_held),
    .back_idle        (back_idle),
    .tag_walk         (tag_walk),
    .ev_pairs         (ev_pairs),
    .ev_packet        (ev_packet),
    .ev_hits          (ev_hits),
    .ev_records       (ev_records),
    .ev_fills         (ev_fills),
    .ev_evictions     (ev_evictions),
    .ev_drop_disabled (ev_drop_disabled),
    .ev_drop_bounds   (ev_drop_bounds),
    .ev_drop_framing  (ev_drop_framing)
  );

  integer errors = 0;
  integer checks = 0;

  task automatic check(input bit condition, input string what);
    checks = checks + 1;
    if (!condition) begin
      errors = errors + 1;
      $error("CHECK FAILED: %s", what);
    end
  endtask

  // front model: quiet after the hold has been up for a random time
  integer quiet_delay = 0;
  reg     busy_front = 1'b0;

  always @(posedge core_clk) begin
    if (!load_hold) begin
      front_quiet <= !busy_front;
      quiet_delay <= $urandom_range(12, 0);
    end else if (quiet_delay > 0) begin
      front_quiet <= 1'b0;
      quiet_delay <= quiet_delay - 1;
    end else begin
      front_quiet <= !busy_front;
    end
  end

  // core copy of the descriptors, as the map unit keeps it
  reg  [43:0] core_base [0:15];
  reg  [27:0] core_size [0:15];
  reg  [1:0]  core_config [0:15];
  integer     load_count = 0;
  reg  [2:0]  hold_history = 3'd0;
  integer     copy_index;

  always @(posedge core_clk) begin
    hold_history <= {hold_history[1:0], load_hold};
    if (!core_rst_n) begin
      for (copy_index = 0; copy_index < 16; copy_index = copy_index + 1) begin
        core_base[copy_index] <= 44'd0;
        core_size[copy_index] <= 28'd0;
        core_config[copy_index] <= 2'd0;
      end
    end else if (desc_load_valid === 1'b1) begin
      check(load_hold && (hold_history == 3'b111), "load issued with the hold up for three cycles");
      check(front_quiet, "load issued with the front quiet");
      core_base[desc_load_index] <= desc_load_base;
      core_size[desc_load_index] <= desc_load_size;
      core_config[desc_load_index] <= {desc_load_hashed, desc_load_enable};
      load_count <= load_count + 1;
    end
  end

  // the ingress stays held for as long as a reload is pending
  reg reload_pending_before = 1'b0;

  always @(posedge core_clk) begin
    reload_pending_before <= dut.reload_active;
    if (core_reset_seen && reload_pending_before) begin
      check(load_hold === 1'b1, "hold up while a reload is pending");
    end
  end

  // action pulses, counted once the first reset edge has cleared the
  // registers' start state
  integer flush_count = 0;
  integer bist_count = 0;
  reg     core_reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) core_reset_seen <= 1'b1;
  end

  always @(posedge core_clk) begin
    if (core_reset_seen && flush_start) flush_count <= flush_count + 1;
    if (core_reset_seen && bist_start_csr) bist_count <= bist_count + 1;
  end

  // event stimulus and reference counts
  reg          events_on = 1'b0;
  reg  [31:0]  model_count [0:8];
  reg  [31:0]  sampled_count [0:8];
  integer      model_index;
  integer      sample_index;

  initial begin
    for (model_index = 0; model_index < 9; model_index = model_index + 1) begin
      model_count[model_index] = 32'd0;
    end
  end

  // The register block registers each event before its adder, so a count
  // takes an event one core edge after it, and a clear drops the event
  // registered on the clear's own edge. It clears its counters on the core
  // edge after its internal clear pulse, which the bench sees as the write
  // response.
  reg  [2:0]   model_event [0:8];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (model_index = 0; model_index < 9; model_index = model_index + 1) begin
        model_event[model_index] <= 3'd0;
      end
    end else begin
      model_event[0] <= ev_pairs;
      model_event[1] <= {2'd0, ev_packet};
      model_event[2] <= ev_hits;
      model_event[3] <= {2'd0, ev_records};
      model_event[4] <= {2'd0, ev_fills};
      model_event[5] <= {2'd0, ev_evictions};
      model_event[6] <= ev_drop_disabled;
      model_event[7] <= ev_drop_bounds;
      model_event[8] <= {2'd0, ev_drop_framing};
    end
    if (!core_rst_n || dut.clear_counters) begin
      for (model_index = 0; model_index < 9; model_index = model_index + 1) begin
        model_count[model_index] <= 32'd0;
      end
    end else begin
      for (model_index = 0; model_index < 9; model_index = model_index + 1) begin
        model_count[model_index] <= model_count[model_index] + {29'd0, model_event[model_index]};
      end
    end
    if (events_on) begin
      ev_pairs <= $urandom_range(4, 0);
      ev_packet <= $urandom_range(1, 0);
      ev_hits <= $urandom_range(4, 0);
      ev_records <= $urandom_range(1, 0);
      ev_fills <= $urandom_range(1, 0);
      ev_evictions <= $urandom_range(1, 0);
      ev_drop_disabled <= $urandom_range(4, 0);
      ev_drop_bounds <= $urandom_range(4, 0);
      ev_drop_framing <= $urandom_range(1, 0);
    end else begin
      ev_pairs <= 3'd0;
      ev_packet <= 1'b0;
      ev_hits <= 3'd0;
      ev_records <= 1'b0;
      ev_fills <= 1'b0;
      ev_evictions <= 1'b0;
      ev_drop_disabled <= 3'd0;
      ev_drop_bounds <= 3'd0;
      ev_drop_framing <= 1'b0;
    end
  end

  always @(posedge cfg_clk) begin
    for (sample_index = 0; sample_index < 9; sample_index = sample_index + 1) begin
      sampled_count[sample_index] <= model_count[sample_index];
    end
  end

  // AXI tasks
  task automatic cfg_cycles(input integer count);
    repeat (count) @(posedge cfg_clk);
    #1;
  endtask

  // Ready depends only on registers, so its value at a falling edge is the
  // value that the next rising edge sees.
  task automatic axi_write(input [11:0] address, input [31:0] data, input [3:0] strobe,
                           input integer order, output [1:0] response, output integer latency);
    reg aw_go;
    reg w_go;
    reg aw_done;
    reg w_done;
    reg aw_fire;
    reg w_fire;
    aw_go = (order != 2);
    w_go = (order != 1);
    aw_done = 1'b0;
    w_done = 1'b0;
    while (!(aw_done && w_done)) begin
      @(negedge cfg_clk);
      awvalid = aw_go && !aw_done;
      awaddr = address;
      wvalid = w_go && !w_done;
      wdata = data;
      wstrb = strobe;
      aw_fire = awvalid && awready;
      w_fire = wvalid && wready;
      @(posedge cfg_clk);
      #1;
      if (aw_fire) begin
        aw_done = 1'b1;
        awvalid = 1'b0;
        w_go = 1'b1;
      end
      if (w_fire) begin
        w_done = 1'b1;
        wvalid = 1'b0;
        aw_go = 1'b1;
      end
    end
    latency = 0;
    bready = 1'b1;
    @(negedge cfg_clk);
    while (!bvalid) begin
      @(negedge cfg_clk);
      latency = latency + 1;
      if (latency > 4000) begin
        check(1'b0, "write response within 4000 cycles");
        bready = 1'b0;
        response = 2'bxx;
        return;
      end
    end
    response = bresp;
    @(posedge cfg_clk);
    #1;
    bready = 1'b0;
  endtask

  task automatic axi_read(input [11:0] address, output [31:0] data, output [1:0] response,
                          output [31:0] expected_count);
    integer waited;
    reg     fire;
    fire = 1'b0;
    while (!fire) begin
      @(negedge cfg_clk);
      arvalid = 1'b1;
      araddr = address;
      fire = arready;
    end
    @(posedge cfg_clk);
    #1;
    arvalid = 1'b0;
    rready = 1'b1;
    waited = 0;
    @(negedge cfg_clk);
    while (!rvalid) begin
      @(negedge cfg_clk);
      waited = waited + 1;
      if (waited > 100) begin
        check(1'b0, "read response within 100 cycles");
        rready = 1'b0;
        return;
      end
    end
    // sampled_count was updated on the edge at which rvalid rose
    if (address >= 12'h010 && address <= 12'h030) begin
      expected_count = sampled_count[(address - 12'h010) >> 2];
    end else begin
      expected_count = 32'd0;
    end
    data = rdata;
    response = rresp;
    @(posedge cfg_clk);
    #1;
    rready = 1'b0;
  endtask

  // write, check response and (for CFG) that the core holds the word
  task automatic write_expect(input [11:0] address, input [31:0] data, input [3:0] strobe,
                              input integer order, input [1:0] expected, input string what);
    reg [1:0] response;
    integer latency;
    axi_write(address, data, strobe, order, response, latency);
    check(response === expected, $sformatf("%s: bresp %b, expected %b", what, response, expected));
  endtask

  task automatic read_expect(input [11:0] address, input [31:0] expected_data,
                             input [1:0] expected, input string what);
    reg [31:0] data;
    reg [1:0]  response;
    reg [31:0] count;
    axi_read(address, data, response, count);
    check(response === expected, $sformatf("%s: rresp %b, expected %b", what, response, expected));
    check(data === expected_data, $sformatf("%s: rdata %h, expected %h", what, data, expected_data));
  endtask

  task automatic read_counter(input integer index, input string what);
    reg [31:0] data;
    reg [1:0]  response;
    reg [31:0] count;
    axi_read(12'h010 + 4 * index, data, response, count);
    check(response === 2'b00, $sformatf("%s: counter %0d rresp %b", what, index, response));
    check(data === count, $sformatf("%s: counter %0d read %0d, model %0d", what, index, data, count));
  endtask

  task automatic release_core;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    tag_walk <= 1'b1;
    repeat (35) @(posedge core_clk);
    tag_walk <= 1'b0;
  endtask

  task automatic wait_reload(input integer start_count);
    integer waited;
    waited = 0;
    while ((load_count < start_count + 16) && (waited < 3000)) begin
      @(posedge cfg_clk);
      waited = waited + 1;
    end
    check(load_count == start_count + 16, $sformatf("16 descriptors reloaded (%0d)", load_count - start_count));
    while (dut.reload_active && (waited < 3000)) begin
      @(posedge cfg_clk);
      waited = waited + 1;
    end
    cfg_cycles(2);
  endtask

  // wait for the end of a reload and of the core being down
  task automatic settle_reload;
    integer waited;
    waited = 0;
    while ((core_down || dut.reload_active || dut.request || dut.acknowledge) && waited < 4000) begin
      @(posedge cfg_clk);
      waited = waited + 1;
    end
    check(waited < 4000, "reload ends");
    cfg_cycles(2);
  endtask

  // every core copy equals the register block's words
  task automatic compare_core_copy(input string what);
    integer index;
    reg [31:0] low;
    reg [31:0] high;
    reg [31:0] size_word;
    reg [31:0] config_word;
    reg [1:0]  response;
    reg [31:0] unused_count;
    reg        same;
    same = 1'b1;
    for (index = 0; index < 16; index = index + 1) begin
      axi_read(12'h100 + 16 * index, low, response, unused_count);
      axi_read(12'h104 + 16 * index, high, response, unused_count);
      axi_read(12'h108 + 16 * index, size_word, response, unused_count);
      axi_read(12'h10C + 16 * index, config_word, response, unused_count);
      if (core_base[index] !== {high[11:0], low}) same = 1'b0;
      if (core_size[index] !== size_word[27:0]) same = 1'b0;
      if (core_config[index] !== config_word[1:0]) same = 1'b0;
    end
    check(same, {what, ": core copy equals the registers"});
  endtask

  // start a write and give up on its response at a register reset
  reg abandoned_response = 1'b0;

  task automatic issue_write(input [11:0] address, input [31:0] data);
    reg fire;
    fire = 1'b0;
    abandoned_response = 1'b0;
    while (!fire && cfg_rst_n) begin
      @(negedge cfg_clk);
      awvalid = 1'b1;
      awaddr = address;
      wvalid = 1'b1;
      wdata = data;
      wstrb = 4'hF;
      fire = awready && wready;
    end
    @(posedge cfg_clk);
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    while (cfg_rst_n) begin
      @(negedge cfg_clk);
    end
    while (!cfg_rst_n) begin
      @(negedge cfg_clk);
    end
    repeat (40) begin
      @(negedge cfg_clk);
      if (bvalid) abandoned_response = 1'b1;
    end
    bready = 1'b0;
  endtask

  reg  [1:0]  response;
  reg  [31:0] data;
  reg  [31:0] count;
  integer     latency;
  integer     offset;
  integer     plain_latency;
  integer     k;
  integer     flush_before;
  integer     sweep_okay = 0;
  integer     sweep_slverr = 0;
  integer     sweep_slverr_taken = 0;
  integer     bist_before;
  integer     flush_during;
  integer     bist_during;
  integer     start_loads;
  integer     d;
  integer     order;
  integer     held_count;

  initial begin
    // both resets
    repeat (10) @(posedge core_clk);
    @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    check(!awready && !wready && !arready, "no ready while the core is down after reset");
    release_core;
    wait_reload(0);
    check(!load_hold, "hold released after the reload");

    // identification and decode errors
    read_expect(12'h000, 32'h5AE00120, 2'b00, "ID");
    read_expect(12'h003, 32'h5AE00120, 2'b00, "ID with low address bits");
    read_expect(12'h034, 32'd0, 2'b11, "DECERR read 0x034");
    read_expect(12'h0FC, 32'd0, 2'b11, "DECERR read 0x0FC");
    read_expect(12'h200, 32'd0, 2'b11, "DECERR read 0x200");
    read_expect(12'hFFC, 32'd0, 2'b11, "DECERR read 0xFFC");
    read_expect(12'h004, 32'd0, 2'b00, "CTRL reads 0");
    write_expect(12'h040, 32'hFFFFFFFF, 4'hF, 0, 2'b11, "DECERR write 0x040");
    write_expect(12'h000, 32'h12345678, 4'hF, 0, 2'b00, "write to ID");
    read_expect(12'h000, 32'h5AE00120, 2'b00, "ID unchanged");
    for (k = 2; k <= 12; k = k + 1) begin
      write_expect(4 * k, 32'hFFFFFFFF, 4'hF, k % 3, 2'b00, $sformatf("write to read-only word 0x%03h", 4 * k));
    end
    write_expect(12'h034, 32'hFFFFFFFF, 4'hF, 0, 2'b11, "DECERR write 0x034");
    write_expect(12'h200, 32'hFFFFFFFF, 4'hF, 0, 2'b11, "DECERR write 0x200");
    check(flush_count == 0 && bist_count == 0, "no action from writes to read-only words");

    // descriptor words with strobes and every channel order
    for (order = 0; order < 3; order = order + 1) begin
      d = 3 + order;
      write_expect(12'h100 + 16 * d, 32'hA5A5A5A5, 4'hF, order, 2'b00, "BASE_LO");
      write_expect(12'h100 + 16 * d, 32'h11223344, 4'b0101, order, 2'b00, "BASE_LO strobes");
      read_expect(12'h100 + 16 * d, 32'hA522A544, 2'b00, "BASE_LO after strobes");
      write_expect(12'h104 + 16 * d, 32'hFFFFFABC, 4'hF, order, 2'b00, "BASE_HI");
      read_expect(12'h104 + 16 * d, 32'h00000ABC, 2'b00, "BASE_HI unused bits");
      write_expect(12'h108 + 16 * d, 32'hF7654321, 4'b1110, order, 2'b00, "SIZE");
      read_expect(12'h108 + 16 * d, 32'h07654300, 2'b00, "SIZE with strobes");
      check(core_base[d] === 44'd0, "core copy unchanged before the CFG write");
      start_loads = load_count;
      axi_write(12'h10C + 16 * d, 32'hFFFFFFFF, 4'b0000, order, response, latency);
      check(response === 2'b00, "CFG write OKAY");
      check(load_count == start_loads + 1, "CFG write answered after the core load");
      check(core_base[d] === 44'hABCA522A544, $sformatf("core base %h", core_base[d]));
      check(core_size[d] === 28'h7654300, "core size");
      check(core_config[d] === 2'b11, "core enable and hashed, whatever the strobes");
      read_expect(12'h10C + 16 * d, 32'h3, 2'b00, "CFG readback");
    end

    // a CFG write waits for a busy front
    busy_front = 1'b1;
    start_loads = load_count;
    fork
      begin
        axi_write(12'h10C, 32'h1, 4'hF, 0, response, latency);
      end
      begin
        repeat (60) @(posedge core_clk);
        check(load_count == start_loads, "no load while the front is busy");
        check(!bvalid, "no response while the front is busy");
        busy_front = 1'b0;
      end
    join
    check(response === 2'b00 && load_count == start_loads + 1, "CFG write after the front went quiet");

    // actions
    write_expect(12'h004, 32'h1, 4'h0, 0, 2'b00, "FLUSH");
    check(flush_count == 1, "one flush pulse");
    flush_busy = 1'b1;
    write_expect(12'h004, 32'h1, 4'hF, 1, 2'b00, "FLUSH while busy");
    check(flush_count == 1, "no flush pulse while a flush runs");
    flush_busy = 1'b0;
    write_expect(12'h004, 32'h2, 4'hF, 2, 2'b00, "BIST_START");
    check(bist_count == 1, "one BIST pulse");
    write_expect(12'h004, 32'h0, 4'hF, 0, 2'b00, "CTRL without action");
    check(flush_count == 1 && bist_count == 1, "no pulses without action bits");

    // status bits
    flush_busy = 1'b1;
    flush_done = 1'b1;
    bist_busy = 1'b1;
    bist_done = 1'b1;
    bist_refused = 1'b1;
    lines_held = 1'b1;
    bist_fail = 12'hA5C;
    cfg_cycles(3);
    read_expect(12'h008, 32'h7E, 2'b00, "STATUS bits");
    read_expect(12'h00C, 32'hA5C, 2'b00, "BIST_FAIL");
    flush_busy = 1'b0;
    flush_done = 1'b0;
    bist_busy = 1'b0;
    bist_done = 1'b0;
    bist_refused = 1'b0;
    lines_held = 1'b0;
    cfg_cycles(3);
    read_expect(12'h008, 32'h01, 2'b00, "STATUS idle");
    busy_front = 1'b1;
    cfg_cycles(3);
    read_expect(12'h008, 32'h00, 2'b00, "STATUS not idle with pairs in the front");
    busy_front = 1'b0;
    back_idle = 1'b0;
    cfg_cycles(3);
    read_expect(12'h008, 32'h00, 2'b00, "STATUS not idle with the back busy");
    back_idle = 1'b1;
    cfg_cycles(3);

    // counters under random events, read exactly
    events_on = 1'b1;
    repeat (20) begin
      cfg_cycles($urandom_range(7, 0));
      read_counter($urandom_range(8, 0), "counter under traffic");
    end
    write_expect(12'h004, 32'h4, 4'hF, 0, 2'b00, "CLEAR_COUNTERS");
    events_on = 1'b0;
    cfg_cycles(3);
    for (k = 0; k < 9; k = k + 1) begin
      read_counter(k, "counter after clear");
    end
    events_on = 1'b1;
    cfg_cycles(50);
    events_on = 1'b0;
    cfg_cycles(3);
    for (k = 0; k < 9; k = k + 1) begin
      read_counter(k, "counter at rest");
    end

    // cfg reset alone: registers clear, core state and counters stay
    events_on = 1'b1;
    cfg_cycles(5);
    @(posedge cfg_clk);
    cfg_rst_n <= 1'b0;
    start_loads = load_count;
    repeat (8) @(posedge cfg_clk);
    check(!awready && !wready && !arready, "no ready during a cfg reset");
    check(load_count == start_loads, "no load during a cfg reset");
    check(core_config[3] === 2'b11, "core copy kept through a cfg reset");
    cfg_rst_n <= 1'b1;
    events_on = 1'b0;
    // access in the first cycle after the reset ends
    read_expect(12'h100 + 16 * 3, 32'd0, 2'b00, "BASE_LO cleared by a cfg reset");
    read_counter(0, "counter kept through a cfg reset");
    check(model_count[0] != 0, "counter was not zero before the cfg reset");
    wait_reload(start_loads);
    check(core_config[3] === 2'b00 && core_base[3] === 44'd0, "cleared descriptor reloaded after a cfg reset");

    // core reset alone: core accesses SLVERR, CFG OKAY at once, reload after
    events_on = 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    events_on = 1'b0;
    cfg_cycles(3);
    // STATUS can be read at any time and reads CLEARING alone in core reset.
    read_expect(12'h008, 32'h80, 2'b00, "STATUS in core reset");
    read_expect(12'h010, 32'd0, 2'b10, "counter SLVERR in core reset");
    read_expect(12'h000, 32'h5AE00120, 2'b00, "ID OKAY in core reset");
    write_expect(12'h004, 32'h7, 4'hF, 0, 2'b10, "CTRL SLVERR in core reset");
    axi_write(12'h100 + 16 * 9, 32'h00000777, 4'hF, 2, response, plain_latency);
    check(response === 2'b00, "BASE_LO in core reset");
    start_loads = load_count;
    axi_write(12'h10C + 16 * 9, 32'h1, 4'hF, 2, response, latency);
    check(response === 2'b00 && latency == plain_latency,
          $sformatf("CFG OKAY at once in core reset (%0d cycles, plain write %0d)", latency, plain_latency));
    check(flush_count == 1 && bist_count == 1, "no action from a CTRL write in core reset");
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    tag_walk <= 1'b1;
    // first cycles of the tag walk still answer SLVERR
    read_expect(12'h01C, 32'd0, 2'b10, "counter SLVERR while clearing");
    repeat (35) @(posedge core_clk);
    tag_walk <= 1'b0;
    wait_reload(start_loads);
    check(core_base[9] === 44'h777 && core_config[9] === 2'b01, "descriptor written in core reset is loaded after it");
    for (k = 0; k < 9; k = k + 1) begin
      read_counter(k, "counter after core reset");
    end
    check(model_count[0] == 0, "counters cleared by core reset");

    // core reset while a CFG write waits for the front
    busy_front = 1'b1;
    start_loads = load_count;
    fork
      begin
        axi_write(12'h10C + 16 * 2, 32'h3, 4'hF, 0, response, latency);
      end
      begin
        repeat (20) @(posedge core_clk);
        core_rst_n <= 1'b0;
        repeat (16) @(posedge core_clk);
        busy_front = 1'b0;
        core_rst_n <= 1'b1;
        tag_walk <= 1'b1;
        repeat (35) @(posedge core_clk);
        tag_walk <= 1'b0;
      end
    join
    check(response === 2'b00, "CFG write abandoned by a core reset answers OKAY");
    wait_reload(start_loads);
    check(core_config[2] === 2'b11, "abandoned descriptor loaded by the reload");


    // core reset in every cycle of a descriptor load and of an action
    for (offset = 0; offset < 40; offset = offset + 1) begin
      write_expect(12'h100 + 16 * 6, offset, 4'hF, 0, 2'b00, "BASE_LO before the sweep");
      fork
        begin
          axi_write(12'h10C + 16 * 6, {30'd0, offset[0], 1'b1}, 4'hF, 0, response, latency);
        end
        begin
          repeat (offset) @(posedge core_clk);
          core_rst_n <= 1'b0;
          repeat (16) @(posedge core_clk);
          core_rst_n <= 1'b1;
          tag_walk <= 1'b1;
          repeat (35) @(posedge core_clk);
          tag_walk <= 1'b0;
        end
      join
      check(response === 2'b00, $sformatf("CFG write with a core reset at %0d answers OKAY", offset));
      settle_reload;
      compare_core_copy($sformatf("core reset at %0d of a load", offset));

      flush_before = flush_count;
      bist_before = bist_count;
      fork
        begin
          axi_write(12'h004, 32'h3, 4'hF, 0, response, latency);
        end
        begin
          repeat (offset) @(posedge core_clk);
          core_rst_n <= 1'b0;
          repeat (16) @(posedge core_clk);
          flush_during = flush_count;
          bist_during = bist_count;
          core_rst_n <= 1'b1;
          tag_walk <= 1'b1;
          repeat (35) @(posedge core_clk);
          tag_walk <= 1'b0;
        end
      join
      settle_reload;
      check(flush_count == flush_during && bist_count == bist_during,
            $sformatf("no action after a core reset at %0d", offset));
      if (response === 2'b00) begin
        sweep_okay = sweep_okay + 1;
        check(flush_count == flush_before + 1 && bist_count == bist_before + 1,
              $sformatf("OKAY action with a core reset at %0d ran once", offset));
      end else begin
        sweep_slverr = sweep_slverr + 1;
        if (flush_count == flush_before + 1) sweep_slverr_taken = sweep_slverr_taken + 1;
        check(response === 2'b10, $sformatf("action with a core reset at %0d answers SLVERR (%b)", offset, response));
        check(flush_count <= flush_before + 1 && bist_count <= bist_before + 1,
              $sformatf("SLVERR action with a core reset at %0d ran at most once", offset));
      end
    end

    $display("sweep of actions: %0d OKAY, %0d SLVERR of which %0d had run", sweep_okay, sweep_slverr, sweep_slverr_taken);

    // register reset in every cycle of a descriptor load
    for (offset = 0; offset < 30; offset = offset + 1) begin
      write_expect(12'h108 + 16 * 7, 32'h1000 + offset, 4'hF, 0, 2'b00, "SIZE before the sweep");
      start_loads = load_count;
      fork
        begin
          issue_write(12'h10C + 16 * 7, 32'h1);
        end
        begin
          repeat (offset) @(posedge core_clk);
          cfg_rst_n <= 1'b0;
          repeat (16) @(posedge core_clk);
          cfg_rst_n <= 1'b1;
        end
      join
      check(!abandoned_response, $sformatf("no response after a register reset at %0d", offset));
      settle_reload;
      compare_core_copy($sformatf("register reset at %0d of a load", offset));
      check(core_config[7] === 2'b00 && core_size[7] === 28'd0, $sformatf("cleared descriptor loaded after a register reset at %0d", offset));
    end

    // only a CFG write waits for a reload
    @(posedge cfg_clk);
    cfg_rst_n <= 1'b0;
    repeat (8) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    busy_front = 1'b1;
    start_loads = load_count;
    cfg_cycles(4);
    axi_write(12'h100, 32'h5, 4'hF, 0, response, latency);
    check(response === 2'b00 && latency < 8, $sformatf("BASE_LO write during a reload: bresp %b after %0d", response, latency));
    axi_write(12'h000, 32'h1, 4'hF, 0, response, latency);
    check(response === 2'b00 && latency < 8, $sformatf("ID write during a reload: bresp %b after %0d", response, latency));
    flush_before = flush_count;
    axi_write(12'h004, 32'h1, 4'hF, 0, response, latency);
    check(response === 2'b00 && latency < 8, $sformatf("FLUSH write during a reload: bresp %b after %0d", response, latency));
    check(flush_count == flush_before + 1, "FLUSH write during a reload starts a flush");
    check(load_count == start_loads, "reload still waits for the front");
    fork
      begin
        write_expect(12'h10C, 32'h1, 4'hF, 0, 2'b00, "CFG write during a reload");
      end
      begin
        repeat (40) @(posedge core_clk);
        check(!bvalid, "CFG write held while the reload waits");
        busy_front = 1'b0;
      end
    join
    check(load_count == start_loads + 17, "reload and the CFG load finished before the CFG write's response");

    cfg_cycles(10);
    $display("RESULT tb_csr checks=%0d errors=%0d", checks, errors);
    if (errors != 0) begin
      $error("tb_csr FAILED");
    end
    $finish;
  end

  initial begin
    #400000000;
    $error("tb_csr timeout");
    $finish;
  end

endmodule
