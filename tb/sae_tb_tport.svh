// Test port reset inside a frame, for sae_tb

// rising scan_clk edges from tp_rst_n falling until tp_so must read 0, and from tp_rst_n rising
// until edge 0 of the next frame may come
localparam int TPORT_QUIET_EDGES = 4;
localparam int TPORT_READY_EDGES = 6;

// ID as the register map gives it for release 1.5
localparam logic [31:0] MAP_ID_VALUE = 32'h5AE00120;

int unsigned tport_cases = 0;
int unsigned tport_missed_cases = 0;

// One frame, driven at the falling edges of scan_clk. tp_rst_n falls after edge cut (none when
// cut is negative) for reset_edges edges, and tp_sel either carries on through the reset or falls
// with tp_rst_n. so_faults counts the edges on which tp_so should have read 0: from the fourth
// edge after the fall to the end, and the edge before the frame when quiet_before is set.
task automatic tport_frame(input logic [15:0] command, input int cut, input bit keep_select,
                           input int reset_edges, input bit quiet_before, output logic [15:0] status,
                           output int so_faults);
  int  fall = -1;
  int  rise = -1;
  bit  live = 1;
  int  low_edges = 0;

  status = '0;
  so_faults = 0;
  @(negedge scan_clk);
  if (quiet_before && tp_so !== 1'b0)
    so_faults++;
  tp_sel = 1;
  tp_si = 0;
  for (int k = 0; ; k++) begin
    @(negedge scan_clk);

    // edge k has passed
    if (live && k <= 15)
      status[15 - k] = tp_so;
    if (fall >= 0 && k - fall >= TPORT_QUIET_EDGES && tp_so !== 1'b0) begin
      so_faults++;
      if (so_faults == 1)
        $display("NOTE tp_so is %b after edge %0d, %0d edges after tp_rst_n fell", tp_so, k, k - fall);
    end

    if (k == cut) begin
      tp_rst_n = 0;
      fall = k;
      if (!keep_select && live) begin
        tp_sel = 0;
        live = 0;
      end
    end
    if (fall >= 0 && rise < 0 && k - fall == reset_edges) begin
      tp_rst_n = 1;
      rise = k;
    end

    if (live) begin
      if (k <= 15) begin
        tp_si = command[15 - k];
      end else begin
        tp_sel = 0;
        tp_si = 0;
        live = 0;
      end
    end
    if (!live)
      low_edges++;

    // Stop once the acting edge has passed and the next frame's edge 0, two edges on, may come.
    if (!live && low_edges >= 2 && (cut < 0 || (rise >= 0 && k - rise >= TPORT_READY_EDGES - 2)))
      break;
  end
endtask

// A start frame near a test port reset that falls between frames. Edges count from 1 at the first
// rising edge after tp_rst_n falls, tp_rst_n is low for low_edges edges (none when 0), and edge 0
// of the frame comes on edge first. Before the frame tp_sel is low, or toggles at every edge and is
// low on the edge before edge 0 when toggle is set, or is unknown over the port's reset (edges 3
// to low_edges + 2) when unknown is set. so_faults counts the edges on which tp_so should have read
// 0 from the fourth edge on. A frame whose edge 0 comes by the second edge after tp_rst_n rises
// overlaps the port's reset, whichever edge the synchronizer takes, so it is cut and tp_so stays 0
// to the end. Otherwise tp_so stays 0 until edge 0, or to the end of the reset when toggling makes
// short frames after it.
task automatic tport_frame_near_reset(input int first, input int low_edges, input logic [15:0] command,
                                      input bit toggle, input bit unknown, output logic [15:0] status,
                                      output int so_faults);
  int quiet_until = 0;

  if (low_edges > 0) begin
    if (first <= low_edges + 2)
      quiet_until = first + 18;
    else if (toggle)
      quiet_until = low_edges + 2;
    else
      quiet_until = first - 1;
  end
  status = '0;
  so_faults = 0;
  @(negedge scan_clk);
  for (int t = 1; t <= first + 18; t++) begin
    // inputs for edge t
    tp_rst_n = (t > low_edges);
    if (t >= first && t <= first + 16)
      tp_sel = 1;
    else if (toggle && t < first)
      tp_sel = !((first - t) % 2);
    else if (unknown && t >= 3 && t <= low_edges + 2)
      tp_sel = 1'bx;
    else
      tp_sel = 0;
    tp_si = (t > first && t <= first + 16) ? command[first + 16 - t] : 1'b0;
    @(negedge scan_clk);

    // edge t has passed
    if (t >= first && t <= first + 15)
      status[first + 15 - t] = tp_so;
    if (t >= TPORT_QUIET_EDGES && t <= quiet_until && tp_so !== 1'b0) begin
      so_faults++;
      if (so_faults == 1)
        $display("NOTE tp_so is %b after edge %0d after tp_rst_n fell", tp_so, t);
    end
  end
  tp_rst_n = 1;
  tp_sel = 0;
  tp_si = 0;
endtask

// The port reports BUSY on the five edges after the acting edge of a start, until its handshake
// with the core has returned to zero.
task automatic tport_wait_handshake();
  repeat (6) @(negedge scan_clk);
endtask

task automatic tport_wait_bist();
  logic [31:0]     status;
  longint unsigned seen;
  read_status(status);
  if (status[BIST_BUSY] === 1'b1)
    wait_status(BIST_DONE, 1, 3000, seen);
  // two scan_clk edges for the port's synchronizers
  repeat (3) @(negedge scan_clk);
endtask

function automatic void tport_case_done(input string name, input int faults);
  tport_cases++;
  if (faults > 0)
    tport_missed_cases++;
  $display("NOTE %s: %s", name, faults > 0 ? "failed" : "passed");
endfunction

// After a case: a status frame with edge 0 on the sixth edge after tp_rst_n rose or later, which
// tells whether the case started BIST (start_rule: 0 it must not, 1 it must, 2 either), then a
// start frame. Both must be decoded as usual. The status word and STATUS must agree on the
// outcome, which is returned in started.
task automatic tport_check_after(input string name, input logic [15:0] command, input int start_rule,
                                 inout int faults, output bit started);
  logic [15:0] word;
  logic [31:0] status;
  int          so_faults;
  string       outcome;

  tport_frame(16'h0000, -1, 0, 0, 1, word, so_faults);
  if (so_faults > 0) begin
    report_error($sformatf("%s: tp_so not 0 on the edge before the next frame", name));
    faults++;
  end
  started = word[14];
  // a string variable, since a simulator may pad the shorter arm of a conditional string
  if (started)
    outcome = "started";
  else
    outcome = "did not start";
  if ($isunknown(word) || word[15] !== 1'b0 || word[13] !== !word[14] || word[12] !== 1'b0 ||
      word[11:0] !== 12'h0) begin
    report_error($sformatf("%s: status word %h after the reset", name, word));
    faults++;
  end else if ((start_rule == 0 && started) || (start_rule == 1 && !started)) begin
    report_error($sformatf("%s: command %h %s BIST", name, command, outcome));
    faults++;
  end else if (start_rule == 2) begin
    $display("NOTE %s: the frame %s BIST", name, outcome);
  end
  read_status(status);
  if (status[BIST_BUSY] !== started) begin
    report_error($sformatf("%s: STATUS %h, test port word %h", name, status, word));
    faults++;
  end
  tport_wait_bist();

  tport_frame(16'h0001, -1, 0, 0, 0, word, so_faults);
  read_status(status);
  if (word !== 16'h2000 || status[BIST_BUSY] !== 1'b1) begin
    report_error($sformatf("%s: start frame after the reset read %h and left STATUS %h", name, word,
                           status));
    faults++;
  end
  tport_wait_bist();
endtask

// Start frame cut by a test port reset that falls after edge cut, as the interface document's
// table gives it: 0 BIST does not start, 1 it starts, 2 it may start or not. With tp_sel held, a
// fall after edge 14 that the synchronizer takes late acts like a fall after edge 15.
function automatic int tport_cut_rule(input int cut, input bit keep_select);
  if (cut >= 16)
    return 1;
  if (keep_select && (cut == 14 || cut == 15))
    return 2;
  return 0;
endfunction

// A reset after edge cut of a frame that carries command, then at once a status frame and a
// start frame, which must be decoded as usual. A start command is judged by the table above, and
// a status command must start nothing. With late_fall set the synchronizer takes the fall of
// tp_rst_n one edge late.
task automatic tport_reset_case(input int cut, input bit keep_select, input int reset_edges,
                                input logic [15:0] command, input bit late_fall = 0);
  logic [15:0] word;
  int          so_faults;
  int          faults = 0;
  int          late_takes = u_reset_take.late_takes;
  int          start_rule = command[0] ? tport_cut_rule(cut, keep_select) : 0;
  bit          started;
  string       name;
  string       select_name;
  string       take_name = "";

  if (keep_select)
    select_name = "tp_sel held";
  else
    select_name = "tp_sel dropped";
  if (late_fall)
    take_name = ", fall taken late";
  name = $sformatf("reset after edge %0d, %s, %0d edges low%s", cut, select_name, reset_edges, take_name);
  tport_wait_bist();

  tp_late_fall = late_fall;
  tport_frame(command, cut, keep_select, reset_edges, 0, word, so_faults);
  tp_late_fall = 0;
  if (late_fall && u_reset_take.late_takes == late_takes) begin
    report_error($sformatf("%s: the fall was not taken late", name));
    faults++;
  end
  if (so_faults > 0) begin
    report_error($sformatf("%s: tp_so not 0 on %0d edges between the reset and the next frame", name,
                           so_faults));
    faults++;
  end
  tport_check_after(name, command, start_rule, faults, started);
  tport_case_done(name, faults);
endtask

// A start frame whose edge 0 comes on edge first after tp_rst_n fell, with BIST_DONE set
// beforehand. As the interface document gives it by the edge after tp_rst_n rose: up to the
// second the frame is cut by the reset, on the third it reads 8000 or, cut when the port leaves
// reset late, 0000, on the fourth 8000, on the fifth 8000 or the current word 2000, and from the
// sixth the current word. A frame that reads 2000 starts BIST and any other starts nothing. With
// late_rise set the synchronizer takes the rise of tp_rst_n one edge late.
task automatic tport_near_reset_case(input int first, input int low_edges, input bit toggle,
                                     input bit unknown, input bit late_rise = 0);
  logic [15:0] word;
  int          so_faults;
  int          faults = 0;
  int          late_takes = u_reset_take.late_takes;
  int          after_rise = first - low_edges;
  bit          word_allowed;
  bit          started;
  string       name;
  string       select_name = "";
  string       take_name = "";

  if (toggle)
    select_name = ", tp_sel toggling";
  else if (unknown)
    select_name = ", tp_sel unknown";
  if (late_rise)
    take_name = ", rise taken late";
  if (after_rise <= 0)
    name = $sformatf("reset after a frame%s, next frame from edge %0d after tp_rst_n fell, %0d edges low%s",
                     select_name, first, low_edges, take_name);
  else
    name = $sformatf("reset after a frame%s, next frame from edge %0d after tp_rst_n rose, %0d edges low%s",
                     select_name, after_rise, low_edges, take_name);
  tport_wait_bist();

  tp_late_rise = late_rise;
  tport_frame_near_reset(first, low_edges, 16'h0001, toggle, unknown, word, so_faults);
  tp_late_rise = 0;
  if (late_rise && u_reset_take.late_takes == late_takes) begin
    report_error($sformatf("%s: the rise was not taken late", name));
    faults++;
  end
  if (so_faults > 0) begin
    report_error($sformatf("%s: tp_so not 0 on %0d edges in the reset or before edge 0", name, so_faults));
    faults++;
  end
  if (after_rise <= 2)
    word_allowed = 1;
  else if (after_rise == 3)
    word_allowed = (word === 16'h8000 || word === 16'h0000);
  else if (after_rise == 4)
    word_allowed = (word === 16'h8000);
  else if (after_rise == 5)
    word_allowed = (word === 16'h8000 || word === 16'h2000);
  else
    word_allowed = (word === 16'h2000);
  if (!word_allowed) begin
    report_error($sformatf("%s: status word %h", name, word));
    faults++;
  end else if (after_rise >= 3 && after_rise <= 5) begin
    $display("NOTE %s: status word %h", name, word);
  end
  tport_wait_handshake();
  tport_check_after(name, 16'h0001, (after_rise <= 4) ? 0 : (after_rise == 5) ? 2 : 1, faults, started);
  if (after_rise > 2 && started !== (word === 16'h2000)) begin
    report_error($sformatf("%s: status word %h, but BIST %s", name, word,
                           started ? "started" : "did not start"));
    faults++;
  end
  tport_case_done(name, faults);
endtask

// test_mode changes while core_clk, cfg_clk and scan_clk are all low, so that no clock tree takes
// an extra edge at the switch.
task automatic tport_set_test_mode(input bit value);
  do
    @(negedge core_clk);
  while (cfg_clk !== 1'b0 || scan_clk !== 1'b0);
  test_mode = value;
endtask

// The cut frame with test_mode high, which bypasses the reset synchronizers. Every flip-flop then
// runs on scan_clk, so no register access is made until test_mode is low again, and the status
// frame alone tells whether BIST started.
task automatic tport_test_mode_case(input int cut, input bit keep_select);
  logic [15:0] word;
  int          so_faults;
  int          faults = 0;
  string       name;
  string       select_name;

  if (keep_select)
    select_name = "tp_sel held";
  else
    select_name = "tp_sel dropped";
  name = $sformatf("reset after edge %0d in test mode, %s, 4 edges low", cut, select_name);
  tport_wait_bist();
  tport_set_test_mode(1);

  tport_frame(16'h0001, cut, keep_select, 4, 0, word, so_faults);
  if (so_faults > 0) begin
    report_error($sformatf("%s: tp_so not 0 on %0d edges between the reset and the next frame", name,
                           so_faults));
    faults++;
  end
  tport_frame(16'h0000, -1, 0, 0, 1, word, so_faults);
  if (so_faults > 0) begin
    report_error($sformatf("%s: tp_so not 0 on the edge before the next frame", name));
    faults++;
  end
  if (word !== 16'h2000) begin
    report_error($sformatf("%s: status word %h after the reset, expected 2000", name, word));
    faults++;
  end

  tport_set_test_mode(0);
  tport_case_done(name, faults);
endtask

// A core reset alone during a start frame, falling after edge 2. A reset of 16 cycles and its tag
// walk end before the acting edge, so the frame is decoded as usual. A reset of 200 cycles holds
// the core down over the acting edge, so the start is ignored, and the core reset clears
// BIST_DONE.
task automatic tport_core_reset_case(input int low_cycles);
  logic [15:0] word;
  logic [31:0] status;
  int          so_faults;
  int          faults = 0;
  bit          over_acting_edge = (low_cycles > 100);
  bit          started;
  string       name;

  name = $sformatf("core reset after edge 2 of a start frame, %0d cycles low", low_cycles);
  tport_wait_bist();

  fork
    tport_frame_near_reset(1, 0, 16'h0001, 0, 0, word, so_faults);
    begin
      @(negedge scan_clk);
      repeat (3) @(posedge scan_clk);
      pulse_core_reset(low_cycles);
    end
  join
  wait_core_ready();
  repeat (3) @(negedge scan_clk);
  if (word !== 16'h2000) begin
    report_error($sformatf("%s: status word %h, expected 2000 as loaded before the reset", name, word));
    faults++;
  end
  if (!over_acting_edge) begin
    tport_wait_handshake();
    tport_check_after(name, 16'h0001, 1, faults, started);
  end else begin
    tport_frame(16'h0000, -1, 0, 0, 0, word, so_faults);
    read_status(status);
    if (word !== 16'h0000 || status[BIST_BUSY] !== 1'b0 || status[BIST_DONE] !== 1'b0) begin
      report_error($sformatf("%s: status word %h and STATUS %h after the reset, expected 0000 and no BIST",
                             name, word, status));
      faults++;
    end
    tport_frame(16'h0001, -1, 0, 0, 0, word, so_faults);
    read_status(status);
    if (word !== 16'h0000 || status[BIST_BUSY] !== 1'b1) begin
      report_error($sformatf("%s: start frame after the reset read %h and left STATUS %h", name, word,
                             status));
      faults++;
    end
    tport_wait_bist();
  end
  tport_case_done(name, faults);
endtask

// A core reset alone between frames, and a start frame at once, loaded during the tag walk
task automatic tport_core_reset_between_case();
  logic [15:0] word;
  logic [31:0] status;
  int          so_faults;
  int          faults = 0;
  string       name = "core reset between frames, start frame during the tag walk";

  tport_wait_bist();
  pulse_core_reset(16);
  tport_frame(16'h0001, -1, 0, 0, 0, word, so_faults);
  if (word[15] !== 1'b1) begin
    report_error($sformatf("%s: status word %h, expected BUSY during the walk", name, word));
    faults++;
  end
  wait_core_ready();
  repeat (3) @(negedge scan_clk);
  tport_frame(16'h0000, -1, 0, 0, 0, word, so_faults);
  read_status(status);
  if (word !== 16'h0000 || status[BIST_BUSY] !== 1'b0) begin
    report_error($sformatf("%s: status word %h and STATUS %h after the walk, expected no BIST", name,
                           word, status));
    faults++;
  end
  tport_frame(16'h0001, -1, 0, 0, 0, word, so_faults);
  read_status(status);
  if (word !== 16'h0000 || status[BIST_BUSY] !== 1'b1) begin
    report_error($sformatf("%s: start frame after the walk read %h and left STATUS %h", name, word,
                           status));
    faults++;
  end
  tport_wait_bist();
  tport_case_done(name, faults);
endtask

// A register reset alone during a start frame or just before it, which the port must not see
task automatic tport_register_reset_case(input bit in_frame);
  logic [15:0] word;
  int          so_faults;
  int          faults = 0;
  bit          started;
  string       name;

  if (in_frame)
    name = "register reset after edge 2 of a start frame, 8 cycles low";
  else
    name = "register reset between frames, start frame at once, 8 cycles low";
  tport_wait_bist();

  if (in_frame) begin
    fork
      tport_frame_near_reset(1, 0, 16'h0001, 0, 0, word, so_faults);
      begin
        @(negedge scan_clk);
        repeat (3) @(posedge scan_clk);
        pulse_cfg_reset(8);
      end
    join
  end else begin
    pulse_cfg_reset(8);
    tport_frame_near_reset(1, 0, 16'h0001, 0, 0, word, so_faults);
  end
  if (word !== 16'h2000) begin
    report_error($sformatf("%s: status word %h, expected 2000", name, word));
    faults++;
  end
  tport_wait_handshake();
  tport_check_after(name, 16'h0001, 1, faults, started);
  tport_case_done(name, faults);
endtask

// A start frame, then at once a status frame whose edge 0 comes three edges after the acting edge.
// The core has taken the start, so the word shows BIST_BUSY, and BUSY is still set because the
// handshake has not yet returned to zero.
task automatic tport_status_after_start_case();
  logic [15:0] word;
  int          so_faults;
  int          faults = 0;
  string       name = "status frame at once after a start frame";

  tport_wait_bist();
  tport_frame_near_reset(1, 0, 16'h0001, 0, 0, word, so_faults);
  tport_frame(16'h0000, -1, 0, 0, 0, word, so_faults);
  if (word !== 16'hC000) begin
    report_error($sformatf("%s: status word %h, expected C000 three edges after the acting edge", name,
                           word));
    faults++;
  end
  tport_wait_bist();
  tport_case_done(name, faults);
endtask

// Moves every later scan_clk edge by stretching one low phase, to place the scan edges elsewhere
// against the core edges. Phases count from the bench's own, modulo the cfg_clk period.
real scan_phase_ns = 0.0;

task automatic set_scan_phase(input real phase_ns);
  real stretch = phase_ns - scan_phase_ns;

  while (stretch < 0.0)
    stretch += 2.0 * period_ns;
  scan_phase_ns = phase_ns;
  if (stretch == 0.0)
    return;
  scan_stretch_ns = stretch;
  while (scan_stretch_ns != 0.0)
    @(scan_clk);
  @(negedge scan_clk);
endtask

// A start frame, its acting edge, and a second frame whose edge 0 comes on edge gap after the
// acting edge, with the scan edges moved by phase_ns. With core_clk at its period and scan_clk at
// 10 ns, the second frame's word reads BUSY for gap 1 to 5 and not from gap 6 on (interface
// document, status word), whatever the phase. With second_start the second frame carries a start
// as well, which the port ignores after BUSY and which the core refuses otherwise, since BIST
// runs. A start after the case clears BIST_REFUSED again.
task automatic tport_busy_after_start_case(input int gap, input real phase_ns, input bit second_start = 0);
  logic [15:0] word = '0;
  logic [15:0] command = 16'h0001;
  logic [15:0] second_command = {15'd0, second_start};
  logic [31:0] status;
  logic [31:0] fail_bits;
  longint unsigned seen;
  int          so_faults;
  int          faults = 0;
  int          status_first = 17 + gap;
  realtime     acting_time = 0;
  realtime     core_edge_time = 0;
  string       name;
  string       frame_name = "status";

  if (second_start)
    frame_name = "start";
  name = $sformatf("%s frame from edge %0d after the acting edge of a start frame, scan_clk moved %0d ps",
                   frame_name, gap, int'(phase_ns * 1000.0));
  tport_wait_bist();
  set_scan_phase(phase_ns);

  // start frame on edges 0 to 16, acting edge 17
  @(negedge scan_clk);
  for (int t = 0; t <= status_first + 17; t++) begin
    tp_sel = (t <= 16) || (t >= status_first && t <= status_first + 16);
    if (t >= 1 && t <= 16)
      tp_si = command[16 - t];
    else if (t >= status_first + 1 && t <= status_first + 16)
      tp_si = second_command[status_first + 16 - t];
    else
      tp_si = 0;
    @(negedge scan_clk);

    // edge t has passed, and the next is the acting edge
    if (t == 16) begin
      fork
        begin
          @(posedge scan_clk);
          acting_time = $realtime;
          @(posedge core_clk);
          core_edge_time = $realtime;
        end
      join_none
    end
    if (t >= status_first && t <= status_first + 15)
      word[15 - (t - status_first)] = tp_so;
  end
  tp_sel = 0;
  tp_si = 0;

  read_status(status);
  if ($isunknown(word) || word[15] !== (gap <= 5) || status[BIST_BUSY] !== 1'b1) begin
    report_error($sformatf("%s: status word %h and STATUS %h, expected BUSY %0d and BIST running", name,
                           word, status, gap <= 5));
    faults++;
  end
  if (gap == 5 && !second_start)
    $display("NOTE scan_clk moved %0d ps: first core_clk edge %0d ps after the acting edge",
             int'(phase_ns * 1000.0), int'((core_edge_time - acting_time) * 1000.0));

  if (second_start) begin
    tport_wait_handshake();
    read_status(status);
    if (status[BIST_REFUSED] !== (gap > 5) || status[BIST_BUSY] !== 1'b1) begin
      report_error($sformatf("%s: STATUS %h, expected BIST running and BIST_REFUSED %0d", name, status,
                             gap > 5));
      faults++;
    end
    wait_status(BIST_DONE, 1, 3000, seen);
    read_status(status);
    read_register(BIST_FAIL, fail_bits);
    if (status[BIST_REFUSED] !== (gap > 5) || status[BIST_BUSY] !== 1'b0 || fail_bits !== 32'h0) begin
      report_error($sformatf("%s: STATUS %h and BIST_FAIL %h at the end of BIST", name, status, fail_bits));
      faults++;
    end
    tport_wait_bist();
    tport_frame(16'h0001, -1, 0, 0, 0, word, so_faults);
    tport_wait_bist();
    read_status(status);
    if (status[BIST_REFUSED] !== 1'b0 || status[BIST_DONE] !== 1'b1) begin
      report_error($sformatf("%s: STATUS %h after a start that is taken", name, status));
      faults++;
    end
  end
  tport_case_done(name, faults);
endtask

// ID at its address and the aliases in bits 1:0, which must read alike, and addresses with one
// more bit set above them, which belong to no register
task automatic id_alias_case();
  logic [31:0] first_word;
  logic [31:0] data;
  logic [1:0]  response;
  int          high_bits[5] = '{6, 7, 9, 10, 11};
  int          faults = 0;
  string       name = "ID aliases at 0x000 to 0x003 and one bit above";

  csr_read(ID, first_word, response);
  if (response !== OKAY || first_word[31:4] !== MAP_ID_VALUE[31:4]) begin
    report_error($sformatf("%s: read 000 answered %b %h", name, response, first_word));
    faults++;
  end
  for (int address = 1; address < 4; address++) begin
    csr_read(12'(address), data, response);
    if (response !== OKAY || data !== first_word) begin
      report_error($sformatf("%s: read %h answered %b %h, 000 read %h", name, 12'(address), response,
                             data, first_word));
      faults++;
    end
  end
  foreach (high_bits[i]) begin
    logic [11:0] address;
    address = 12'(1) << high_bits[i];
    csr_read(address, data, response);
    if (response !== DECERR || data !== 32'h0) begin
      report_error($sformatf("%s: read %h answered %b %h, expected DECERR", name, address, response, data));
      faults++;
    end
  end
  tport_case_done(name, faults);
endtask

// ID against the value that the register map gives
task automatic id_map_case();
  logic [31:0] data;
  logic [1:0]  response;
  int          faults = 0;
  string       name = "ID at 0x000 to 0x003 against the register map";

  for (int address = 0; address < 4; address++) begin
    csr_read(12'(address), data, response);
    if (response !== OKAY || data !== MAP_ID_VALUE) begin
      report_error($sformatf("%s: read %h answered %b %h, the map gives %h", name, 12'(address),
                             response, data, MAP_ID_VALUE));
      faults++;
    end
  end
  tport_case_done(name, faults);
endtask

// An ID read offered while cfg_rst_n is low, or in the first cycle after it rises. It must wait
// for the reset to end and then read as before it. The driver is not told of the reset, so it
// keeps the read offered instead of abandoning it.
task automatic id_register_reset_case(input bit after_rise);
  logic [31:0]     earlier_word;
  logic [31:0]     data;
  logic [1:0]      response;
  longint unsigned release_cycle = 0;
  int              faults = 0;
  string           name;

  if (after_rise)
    name = "ID read from the first cycle after a register reset, 12 cycles low";
  else
    name = "ID read offered during a register reset, 12 cycles low";
  read_register(ID, earlier_word);

  fork
    begin
      @(negedge core_clk);
      cfg_rst_n = 0;
      for (int n = 0; n < 12; n++) begin
        @(posedge cfg_clk);
        if (n == 3)
          reference.register_reset();
      end
      @(negedge core_clk);
      cfg_rst_n = 1;
      release_cycle = cycle;
    end
    begin
      if (after_rise) begin
        while (cfg_rst_n !== 1'b0)
          @(negedge core_clk);
        while (cfg_rst_n !== 1'b1)
          @(negedge core_clk);
      end else begin
        repeat (4) @(posedge cfg_clk);
      end
      csr_read(ID, data, response);
      if (response !== OKAY || data !== earlier_word) begin
        report_error($sformatf("%s: answered %b %h, %h before the reset", name, response, data, earlier_word));
        faults++;
      end
      if (release_cycle == 0 || csr_read_edge <= release_cycle) begin
        report_error($sformatf("%s: address taken in cycle %0d, before cfg_rst_n rose in cycle %0d", name,
                               csr_read_edge, release_cycle));
        faults++;
      end
    end
  join
  tport_case_done(name, faults);
endtask

// A frame of fewer than 17 edges is ignored, also when its edge 0 comes while the port leaves
// reset, on the second or third edge after tp_rst_n rises. tp_sel stays low through the reset,
// edge 0 comes on edge start after the rise, and tp_si is 1 on every edge, so that a frame counted
// from any of its edges ends with a start command.
task automatic tport_short_frame_after_reset(input int edges, input int start);
  logic [31:0] status;

  tport_wait_bist();
  tp_sel = 0;
  tp_si = 0;
  pulse_tp_reset(4);
  repeat (start - 1) @(negedge scan_clk);
  tp_sel = 1;
  tp_si = 1;
  repeat (edges) @(negedge scan_clk);
  tp_sel = 0;
  tp_si = 0;
  repeat (4) @(negedge scan_clk);

  read_status(status);
  if (status[BIST_BUSY] !== 1'b0 || status[BIST_DONE] !== 1'b1)
    report_error($sformatf("frame of %0d edges from edge %0d after tp_rst_n rose: STATUS %h", edges,
                           start, status));
endtask

task automatic test_tport_reset();
  longint unsigned seen;

  // BIST_DONE set beforehand, so that the status word tells whether a start was taken
  write_expect(CTRL, 32'h2);
  wait_status(BIST_DONE, 1, 3000, seen);

  $display("NOTE test port reset in every phase of a start frame");
  for (int keep = 0; keep < 2; keep++) begin
    // Edge 0 loads the status, and edges 1 to 15 shift it out while the command comes in.
    // After edge 2 tp_so shows BIST_DONE, a 1.
    tport_reset_case(0, keep, 4, 16'h0001);
    tport_reset_case(1, keep, 4, 16'h0001);
    tport_reset_case(2, keep, 4, 16'h0001);
    tport_reset_case(7, keep, 4, 16'h0001);

    // The port enters reset two or three edges after tp_rst_n falls, so with tp_sel held a fall
    // after edge 14 or 15 of a whole frame can meet its acting edge 17.
    tport_reset_case(14, keep, 4, 16'h0001);
    tport_reset_case(15, keep, 4, 16'h0001);
  end

  // command complete, tp_rst_n falling with tp_sel
  tport_reset_case(16, 0, 4, 16'h0001);

  // after the acting edge, with the start on its way to the core
  tport_reset_case(17, 0, 4, 16'h0001);
  tport_reset_case(18, 0, 4, 16'h0001);

  // status frames and a longer reset
  tport_reset_case(7, 0, 12, 16'h0000);
  tport_reset_case(7, 1, 12, 16'h0000);

  $display("NOTE frames of 1 to 16 edges right after a test port reset");
  for (int start = 1; start <= 5; start++)
    for (int edges = 1; edges <= 16; edges++)
      tport_short_frame_after_reset(edges, start);

  $display("FIGURE tport_reset_cases_missed %0d", tport_missed_cases);
  $display("NOTE %0d of %0d reset cases met the interface rules", tport_cases - tport_missed_cases,
           tport_cases);
endtask

// Cases of the design review's test port rows beyond the seventeen of test=tport_reset
task automatic test_tport_review();
  longint unsigned seen;
  int              long_resets[4] = '{5, 6, 8, 30};
  int              long_firsts[8] = '{3, 8, 12, 13, 14, 15, 17, 18};
  real             scan_phases[4] = '{0.2, 0.4, 0.75, 0.95};

  // BIST_DONE set beforehand, so that the status word tells whether a start was taken
  write_expect(CTRL, 32'h2);
  wait_status(BIST_DONE, 1, 3000, seen);

  // The rest of the sweep. With tp_sel held, a cut after edge 9 or earlier leaves edges of the
  // frame after the port leaves reset.
  $display("NOTE the other edges of a start frame, and longer resets");
  for (int keep = 0; keep < 2; keep++) begin
    for (int cut = 3; cut < 14; cut++)
      if (cut != 7)
        tport_reset_case(cut, keep, 4, 16'h0001);
  end
  foreach (long_resets[i]) begin
    tport_reset_case(0, 1, long_resets[i], 16'h0001);
    tport_reset_case(9, 1, long_resets[i], 16'h0001);
  end
  tport_reset_case(15, 1, 12, 16'h0001);
  tport_reset_case(16, 0, 12, 16'h0001);

  // The synchronizer takes the fall late, so that a fall after edge 14 acts like one after edge
  // 15 taken on time.
  $display("NOTE a start frame cut by a test port reset whose fall is taken one edge late");
  tport_reset_case(13, 1, 4, 16'h0001, 1);
  tport_reset_case(14, 1, 4, 16'h0001, 1);
  tport_reset_case(14, 0, 4, 16'h0001, 1);
  tport_reset_case(15, 1, 4, 16'h0001, 1);
  tport_reset_case(16, 0, 4, 16'h0001, 1);

  // Edge 0 before the port enters reset, while it is in reset, and from the first edge after
  // tp_rst_n rises to the sixth.
  $display("NOTE a start frame from each edge near a reset between frames");
  for (int first = 1; first <= 10; first++)
    tport_near_reset_case(first, 4, 0, 0);
  foreach (long_firsts[i])
    tport_near_reset_case(long_firsts[i], 12, 0, 0);
  tport_near_reset_case(14, 12, 1, 0);
  tport_near_reset_case(18, 12, 1, 0);
  tport_near_reset_case(10, 4, 0, 1);

  // The synchronizer takes the rise late, so that the port leaves reset on the third edge.
  for (int first = 6; first <= 10; first++)
    tport_near_reset_case(first, 4, 0, 0, 1);

  $display("NOTE the cut frame in test mode");
  tport_test_mode_case(2, 1);
  tport_test_mode_case(9, 1);
  tport_test_mode_case(2, 0);

  $display("NOTE core and register resets alone, with the port's frame running");
  tport_core_reset_case(16);
  tport_core_reset_case(200);
  tport_core_reset_between_case();
  tport_register_reset_case(1);
  tport_register_reset_case(0);

  // The handshake's synchronizers take their changes on core_clk edges that move with the phase
  // between the clocks, so the last two gaps are repeated with the scan edges moved over a
  // whole core_clk period.
  $display("NOTE BUSY in a status frame after a start frame");
  tport_status_after_start_case();
  for (int gap = 1; gap <= 7; gap++)
    tport_busy_after_start_case(gap, 0.0);
  foreach (scan_phases[i]) begin
    tport_busy_after_start_case(5, scan_phases[i]);
    tport_busy_after_start_case(6, scan_phases[i]);
  end
  set_scan_phase(0.0);
  tport_busy_after_start_case(5, 0.0, 1);
  tport_busy_after_start_case(6, 0.0, 1);

  $display("NOTE ID register");
  id_alias_case();
  id_register_reset_case(0);
  id_register_reset_case(1);
  id_map_case();

  $display("FIGURE tport_review_cases_missed %0d", tport_missed_cases);
  $display("NOTE %0d of %0d review cases met the interface rules", tport_cases - tport_missed_cases,
           tport_cases);
  $display("NOTE simulated time %0t", $time);
endtask
