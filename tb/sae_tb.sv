// Self-checking testbench of the sparse accumulate engine
`timescale 1ns/1ps
module sae_tb;
  import sae_model_pkg::*;
  import sae_tb_pkg::*;

  // register map
  localparam logic [11:0] ID                = 12'h000;
  localparam logic [11:0] CTRL              = 12'h004;
  localparam logic [11:0] STATUS            = 12'h008;
  localparam logic [11:0] BIST_FAIL         = 12'h00C;
  localparam logic [11:0] CNT_PAIRS         = 12'h010;
  localparam logic [11:0] CNT_PACKETS       = 12'h014;
  localparam logic [11:0] CNT_HITS          = 12'h018;
  localparam logic [11:0] CNT_RECORDS       = 12'h01C;
  localparam logic [11:0] CNT_FILLS         = 12'h020;
  localparam logic [11:0] CNT_EVICTIONS     = 12'h024;
  localparam logic [11:0] CNT_DROP_DISABLED = 12'h028;
  localparam logic [11:0] CNT_DROP_BOUNDS   = 12'h02C;
  localparam logic [11:0] CNT_DROP_FRAMING  = 12'h030;

  // base-layer revision 2 in bits 7:4, metal revision 0 in bits 3:0
  localparam logic [31:0] ID_VALUE = 32'h5AE00120;

  localparam int IDLE         = 0;
  localparam int FLUSH_BUSY   = 1;
  localparam int FLUSH_DONE   = 2;
  localparam int BIST_BUSY    = 3;
  localparam int BIST_DONE    = 4;
  localparam int BIST_REFUSED = 5;
  localparam int LINES_HELD   = 6;
  localparam int CLEARING     = 7;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // EXOKAY never comes from an AXI4-Lite slave, so the driver uses it for an access cut by reset
  localparam logic [1:0] ABANDONED = 2'b01;

  // clocks
  real period_ns;
  real sample_offset;
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic scan_clk = 0;
  longint unsigned cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    sample_offset = period_ns / 2.0 - 0.02;
    #(period_ns / 2.0);
    forever begin
      core_clk = 1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 0;
      #(period_ns / 2.0);
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Scan clock at 10 ns with an odd offset, so its edges never meet the core edges. A test may
  // stretch one low phase to move the scan edges against the core edges (set_scan_phase).
  real scan_stretch_ns = 0.0;

  initial begin
    real stretch;
    #3.217;
    forever begin
      scan_clk = 1;
      #5.0;
      scan_clk = 0;
      stretch = scan_stretch_ns;
      scan_stretch_ns = 0.0;
      #(5.0 + stretch);
    end
  end

  // ports
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         tp_rst_n;
  wire          tp_rst_n_port;
  logic         tp_late_fall = 0;
  logic         tp_late_rise = 0;
  logic         rx_tvalid;
  wire          rx_tready;
  logic [255:0] rx_tdata;
  logic [31:0]  rx_tkeep;
  logic         rx_tlast;
  logic         rx_tuser;
  wire          mem_upd_valid;
  wire          mem_upd_ready;
  wire  [127:0] mem_upd_data;
  wire          mem_fill_valid;
  wire          mem_fill_ready;
  wire  [43:0]  mem_fill_addr;
  wire  [255:0] mem_fill_data;
  wire          mem_fill_last;
  wire          mem_evict_valid;
  wire          mem_evict_ready;
  wire  [43:0]  mem_evict_addr;
  wire  [255:0] mem_evict_data;
  wire          mem_evict_last;
  wire          mem_evict_dirty;
  wire          mem_clear;
  logic         csr_awvalid;
  wire          csr_awready;
  logic [11:0]  csr_awaddr;
  logic         csr_wvalid;
  wire          csr_wready;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  wire          csr_bvalid;
  logic         csr_bready;
  wire  [1:0]   csr_bresp;
  logic         csr_arvalid;
  wire          csr_arready;
  logic [11:0]  csr_araddr;
  wire          csr_rvalid;
  logic         csr_rready;
  wire  [31:0]  csr_rdata;
  wire  [1:0]   csr_rresp;
  logic         tp_sel;
  logic         tp_si;
  wire          tp_so;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  sae dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .tp_rst_n       (tp_rst_n_port),
    .rx_tvalid      (rx_tvalid),
    .rx_tready      (rx_tready),
    .rx_tdata       (rx_tdata),
    .rx_tkeep       (rx_tkeep),
    .rx_tlast       (rx_tlast),
    .rx_tuser       (rx_tuser),
    .mem_upd_valid  (mem_upd_valid),
    .mem_upd_ready  (mem_upd_ready),
    .mem_upd_data   (mem_upd_data),
    .mem_fill_valid (mem_fill_valid),
    .mem_fill_ready (mem_fill_ready),
    .mem_fill_addr  (mem_fill_addr),
    .mem_fill_data  (mem_fill_data),
    .mem_fill_last  (mem_fill_last),
    .mem_evict_valid(mem_evict_valid),
    .mem_evict_ready(mem_evict_ready),
    .mem_evict_addr (mem_evict_addr),
    .mem_evict_data (mem_evict_data),
    .mem_evict_last (mem_evict_last),
    .mem_evict_dirty(mem_evict_dirty),
    .mem_clear      (mem_clear),
    .csr_awvalid    (csr_awvalid),
    .csr_awready    (csr_awready),
    .csr_awaddr     (csr_awaddr),
    .csr_wvalid     (csr_wvalid),
    .csr_wready     (csr_wready),
    .csr_wdata      (csr_wdata),
    .csr_wstrb      (csr_wstrb),
    .csr_bvalid     (csr_bvalid),
    .csr_bready     (csr_bready),
    .csr_bresp      (csr_bresp),
    .csr_arvalid    (csr_arvalid),
    .csr_arready    (csr_arready),
    .csr_araddr     (csr_araddr),
    .csr_rvalid     (csr_rvalid),
    .csr_rready     (csr_rready),
    .csr_rdata      (csr_rdata),
    .csr_rresp      (csr_rresp),
    .tp_sel         (tp_sel),
    .tp_si          (tp_si),
    .tp_so          (tp_so),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  sae_mem_agent agent (
    .core_clk       (core_clk),
    .mem_upd_valid  (mem_upd_valid),
    .mem_upd_ready  (mem_upd_ready),
    .mem_upd_data   (mem_upd_data),
    .mem_fill_valid (mem_fill_valid),
    .mem_fill_ready (mem_fill_ready),
    .mem_fill_addr  (mem_fill_addr),
    .mem_fill_data  (mem_fill_data),
    .mem_fill_last  (mem_fill_last),
    .mem_evict_valid(mem_evict_valid),
    .mem_evict_ready(mem_evict_ready),
    .mem_evict_addr (mem_evict_addr),
    .mem_evict_data (mem_evict_data),
    .mem_evict_last (mem_evict_last),
    .mem_evict_dirty(mem_evict_dirty),
    .mem_clear      (mem_clear)
  );

  sae_tb_reset_take u_reset_take (
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .late_fall (tp_late_fall),
    .late_rise (tp_late_rise),
    .request_n (tp_rst_n),
    .port_n    (tp_rst_n_port)
  );

  // timing helpers

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic cfg_drive_point();
    do @(negedge core_clk); while (cfg_clk !== 1'b1);
  endtask

  task automatic cfg_sample_point();
    do @(negedge core_clk); while (cfg_clk !== 1'b0);
    #(sample_offset);
  endtask

  // ingress driver


  beat_t           rx_current;
  bit              rx_taken = 0;
  int              rx_valid_percent = 100;
  bit              rx_pause = 0;
  int unsigned     beats_accepted = 0;
  int unsigned     data_beats_accepted = 0;
  longint unsigned first_data_cycle = 0;
  longint unsigned first_beat_cycle = 0;
  longint unsigned last_beat_cycle = 0;
  bit              measuring = 0;
  longint unsigned header_cycles[$];
  int unsigned     headers_refused = 0;

  initial begin
    rx_tvalid = 0;
    rx_tdata = '0;
    rx_tkeep = '0;
    rx_tlast = 0;
    rx_tuser = 0;
    forever begin
      @(negedge core_clk);
      if (rx_taken) begin
        rx_tvalid = 0;
        rx_taken = 0;
      end
      if (!rx_tvalid && rx_queue.size() > 0 && !rx_pause &&
          $urandom_range(99) < rx_valid_percent) begin
        rx_current = rx_queue.pop_front();
        rx_tdata = rx_current.data;
        rx_tkeep = rx_current.keep;
        rx_tlast = rx_current.last;
        rx_tuser = rx_current.header;
        rx_tvalid = 1;
      end
      #(sample_offset);
      if (rx_tvalid && rx_tready === 1'b1) begin
        rx_taken = 1;
        beats_accepted++;
        if (measuring && beats_accepted == 1)
          first_beat_cycle = cycle;
        last_beat_cycle = cycle;
        if (!rx_current.header) begin
          data_beats_accepted++;
          if (measuring && data_beats_accepted == 1)
            first_data_cycle = cycle;
        end else begin
          header_cycles.push_back(cycle);
        end
        reference.beat(rx_current.data, rx_current.keep, rx_current.last, rx_current.header);
      end else if (rx_tvalid && rx_current.header && rx_tready === 1'b0 && reference.packet_open) begin
        // a refused header closes the open packet at once
        headers_refused++;
        reference.close_packet();
      end
    end
  end

  function automatic void push_header(input int descriptor, input bit last = 0);
    sae_stimulus::push_header(descriptor, last);
  endfunction

  function automatic void push_data(input pair_t pairs[4], input logic [3:0] valid, input bit last);
    sae_stimulus::push_data(pairs, valid, last);
  endfunction

  function automatic void push_packet(input int descriptor, input int beats, input int line_low,
                                      input int line_count, input bit integers);
    sae_stimulus::push_packet(descriptor, beats, line_low, line_count, integers);
  endfunction

  function automatic logic [31:0] random_value();
    return sae_stimulus::random_value();
  endfunction

  function automatic logic [31:0] integer_value(input int number);
    return sae_stimulus::integer_value(number);
  endfunction

  function automatic logic [511:0] random_line();
    return sae_stimulus::random_line();
  endfunction

  function automatic logic [511:0] integer_line(input int first);
    return sae_stimulus::integer_line(first);
  endfunction

  function automatic void shadow_write(input logic [11:0] address, input logic [31:0] data,
                                       input logic [3:0] strobes);
    sae_stimulus::shadow_write(address, data, strobes);
  endfunction

  task automatic wait_rx_drained(input int limit = 20000);
    int count = 0;
    while ((rx_queue.size() > 0 || rx_tvalid) && count < limit) begin
      @(negedge core_clk);
      count++;
    end
    if (count >= limit)
      report_error($sformatf("ingress did not take %0d queued beats", rx_queue.size() + rx_tvalid));
  endtask

  // memory port handshakes, stamped with the cycle of the edge that moves them
  int unsigned     fill_first_beats = 0;
  longint unsigned fill_first_edge = 0;
  longint unsigned fill_free_edge = 0;
  bit              fill_free_pending = 0;
  longint unsigned fill_done_edge[logic [43:0]];
  longint unsigned evict_last_edge[logic [43:0]];

  initial begin
    forever begin
      @(negedge core_clk);
      #(sample_offset);
      if (mem_fill_valid === 1'b1 && mem_fill_ready === 1'b1) begin
        if (mem_fill_last === 1'b0) begin
          fill_first_beats++;
          fill_first_edge = cycle;
        end else begin
          fill_done_edge[mem_fill_addr] = cycle;
          fill_free_pending = 1;
        end
      end else if (fill_free_pending && mem_fill_ready === 1'b1) begin
        fill_free_edge = cycle;
        fill_free_pending = 0;
      end
      if (mem_evict_valid === 1'b1 && mem_evict_ready === 1'b1 && mem_evict_last === 1'b1)
        evict_last_edge[mem_evict_addr] = cycle;
    end
  end

  // register driver

  bit csr_write_busy = 0;
  bit csr_read_busy = 0;
  bit csr_abort = 0;

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobes;
    int          order;
  } csr_request_t;

  csr_request_t write_requests[$];
  csr_request_t read_requests[$];
  logic [1:0]   write_response;
  logic [1:0]   read_response;
  logic [31:0]  read_data;
  int unsigned  writes_done = 0;
  longint unsigned csr_write_edge = 0;
  longint unsigned csr_read_edge = 0;
  int unsigned  reads_done = 0;
  event         write_queued;
  event         write_finished;
  event         read_queued;
  event         read_finished;

  // One process per channel runs every access, to keep the simulator's task inlining small.
  // A channel takes a request when it is queued, and the caller resumes when the access is
  // done, each woken by an event. Polling for either at the falling edge raced with a process
  // that the same edge wakes, and simulators settle that race differently. Each side tests the
  // queue or count before it waits, so an event of the same time step is never missed.
  initial begin
    csr_request_t request;
    forever begin
      while (write_requests.size() == 0)
        @(write_queued);
      request = write_requests.pop_front();
      write_channel(request.address, request.data, request.strobes, write_response, request.order);
      writes_done++;
      -> write_finished;
    end
  end

  initial begin
    csr_request_t request;
    forever begin
      while (read_requests.size() == 0)
        @(read_queued);
      request = read_requests.pop_front();
      read_channel(request.address, read_data, read_response);
      reads_done++;
      -> read_finished;
    end
  end

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobes, output logic [1:0] response,
                           input int order = 0);
    int unsigned target;
    while (csr_write_busy)
      @(negedge core_clk);
    csr_write_busy = 1;
    target = writes_done + 1;
    write_requests.push_back('{address: address, data: data, strobes: strobes, order: order});
    -> write_queued;
    while (writes_done != target)
      @(write_finished);
    response = write_response;
    csr_write_busy = 0;
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    int unsigned target;
    while (csr_read_busy)
      @(negedge core_clk);
    csr_read_busy = 1;
    target = reads_done + 1;
    read_requests.push_back('{address: address, data: 0, strobes: 0, order: 0});
    -> read_queued;
    while (reads_done != target)
      @(read_finished);
    data = read_data;
    response = read_response;
    csr_read_busy = 0;
  endtask

  task automatic write_channel(input logic [11:0] address, input logic [31:0] data,
                               input logic [3:0] strobes, output logic [1:0] response,
                               input int order);
    bit address_done;
    bit data_done;
    int count;
    int limit = 4000;
    address_done = 0;
    data_done = 0;
    count = 0;
    response = ABANDONED;
    cfg_drive_point();
    csr_awaddr = address;
    csr_wdata = data;
    csr_wstrb = strobes;
    csr_awvalid = (order != 2);
    csr_wvalid = (order != 1);
    csr_bready = 1;
    forever begin
      cfg_sample_point();
      if (csr_abort)
        break;
      if (csr_bvalid === 1'b1) begin
        if (!(address_done && data_done))
          report_error($sformatf("write response before address and data of %h", address));
        response = csr_bresp;
        break;
      end
      if (csr_awvalid && csr_awready === 1'b1)
        address_done = 1;
      if (csr_wvalid && csr_wready === 1'b1)
        data_done = 1;
      if (address_done && data_done && (csr_awvalid || csr_wvalid))
        csr_write_edge = cycle;
      cfg_drive_point();
      // A master may change the payload once a channel has moved, so the block must have kept it.
      if (address_done) begin
        csr_awvalid = 0;
        csr_awaddr = 12'($urandom);
      end
      if (data_done) begin
        csr_wvalid = 0;
        csr_wdata = $urandom;
        csr_wstrb = 4'($urandom);
      end
      if (count == 3 && order == 1 && !data_done)
        csr_wvalid = 1;
      if (count == 3 && order == 2 && !address_done)
        csr_awvalid = 1;
      count++;
      if (count > limit) begin
        report_error($sformatf("no write response for %h", address));
        break;
      end
    end
    cfg_drive_point();
    csr_awvalid = 0;
    csr_wvalid = 0;
    csr_bready = 0;
  endtask

  task automatic read_channel(input logic [11:0] address, output logic [31:0] data,
                              output logic [1:0] response);
    bit address_done;
    int count;
    int limit = 4000;
    address_done = 0;
    count = 0;
    response = ABANDONED;
    data = 'x;
    cfg_drive_point();
    csr_araddr = address;
    csr_arvalid = 1;
    csr_rready = 1;
    forever begin
      cfg_sample_point();
      if (csr_abort)
        break;
      if (csr_rvalid === 1'b1) begin
        if (!address_done)
          report_error($sformatf("read data before the address of %h", address));
        data = csr_rdata;
        response = csr_rresp;
        break;
      end
      if (csr_arvalid && csr_arready === 1'b1) begin
        address_done = 1;
        csr_read_edge = cycle;
      end
      cfg_drive_point();
      if (address_done) begin
        csr_arvalid = 0;
        csr_araddr = 12'($urandom);
      end
      count++;
      if (count > limit) begin
        report_error($sformatf("no read response for %h", address));
        break;
      end
    end
    cfg_drive_point();
    csr_arvalid = 0;
    csr_rready = 0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                              input logic [1:0] wanted = OKAY, input logic [3:0] strobes = 4'hF,
                              input int order = 0);
    logic [1:0] response;
    csr_write(address, data, strobes, response, order);
    if (response !== wanted)
      report_error($sformatf("write %h: response %b, expected %b", address, response, wanted));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] wanted,
                             input logic [1:0] wanted_response = OKAY);
    logic [31:0] data;
    logic [1:0]  response;
    csr_read(address, data, response);
    if (response !== wanted_response)
      report_error($sformatf("read %h: response %b, expected %b", address, response, wanted_response));
    else if (data !== wanted)
      report_error($sformatf("read %h: %h, expected %h", address, data, wanted));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    csr_read(address, data, response);
    if (response !== OKAY)
      report_error($sformatf("read %h: response %b", address, response));
  endtask


  task automatic descriptor_write(input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    csr_write(address, data, strobes, response);
    if (response !== OKAY) begin
      report_error($sformatf("descriptor write %h: response %b", address, response));
    end else begin
      shadow_write(address, data, strobes);
      if (address[3:2] == 2'd3)
        reference.descriptor_loaded((address - 12'h100) >> 4);
    end
  endtask

  task automatic program_descriptor(input int number, input logic [43:0] base, input logic [27:0] size,
                                    input bit enable = 1, input bit hashed = 0);
    logic [11:0] address;
    address = 12'h100 + 12'(16 * number);
    descriptor_write(address, base[31:0]);
    descriptor_write(address + 4, {20'b0, base[43:32]});
    descriptor_write(address + 8, {4'b0, size});
    descriptor_write(address + 12, {30'b0, hashed, enable});
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(STATUS, status);
  endtask

  task automatic wait_status(input int bit_number, input bit value, input int limit,
                             output longint unsigned seen_cycle);
    logic [31:0] status;
    int          count = 0;
    logic [1:0]  response;
    forever begin
      csr_read(STATUS, status, response);
      if (response === OKAY && status[bit_number] === value)
        break;
      count++;
      if (count > limit) begin
        report_error($sformatf("STATUS bit %0d never became %0d (last %h, response %b)", bit_number,
                               value, status, response));
        break;
      end
    end
    seen_cycle = cycle;
  endtask

  task automatic wait_idle(input int limit = 3000);
    longint unsigned seen;
    wait_rx_drained();
    wait_status(IDLE, 1, limit, seen);
  endtask

  // bases of the counters the bench keeps itself
  int unsigned records_base = 0;
  int unsigned fills_base = 0;
  int unsigned evictions_base = 0;

  function automatic void counters_cleared();
    records_base = memory.records_taken;
    fills_base = fills_taken;
    evictions_base = memory.evictions_taken;
    reference.clear_counts();
  endfunction

  task automatic check_counters();
    int unsigned records;
    records = memory.records_taken - records_base;
    read_expect(CNT_PAIRS, reference.pairs);
    read_expect(CNT_PACKETS, reference.packets);
    read_expect(CNT_RECORDS, records);
    read_expect(CNT_HITS, reference.mapped - records);
    read_expect(CNT_FILLS, fills_taken - fills_base);
    read_expect(CNT_EVICTIONS, memory.evictions_taken - evictions_base);
    read_expect(CNT_DROP_DISABLED, reference.drop_disabled);
    read_expect(CNT_DROP_BOUNDS, reference.drop_bounds);
    read_expect(CNT_DROP_FRAMING, reference.drop_framing);
  endtask

  task automatic flush(input int limit = 4000);
    longint unsigned seen;
    logic [31:0]     status;
    write_expect(CTRL, 32'h1);
    wait_status(FLUSH_DONE, 1, limit, seen);
    read_status(status);
    if (status[FLUSH_BUSY] !== 1'b0 || status[LINES_HELD] !== 1'b0)
      report_error($sformatf("after FLUSH_DONE STATUS is %h", status));
    if (memory.held_count() != 0)
      report_error($sformatf("after FLUSH_DONE the agent still counts %0d lines held",
                             memory.held_count()));
  endtask

  // Drain, flush and compare every line and counter.
  task automatic settle_and_check(input bit counters = 1);
    wait_rx_drained();
    wait_idle();
    flush();
    void'(reference.compare(44'h0, 44'hFFF_FFFF_FFFF));
    if (counters)
      check_counters();
  endtask

  task automatic fill_lines(input logic [43:0] lines[$], input int limit = 20000);
    int unsigned target;
    int          count = 0;
    target = fills_taken + lines.size();
    foreach (lines[i])
      fill_requests.push_back(lines[i]);
    while (fills_taken < target && count < limit) begin
      @(negedge core_clk);
      count++;
    end
    if (count >= limit)
      report_error($sformatf("%0d fills not taken", target - fills_taken));
  endtask

  // test port driver

  logic [15:0] frame_command;
  logic [15:0] frame_status;
  int unsigned frames_requested = 0;
  int unsigned frames_done = 0;
  event        frame_queued;
  event        frame_finished;

  initial begin
    forever begin
      while (frames_requested == frames_done)
        @(frame_queued);

      // one idle scan_clk cycle before each frame
      @(negedge scan_clk);
      frame_channel(frame_command, frame_status);
      frames_done++;
      -> frame_finished;
    end
  end

  task automatic tp_frame(input logic [15:0] command, output logic [15:0] status);
    frame_command = command;
    frames_requested++;
    -> frame_queued;
    while (frames_done != frames_requested)
      @(frame_finished);
    status = frame_status;
  endtask

  task automatic frame_channel(input logic [15:0] command, output logic [15:0] status);
    int edges = 17;
    @(negedge scan_clk);
    tp_sel = 1;
    tp_si = 0;
    for (int n = 0; n < edges; n++) begin
      @(negedge scan_clk);
      if (n <= 15)
        status[15 - n] = tp_so;
      if (n < edges - 1)
        tp_si = (n <= 15) ? command[15 - n] : 1'b0;
      else
        tp_sel = 0;
    end
    @(negedge scan_clk);
    tp_si = 0;
  endtask

  // reset control and checks

  bit              monitor_on = 0;
  int              core_low_cycles = 0;
  int              cfg_low_cycles = 0;
  int              tp_low_edges = 0;
  longint unsigned core_release_cycle = 0;
  int              clear_fall_delays[$];
  bit              clear_was_high = 0;

  task automatic pulse_core_reset(input int cycles = 16);
    @(negedge core_clk);
    core_rst_n = 0;
    core_reset_window = 1;
    // The core takes two or three cycles to enter reset, and beats may still be taken until then.
    for (int n = 0; n < cycles; n++) begin
      @(negedge core_clk);
      if (n == 5)
        core_entered_reset();
    end
    core_rst_n = 1;
    core_release_cycle = cycle;
  endtask

  task automatic pulse_cfg_reset(input int cycles = 8);
    @(negedge core_clk);
    cfg_rst_n = 0;
    csr_abort = 1;
    for (int n = 0; n < cycles; n++) begin
      @(posedge cfg_clk);
      if (n == 3)
        reference.register_reset();
    end
    @(negedge core_clk);
    cfg_rst_n = 1;
    csr_abort = 0;
  endtask

  task automatic pulse_tp_reset(input int edges = 4);
    @(negedge scan_clk);
    tp_rst_n = 0;
    repeat (edges) @(negedge scan_clk);
    tp_rst_n = 1;
  endtask

  // Pairs in flight and dirty lines are lost, so the agent's memory becomes the expected state.
  bit resync_on_core_reset = 1;

  function automatic void core_entered_reset();
    reference.core_reset();
    if (resync_on_core_reset)
      reference.resync();
    counters_cleared();
  endfunction

  // core reset with the block idle and lines held, whose outcome is fully known
  task automatic quiescent_core_reset(input int cycles = 16);
    wait_rx_drained();
    wait_idle();
    reference.lose_held_lines();
    resync_on_core_reset = 0;
    pulse_core_reset(cycles);
    resync_on_core_reset = 1;
  endtask

  // core reset has ended and the tag walk, and the descriptors are back
  task automatic wait_core_ready(input int limit = 2000);
    int count = 0;
    while ((mem_clear !== 1'b0 || rx_tready !== 1'b1 || core_rst_n !== 1'b1) && count < limit) begin
      @(negedge core_clk);
      count++;
    end
    if (count >= limit)
      report_error("block not ready after reset");
    core_reset_window = 0;
  endtask

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0)
      core_low_cycles++;
    else
      core_low_cycles = 0;
    if (cfg_rst_n === 1'b0)
      cfg_low_cycles++;
    else
      cfg_low_cycles = 0;
  end

  // Every check below waits until the reset has reached its domain.
  initial begin
    forever begin
      @(negedge core_clk);
      #(sample_offset);
      if (!monitor_on)
        continue;
      if (core_low_cycles >= 4) begin
        if (rx_tready !== 1'b0)
          report_error("rx_tready high while the core is in reset");
        if (mem_clear !== 1'b1)
          report_error("mem_clear low while the core is in reset");
        if (mem_fill_ready !== 1'b0 || mem_evict_valid !== 1'b0 || mem_upd_valid !== 1'b0)
          report_error("memory port active while the core is in reset");
      end
      if (cfg_low_cycles >= 8) begin
        if (rx_tready !== 1'b0)
          report_error("rx_tready high while the registers are in reset");
        if (csr_awready === 1'b1 || csr_wready === 1'b1 || csr_arready === 1'b1 ||
            csr_bvalid === 1'b1 || csr_rvalid === 1'b1)
          report_error("register port active while the registers are in reset");
      end
      if (mem_clear === 1'b1 && rx_tready === 1'b1)
        report_error("rx_tready high while mem_clear is high");
      if (core_low_cycles == 0 && !core_reset_window) begin
        if ($isunknown({rx_tready, mem_upd_valid, mem_fill_ready, mem_evict_valid, mem_clear}))
          report_error("unknown control output on the core ports");
      end
      if (cfg_low_cycles == 0 && $isunknown({csr_awready, csr_wready, csr_bvalid, csr_arready,
                                             csr_rvalid}))
        report_error("unknown control output on the register port");
      if (mem_clear === 1'b1)
        clear_was_high = 1;
      if (clear_was_high && mem_clear === 1'b0 && core_rst_n === 1'b1) begin
        clear_was_high = 0;
        clear_fall_delays.push_back(int'(cycle - core_release_cycle));
        // the core leaves reset 2 or 3 cycles after the port and walks 35 cycles
        if (cycle - core_release_cycle < 37 || cycle - core_release_cycle > 39)
          report_error($sformatf("mem_clear fell %0d cycles after core_rst_n rose",
                                 cycle - core_release_cycle));
      end
    end
  end

  // Rising edges are counted, since tp_rst_n changes at a falling edge and a count there would
  // depend on the process order. tp_so is 0 from the fourth rising edge after the fall. One
  // process serves both edges, because the four-state simulator seeds the random values of each
  // process by its place in the module, and another process would move the later draws.
  always @(scan_clk) begin
    if (scan_clk === 1'b1) begin
      if (tp_rst_n === 1'b0)
        tp_low_edges++;
      else
        tp_low_edges = 0;
    end else if (monitor_on && tp_low_edges >= 4 && tp_so !== 1'b0) begin
      report_error("tp_so not 0 while the test port is in reset");
    end
  end

  // bring-up from an unknown state, every reset at its minimum length
  task automatic start_block();
    core_rst_n = 0;
    cfg_rst_n = 0;
    tp_rst_n = 0;
    csr_awvalid = 0;
    csr_wvalid = 0;
    csr_bready = 0;
    csr_arvalid = 0;
    csr_rready = 0;
    csr_awaddr = '0;
    csr_araddr = '0;
    csr_wdata = '0;
    csr_wstrb = '0;
    tp_sel = 0;
    tp_si = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    core_reset_window = 1;
    fork
      begin
        repeat (16) @(negedge core_clk);
        core_rst_n = 1;
        core_release_cycle = cycle;
      end
      begin
        repeat (8) @(posedge cfg_clk);
        @(negedge core_clk);
        cfg_rst_n = 1;
      end
      begin
        repeat (4) @(negedge scan_clk);
        tp_rst_n = 1;
      end
    join
    monitor_on = 1;
    agent_active = 1;
    wait_core_ready();
    counters_cleared();
  endtask

  // Every reset together at its minimum length, between the two tests of a run. The second test
  // finds the block as after bring-up, but the bench's own counts of beats, fills and records go
  // on from the first, so it must not depend on their absolute values, as the test port tests do not.
  task automatic restart_block();
    wait_rx_drained();
    wait_idle();
    reference.lose_held_lines();
    resync_on_core_reset = 0;
    fork
      pulse_core_reset(16);
      pulse_cfg_reset(8);
      pulse_tp_reset(4);
    join
    resync_on_core_reset = 1;
    wait_core_ready();
    read_expect(STATUS, 32'h1);
  endtask

  // tests

  `include "sae_tb_tests.svh"
  `include "sae_tb_tport.svh"
  `include "sae_tb_tport_second.svh"
  `include "sae_tb_sync.svh"
  `include "sae_tb_bist_order.svh"
  `include "sae_tb_tport_third.svh"
  `include "sae_tb_writes.svh"
  `include "sae_tb_events.svh"

  // watchdog and verdict

  string test_name;
  string next_test;

  initial begin
    int seed;
    memory = new();
    reference = new(memory);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    start_block();
    run_test(test_name);
    if ($value$plusargs("then=%s", next_test)) begin
      restart_block();
      test_name = next_test;
      run_test(test_name);
    end
    finish_run();
  end

  initial begin
    #400000;
    report_error($sformatf("watchdog: test %s still running after 400 us", test_name));
    finish_run();
  end

  task automatic finish_run();
    if (clear_fall_delays.size() > 0)
      $display("NOTE mem_clear fell %0d cycles after core_rst_n rose (last of %0d resets)",
               clear_fall_delays[$], clear_fall_delays.size());
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask
endmodule
