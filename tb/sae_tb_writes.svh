// Register writes during the descriptor reload and in core reset, for sae_tb

// cfg_clk cycles within which a write that needs no descriptor load must be answered
localparam int WRITE_BOUND_CFG_CYCLES = 16;

// core_clk cycles that a DESC_CFG write is left waiting on an open packet before the packet ends
localparam int CFG_WAIT_CYCLES = 400;

localparam logic [43:0] OPEN_PACKET_BASE = 44'h000_0000_1000;

bit write_packet_open = 0;

function automatic void push_open_packet_beat(input bit last);
  pair_t pairs[4];
  for (int k = 0; k < 4; k++)
    pairs[k] = '{index: {4'b0, 24'($urandom_range(63)), 4'($urandom)},
                 value: integer_value($urandom_range(9) + 1)};
  push_data(pairs, 4'hF, last);
endfunction

// The source sends the last beat of the packet that it left open.
task automatic close_open_packet();
  if (!write_packet_open)
    return;
  push_open_packet_beat(1);
  wait_rx_drained();
  write_packet_open = 0;
endtask

// Descriptor 0 loaded long before, then a header and two data beats of four pairs each with
// rx_tlast low, after which the source offers nothing. With pending_cfg a DESC_CFG write is left
// waiting on the packet. The register reset is 12 cfg_clk cycles long, and the task returns 20
// core_clk cycles after cfg_rst_n rises.
task automatic register_reset_with_open_packet(input string name, input bit pending_cfg, inout int faults);
  logic [1:0] response;

  program_descriptor(0, OPEN_PACKET_BASE, 28'd64);
  core_cycles(100);
  push_header(0);
  push_open_packet_beat(0);
  push_open_packet_beat(0);
  write_packet_open = 1;
  wait_rx_drained();
  core_cycles(10);

  if (pending_cfg) begin
    fork
      begin
        csr_write(12'h11C, 32'h1, 4'hF, response);
        if (response !== ABANDONED) begin
          report_error($sformatf("%s: DESC_CFG(1) write on the open packet answered %b before the register reset",
                                 name, response));
          faults++;
        end
      end
      begin
        core_cycles(60);
        pulse_cfg_reset(12);
      end
    join
  end else begin
    pulse_cfg_reset(12);
  end
  core_cycles(20);
endtask

// A write that must be answered within WRITE_BOUND_CFG_CYCLES. If it is not, the case fails,
// and with release set the source closes its open packet, so that the write can end.
task automatic bounded_write(input string name, input logic [11:0] address, input logic [31:0] data,
                             input logic [1:0] wanted, input bit release_packet, inout int faults);
  logic [1:0]      response;
  longint unsigned start;
  longint unsigned answered;
  bit              finished = 0;

  start = cycle;
  fork
    begin
      csr_write(address, data, 4'hF, response);
      answered = cycle;
      finished = 1;
    end
    begin
      while (!finished && cycle - start < 2 * WRITE_BOUND_CFG_CYCLES)
        @(negedge core_clk);
      if (!finished) begin
        report_error($sformatf("%s: write of %h to %h not answered within %0d cfg_clk cycles", name, data,
                               address, WRITE_BOUND_CFG_CYCLES));
        faults++;
        if (release_packet)
          close_open_packet();
      end
    end
  join
  $display("NOTE %s: write of %h to %h answered %b after %0d core_clk cycles", name, data, address, response,
           answered - start);
  if (response !== wanted) begin
    report_error($sformatf("%s: write of %h to %h answered %b, expected %b", name, data, address, response,
                           wanted));
    faults++;
  end
endtask

task automatic case_read_expect(input string name, input logic [11:0] address, input logic [31:0] wanted,
                                 inout int faults);
  logic [31:0] data;
  logic [1:0]  response;
  csr_read(address, data, response);
  if (response !== OKAY || data !== wanted) begin
    report_error($sformatf("%s: read of %h answered %b %h, expected %h", name, address, response, data, wanted));
    faults++;
  end
endtask

// The packet ends and the reload runs, and the block is idle again.
task automatic end_write_case(input string name, input int faults);
  close_open_packet();
  wait_core_ready();
  wait_idle();
  $display("NOTE %s: %s", name, faults > 0 ? "failed" : "passed");
endtask

task automatic base_write_after_register_reset_case();
  string name = "DESC_BASE_LO(3) write after a register reset with a packet open";
  int    faults = 0;

  register_reset_with_open_packet(name, 0, faults);
  bounded_write(name, 12'h130, 32'h1234, OKAY, 1, faults);
  shadow_write(12'h130, 32'h1234, 4'hF);
  case_read_expect(name, 12'h130, 32'h1234, faults);
  bounded_write(name, 12'h138, 32'd64, OKAY, 1, faults);
  shadow_write(12'h138, 32'd64, 4'hF);
  end_write_case(name, faults);
  case_read_expect(name, 12'h130, 32'h1234, faults);

  // descriptor 3 enabled on the words written while the packet was open
  descriptor_write(12'h13C, 32'h1);
  push_packet(3, 6, 0, 64, 1);
  settle_and_check();
endtask

task automatic id_write_after_register_reset_case();
  string       name = "ID write after a register reset with a packet open";
  int          faults = 0;
  logic [31:0] id;

  register_reset_with_open_packet(name, 0, faults);
  read_register(ID, id);
  bounded_write(name, ID, ~id, OKAY, 1, faults);
  case_read_expect(name, ID, id, faults);
  end_write_case(name, faults);
endtask

task automatic clear_write_after_register_reset_case();
  string name = "CLEAR_COUNTERS write after a register reset with a packet open";
  int    faults = 0;

  register_reset_with_open_packet(name, 0, faults);
  bounded_write(name, CTRL, 32'h4, OKAY, 1, faults);
  counters_cleared();
  for (logic [11:0] a = CNT_PAIRS; a <= CNT_DROP_FRAMING; a += 4)
    case_read_expect(name, a, 32'h0, faults);
  end_write_case(name, faults);
  check_counters();
endtask

task automatic write_after_abandoned_cfg_case();
  string name = "first write after a register reset that abandoned a waiting DESC_CFG write";
  int    faults = 0;

  register_reset_with_open_packet(name, 1, faults);
  bounded_write(name, 12'h134, 32'h0000_0ABC, OKAY, 1, faults);
  shadow_write(12'h134, 32'h0000_0ABC, 4'hF);
  case_read_expect(name, 12'h134, 32'h0000_0ABC, faults);
  end_write_case(name, faults);
endtask

// A DESC_CFG write after the register reset must wait for the open packet to end, and is answered
// once the source has closed it. Descriptor 3's other words are still zero from the reset, so its
// pairs then fall out of bounds.
task automatic cfg_write_waits_case();
  string           name = "DESC_CFG(3) write after a register reset waits for the open packet to end";
  int              faults = 0;
  logic [1:0]      response;
  longint unsigned closed;
  longint unsigned answered;
  bit              finished = 0;

  register_reset_with_open_packet(name, 0, faults);
  fork
    begin
      csr_write(12'h13C, 32'h1, 4'hF, response);
      answered = cycle;
      finished = 1;
    end
    begin
      core_cycles(CFG_WAIT_CYCLES);
      if (finished) begin
        report_error($sformatf("%s: answered %b while the packet was still open", name, response));
        faults++;
      end
      close_open_packet();
      closed = last_beat_cycle;
    end
  join
  if (response !== OKAY) begin
    report_error($sformatf("%s: answered %b", name, response));
    faults++;
  end else if (answered <= closed) begin
    report_error($sformatf("%s: answered at cycle %0d, before the last beat at cycle %0d", name, answered, closed));
    faults++;
  end else begin
    $display("NOTE %s: answered %0d core_clk cycles after the last beat was taken", name, answered - closed);
    shadow_write(12'h13C, 32'h1, 4'hF);
    reference.descriptor_loaded(3);
  end
  end_write_case(name, faults);
  push_packet(3, 2, 0, 64, 1);
  settle_and_check();
endtask

// A write during the reload that follows a core reset, from a few cycles after the tag walk ends.
// Descriptor 9 is disabled in the register block and in the core, so the order of the reload does
// not matter to the traffic that follows.
task automatic write_after_core_reset_case(input string kind, input logic [11:0] address,
                                           input logic [31:0] data);
  string       name;
  int          faults = 0;
  logic [31:0] id;

  name = $sformatf("%s write during the reload after a core reset", kind);
  read_register(ID, id);
  fork
    quiescent_core_reset(16);
    begin
      @(posedge mem_clear);
      @(negedge mem_clear);
      core_cycles(4);
      if (rx_tready !== 1'b0) begin
        report_error($sformatf("%s: the ingress is open before the reload", name));
        faults++;
      end
      bounded_write(name, address, data, OKAY, 0, faults);
    end
  join
  if (address == ID) begin
    case_read_expect(name, ID, id, faults);
  end else if (address == CTRL) begin
    counters_cleared();
  end else begin
    shadow_write(address, data, 4'hF);
    case_read_expect(name, address, data, faults);
  end
  end_write_case(name, faults);
endtask

// A BASE_LO write while the core is in reset executes at once, and the reload after the tag walk
// takes it into the core, so descriptor 0's next packet lands at the new base. A write during the
// reload itself reaches only the descriptors reloaded after it, in an order that the interface
// document leaves open, which the reference model does not follow.
task automatic base_write_in_core_reset_case();
  string       name = "DESC_BASE_LO(0) write in core reset, taken by the reload";
  int          faults = 0;
  logic [43:0] base = 44'h000_0000_2000;

  program_descriptor(0, OPEN_PACKET_BASE, 28'd64);
  wait_rx_drained();
  wait_idle();
  reference.lose_held_lines();
  resync_on_core_reset = 0;
  fork
    pulse_core_reset(60);
    begin
      @(negedge core_rst_n);
      core_cycles(10);
      bounded_write(name, 12'h100, base[31:0], OKAY, 0, faults);
      if (core_rst_n !== 1'b0) begin
        report_error($sformatf("%s: the write outlasted the core reset", name));
        faults++;
      end
    end
  join
  resync_on_core_reset = 1;
  shadow_write(12'h100, base[31:0], 4'hF);
  reference.descriptor_loaded(0);
  end_write_case(name, faults);
  push_packet(0, 4, 0, 64, 1);
  settle_and_check();
endtask

task automatic test_reload_writes();
  $display("NOTE writes after a register reset, with a packet left open");
  base_write_after_register_reset_case();
  id_write_after_register_reset_case();
  clear_write_after_register_reset_case();
  write_after_abandoned_cfg_case();
  cfg_write_waits_case();

  $display("NOTE writes in core reset and during the reload after it");
  base_write_in_core_reset_case();
  program_descriptor(0, OPEN_PACKET_BASE, 28'd64);
  descriptor_write(12'h19C, 32'h0);
  write_after_core_reset_case("DESC_BASE_LO(9)", 12'h190, 32'h0000_5678);
  write_after_core_reset_case("ID", ID, 32'hFFFF_FFFF);
  write_after_core_reset_case("CLEAR_COUNTERS", CTRL, 32'h4);
  push_packet(0, 4, 0, 64, 1);
  push_packet(9, 2, 0, 64, 1);
  settle_and_check();
endtask

// STATUS is read-only and not a core register, so a write answers OKAY in core reset and in the
// tag walk. BIST_FAIL, the counters and CTRL are core registers and answer SLVERR then.
task automatic status_writes_in_core_reset_case();
  string       name = "STATUS, BIST_FAIL, CNT_PAIRS and CTRL writes with core_rst_n low";
  int          faults = 0;
  logic [31:0] data;
  logic [1:0]  response;

  wait_rx_drained();
  wait_idle();
  reference.lose_held_lines();
  resync_on_core_reset = 0;
  fork
    pulse_core_reset(120);
    begin
      @(negedge core_rst_n);
      core_cycles(10);
      bounded_write(name, STATUS, 32'h0, OKAY, 0, faults);
      bounded_write(name, BIST_FAIL, 32'h0, SLVERR, 0, faults);
      bounded_write(name, CNT_PAIRS, 32'h0, SLVERR, 0, faults);
      bounded_write(name, CTRL, 32'h4, SLVERR, 0, faults);
      csr_read(STATUS, data, response);
      if (response !== OKAY || data !== 32'h80) begin
        report_error($sformatf("%s: STATUS read answered %b %h, expected 80", name, response, data));
        faults++;
      end
      if (core_rst_n !== 1'b0) begin
        report_error($sformatf("%s: the accesses outlasted the core reset", name));
        faults++;
      end
    end
  join
  resync_on_core_reset = 1;
  wait_core_ready();
  read_status(data);
  if (data !== 32'h1) begin
    report_error($sformatf("%s: STATUS %h after the reset", name, data));
    faults++;
  end
  $display("NOTE %s: %s", name, faults > 0 ? "failed" : "passed");
endtask

task automatic status_write_in_walk_case();
  string       name = "STATUS write 4 core_clk cycles after core_rst_n rises, in the tag walk";
  int          faults = 0;
  logic [31:0] data;

  wait_rx_drained();
  wait_idle();
  reference.lose_held_lines();
  resync_on_core_reset = 0;
  fork
    pulse_core_reset(16);
    begin
      @(posedge core_rst_n);
      core_cycles(4);
      bounded_write(name, STATUS, 32'h0, OKAY, 0, faults);
      if (mem_clear !== 1'b1) begin
        report_error($sformatf("%s: the write ended after the tag walk", name));
        faults++;
      end
    end
  join
  resync_on_core_reset = 1;
  wait_core_ready();
  read_status(data);
  if (data !== 32'h1) begin
    report_error($sformatf("%s: STATUS %h after the walk", name, data));
    faults++;
  end
  $display("NOTE %s: %s", name, faults > 0 ? "failed" : "passed");
endtask

task automatic test_status_writes();
  program_descriptor(0, OPEN_PACKET_BASE, 28'd64);
  status_writes_in_core_reset_case();
  status_write_in_walk_case();
  push_packet(0, 4, 0, 64, 1);
  settle_and_check();
endtask
