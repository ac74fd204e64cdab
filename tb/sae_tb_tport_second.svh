// Test port and ID cases of a second reading of the interface document, for sae_tb

// Returns in the low phase of scan_clk before its edge_number-th rising edge from now. Called
// right after an event on a core edge, which never meets a scan edge.
task automatic tport_before_edge(input int edge_number);
  if (scan_clk === 1'b1)
    @(negedge scan_clk);
  repeat (edge_number - 1) @(negedge scan_clk);
endtask

// A frame of 17 edges that starts in the low phase before its edge 0 and returns after its acting
// edge, in the low phase before the next edge
task automatic tport_frame_here(input logic [15:0] command, output logic [15:0] word);
  word = '0;
  tp_sel = 1;
  tp_si = 0;
  for (int k = 0; k <= 17; k++) begin
    @(negedge scan_clk);

    // edge k has passed
    if (k <= 15) begin
      word[15 - k] = tp_so;
      tp_si = command[15 - k];
    end else begin
      tp_sel = 0;
      tp_si = 0;
    end
  end
endtask

task automatic tport_set_bist_done();
  longint unsigned seen;

  write_expect(CTRL, 32'h2);
  wait_status(BIST_DONE, 1, 3000, seen);
  repeat (3) @(negedge scan_clk);
endtask

// Whether word shows, in each bit, the value after a change, or with lagging set the value from
// before it
function automatic bit tport_word_between(input logic [15:0] word, input logic [15:0] old_word,
                                          input logic [15:0] new_word, input bit lagging);
  if ($isunknown(word))
    return 0;
  if (!lagging)
    return word == new_word;
  return ((word ^ new_word) & ~(old_word ^ new_word)) == 16'h0000;
endfunction

// A status frame whose edge 0 comes on edge n after mem_clear rose, with core_rst_n low for 200
// cycles, which covers the whole frame. From the fourth edge the word must read BUSY with the
// BIST_DONE that was set beforehand cleared (8000). On the first three each bit may still show its
// value from before the reset (2000).
task automatic tport_core_reset_entry_case(input int n);
  logic [15:0] word;
  int          faults = 0;
  string       name;

  name = $sformatf("status frame from edge %0d after mem_clear rose, core_rst_n low for 200 cycles", n);
  tport_wait_bist();
  tport_set_bist_done();

  fork
    pulse_core_reset(200);
    begin
      @(posedge mem_clear);
      tport_before_edge(n);
      tport_frame_here(16'h0000, word);
      if (mem_clear !== 1'b1) begin
        report_error($sformatf("%s: mem_clear fell before the end of the frame", name));
        faults++;
      end
    end
  join
  wait_core_ready();
  if (!tport_word_between(word, 16'h2000, 16'h8000, n <= 3)) begin
    report_error($sformatf("%s: status word %h, expected 8000%s", name, word,
                           n <= 3 ? ", or a bit of 2000 before the reset" : ""));
    faults++;
  end
  tport_case_done(name, faults);
endtask

// A start frame whose edge 0 comes on edge n after mem_clear fell at the end of the tag walk of a
// core reset of 16 cycles. The core's reset has cleared BIST_DONE. From the fourth edge the word
// must read 0000 and BIST must start. On the first three it may still read BUSY (8000), and the
// start is then ignored.
task automatic tport_core_reset_exit_case(input int n);
  logic [15:0] word;
  logic [31:0] status;
  int          faults = 0;
  string       name;

  name = $sformatf("start frame from edge %0d after mem_clear fell", n);
  tport_wait_bist();

  fork
    pulse_core_reset(16);
    begin
      @(posedge mem_clear);
      @(negedge mem_clear);
      tport_before_edge(n);
      tport_frame_here(16'h0001, word);
    end
  join
  wait_core_ready();
  tport_wait_handshake();
  read_status(status);
  if (!tport_word_between(word, 16'h8000, 16'h0000, n <= 3) || (n >= 4 && status[BIST_BUSY] !== 1'b1)) begin
    report_error($sformatf("%s: status word %h and STATUS %h, expected 0000 and BIST started%s", name,
                           word, status, n <= 3 ? ", or 8000 and the start ignored" : ""));
    faults++;
  end
  if (!$isunknown(word) && status[BIST_BUSY] !== (word == 16'h0000)) begin
    report_error($sformatf("%s: status word %h, but STATUS %h", name, word, status));
    faults++;
  end
  tport_wait_bist();
  tport_case_done(name, faults);
endtask

// A status frame whose edge 0 comes on edge n after mem_clear rose in a core reset of 200 cycles,
// or after it fell at the end of the tag walk of one of 16 cycles. From the fourth edge it must
// read BUSY in the reset and not after the walk, and on the third it may show either. The reset
// starts 0 to 7 core_clk cycles after a scan_clk edge, so that the core edges on which mem_clear
// and the port's flag change take every place between two scan edges. Only BUSY is judged, and
// the places where the third edge showed the old value are counted.
task automatic tport_core_reset_sweep_case(input bit at_exit, input int n);
  logic [15:0] word;
  int          stale = 0;
  int          faults = 0;
  string       name;

  if (at_exit)
    name = $sformatf("status frame from edge %0d after mem_clear fell, core reset moved over a scan_clk period", n);
  else
    name = $sformatf("status frame from edge %0d after mem_clear rose, core reset moved over a scan_clk period", n);
  for (int delay = 0; delay < 8; delay++) begin
    tport_wait_bist();
    repeat (delay) @(negedge core_clk);
    fork
      pulse_core_reset(at_exit ? 16 : 200);
      begin
        @(posedge mem_clear);
        if (at_exit)
          @(negedge mem_clear);
        tport_before_edge(n);
        tport_frame_here(16'h0000, word);
      end
    join
    wait_core_ready();
    if ($isunknown(word[15])) begin
      report_error($sformatf("%s: status word %h with the reset %0d cycles after a scan_clk edge", name,
                             word, delay));
      faults++;
    end else if (word[15] !== !at_exit) begin
      stale++;
      $display("NOTE %s: status word %h with the reset %0d cycles after a scan_clk edge", name, word, delay);
    end
  end
  if (n <= 3)
    $display("NOTE %s: BUSY from before the change in %0d of 8 places", name, stale);
  else if (stale > 0) begin
    report_error($sformatf("%s: BUSY %0d in %0d of 8 places", name, at_exit, stale));
    faults++;
  end
  tport_case_done(name, faults);
endtask

// BIST_START written while the core walks its tags. It must answer SLVERR with no effect: BIST
// does not run and BIST_REFUSED stays clear.
task automatic bist_start_in_walk_case();
  logic [31:0] status;
  logic [15:0] word;
  logic [1:0]  response;
  int          so_faults;
  int          faults = 0;
  string       name = "BIST_START written during the tag walk";

  tport_wait_bist();
  fork
    pulse_core_reset(16);
    begin
      @(posedge core_rst_n);
      repeat (4) @(negedge core_clk);
      if (mem_clear !== 1'b1) begin
        report_error($sformatf("%s: mem_clear low when the write is offered", name));
        faults++;
      end
      csr_write(CTRL, 32'h2, 4'hF, response);
    end
  join
  wait_core_ready();
  read_status(status);
  if (response !== SLVERR) begin
    report_error($sformatf("%s: response %b, expected SLVERR", name, response));
    faults++;
  end
  if (status !== 32'h1) begin
    report_error($sformatf("%s: STATUS %h after the walk, expected 01, with no BIST and no BIST_REFUSED",
                           name, status));
    faults++;
  end

  // a start, so that BIST_DONE is set again for the cases that follow
  tport_frame(16'h0001, -1, 0, 0, 0, word, so_faults);
  tport_wait_bist();
  tport_case_done(name, faults);
endtask

// Frames of more than 17 edges with tp_si 1 on every edge, so that the last 16 bits taken are a
// start command. Each must be ignored, also where a counter that wrapped would read 17.
task automatic tport_long_frame_case(input int edges);
  logic [31:0] status;
  logic [15:0] word;
  int          so_faults;
  int          faults = 0;
  string       name;

  name = $sformatf("frame of %0d edges, tp_si 1", edges);
  tport_wait_bist();
  @(negedge scan_clk);
  tp_sel = 1;
  tp_si = 1;
  repeat (edges) @(negedge scan_clk);
  tp_sel = 0;
  tp_si = 0;
  tport_wait_handshake();
  read_status(status);
  if (status[BIST_BUSY] !== 1'b0 || status[BIST_DONE] !== 1'b1 || status[BIST_REFUSED] !== 1'b0) begin
    report_error($sformatf("%s: STATUS %h, expected the frame ignored", name, status));
    faults++;
  end
  tport_frame(16'h0000, -1, 0, 0, 0, word, so_faults);
  if (word !== 16'h2000) begin
    report_error($sformatf("%s: next status word %h, expected 2000", name, word));
    faults++;
  end
  tport_case_done(name, faults);
endtask

// A start frame whose tp_sel falls for one edge after edge k and then stays high for the rest of
// the 17 edges, with tp_si 1 on every edge. Both parts are short frames and start nothing.
task automatic tport_select_glitch_case(input int k);
  logic [31:0] status;
  logic [15:0] word;
  int          so_faults;
  int          faults = 0;
  string       name;

  name = $sformatf("tp_sel low for one edge after edge %0d of a start frame", k);
  tport_wait_bist();
  @(negedge scan_clk);
  tp_si = 1;
  for (int t = 0; t <= 17; t++) begin
    tp_sel = (t != k + 1) && (t <= 17);
    @(negedge scan_clk);
  end
  tp_sel = 0;
  tp_si = 0;
  tport_wait_handshake();
  read_status(status);
  if (status[BIST_BUSY] !== 1'b0 || status[BIST_DONE] !== 1'b1) begin
    report_error($sformatf("%s: STATUS %h, expected both parts ignored", name, status));
    faults++;
  end
  tport_frame(16'h0000, -1, 0, 0, 0, word, so_faults);
  if (word !== 16'h2000) begin
    report_error($sformatf("%s: next status word %h, expected 2000", name, word));
    faults++;
  end
  tport_case_done(name, faults);
endtask

// Frames of three edges, edge 0 on every fourth edge, show BUSY, BIST_BUSY and BIST_DONE of each
// word over a BIST run that BIST_START starts offset core_clk cycles after the first edge 0. The
// run is done once a word shows BIST_DONE without BIST_BUSY. Returns whether a word showed
// BIST_BUSY and BIST_DONE together, and whether one after BIST_BUSY showed neither.
task automatic tport_bist_end_run(input int offset, output bit both_seen, output bit neither_seen);
  bit busy_seen = 0;
  bit done = 0;
  int frames = 0;

  both_seen = 0;
  neither_seen = 0;
  @(negedge scan_clk);
  fork
    begin
      while (!done && frames < 120) begin
        logic [2:0] bits;
        tp_sel = 1;
        for (int k = 0; k < 4; k++) begin
          @(negedge scan_clk);
          if (k < 3)
            bits[2 - k] = tp_so;
          if (k == 2)
            tp_sel = 0;
        end
        frames++;
        if (bits[1] === 1'b1)
          busy_seen = 1;
        if (bits[1] === 1'b1 && bits[0] === 1'b1) begin
          both_seen = 1;
          $display("NOTE start %0d cycles after the first frame: word %b_%b_%b over the end of BIST", offset,
                   bits[2], bits[1], bits[0]);
        end
        if (busy_seen && bits[1] === 1'b0 && bits[0] === 1'b0) begin
          neither_seen = 1;
          $display("NOTE start %0d cycles after the first frame: word %b_%b_%b over the end of BIST", offset,
                   bits[2], bits[1], bits[0]);
        end
        if (busy_seen && bits[1] === 1'b0 && bits[0] === 1'b1)
          done = 1;
      end
    end
    begin
      repeat (offset) @(negedge core_clk);
      write_expect(CTRL, 32'h2);
    end
  join
  if (!done)
    report_error($sformatf("start %0d cycles after the first frame: no end of BIST seen in 120 frames", offset));
  tp_sel = 0;
  tport_wait_bist();
endtask

// BIST_DONE sets a core_clk cycle before BIST_BUSY clears, so a scan edge in that cycle takes
// both, and no word after BIST_BUSY may show neither. The start moves over a scan_clk period in
// steps of a cfg_clk cycle, at two scan phases one core_clk period apart, which puts a scan edge
// in every core_clk cycle of the end of the run, until a word shows both.
task automatic tport_bist_end_case();
  real   phases[2] = '{0.0, 1.25};
  bit    both_seen = 0;
  bit    neither_seen;
  int    faults = 0;
  string name = "status words over the end of BIST, BIST_DONE set before BIST_BUSY clears";

  tport_wait_bist();
  foreach (phases[i]) begin
    set_scan_phase(phases[i]);
    for (int offset = 0; offset < 32 && !both_seen; offset += 2) begin
      tport_bist_end_run(offset, both_seen, neither_seen);
      if (neither_seen) begin
        report_error($sformatf("%s: BIST_BUSY cleared before BIST_DONE set, start %0d cycles after the first frame, scan_clk moved %0d ps",
                               name, offset, int'(phases[i] * 1000.0)));
        faults++;
      end
    end
  end
  if (!both_seen) begin
    report_error($sformatf("%s: no word with BIST_BUSY and BIST_DONE over %0d places", name, 32));
    faults++;
  end
  set_scan_phase(0.0);
  tport_case_done(name, faults);
endtask

// Status frames in test mode until one shows BIST_DONE without BIST_BUSY
task automatic tport_wait_bist_test_mode(input string name, inout int faults);
  logic [15:0] word;
  int          frames = 0;

  do begin
    repeat (2) @(negedge scan_clk);
    tport_frame_here(16'h0000, word);
    frames++;
  end while ((word[14] !== 1'b0 || word[13] !== 1'b1) && frames < 200);
  if (frames >= 200) begin
    report_error($sformatf("%s: BIST still running in test mode after 200 frames", name));
    faults++;
  end
endtask

// The first start frame after a test port reset of 4 edges, with test_mode high, and edge 0 on
// edge n after tp_rst_n rose. The reset acts directly, so the frame must read 8000 and start
// nothing on edges 1 and 2, and read 2000 and start BIST from edge 3.
task automatic tport_test_mode_first_frame_case(input int n);
  logic [15:0] word;
  logic [15:0] after;
  int          faults = 0;
  bit          started;
  bit          word_allowed;
  string       name;

  name = $sformatf("start frame from edge %0d after tp_rst_n rose in test mode", n);
  tport_wait_bist();
  tport_set_test_mode(1);

  @(negedge scan_clk);
  tp_sel = 0;
  tp_rst_n = 0;
  repeat (4) @(negedge scan_clk);
  tp_rst_n = 1;
  tport_before_edge(n);
  tport_frame_here(16'h0001, word);
  repeat (14) @(negedge scan_clk);
  tport_frame_here(16'h0000, after);
  started = (after[14] === 1'b1);

  word_allowed = (word === (n <= 2 ? 16'h8000 : 16'h2000));
  if (!word_allowed || started !== (n >= 3)) begin
    report_error($sformatf("%s: status word %h, BIST %s", name, word, started ? "started" : "did not start"));
    faults++;
  end
  if (started !== (word === 16'h2000)) begin
    report_error($sformatf("%s: status word %h, but BIST %s", name, word, started ? "started" : "did not start"));
    faults++;
  end
  if (started)
    tport_wait_bist_test_mode(name, faults);

  tport_set_test_mode(0);
  tport_case_done(name, faults);
endtask

// A start frame in test mode, then a status frame whose edge 0 comes on edge gap after the acting
// edge, which must read BUSY on the first twelve edges and not from the thirteenth. The starts after the first are refused,
// as BIST runs, and a start frame after test mode clears BIST_REFUSED again.
task automatic tport_test_mode_busy_cases();
  int          gaps[4] = '{5, 6, 12, 13};
  logic [15:0] word;
  int          so_faults;
  int          faults;
  int          wait_faults = 0;
  string       name;

  tport_wait_bist();
  tport_set_test_mode(1);
  @(negedge scan_clk);
  foreach (gaps[i]) begin
    faults = 0;
    name = $sformatf("status frame from edge %0d after the acting edge of a start frame in test mode", gaps[i]);
    tport_frame_here(16'h0001, word);
    tport_before_edge(gaps[i]);
    tport_frame_here(16'h0000, word);
    if ($isunknown(word) || word[15] !== (gaps[i] <= 12)) begin
      report_error($sformatf("%s: status word %h, expected BUSY %0d", name, word, gaps[i] <= 12));
      faults++;
    end
    tport_case_done(name, faults);
    repeat (14) @(negedge scan_clk);
  end
  tport_wait_bist_test_mode("test mode BUSY cases", wait_faults);
  tport_set_test_mode(0);
  tport_frame(16'h0001, -1, 0, 0, 0, word, so_faults);
  tport_wait_bist();
endtask

// ID read while the core is in reset and while it walks its tags, read while the test port is in
// reset, and written during a core reset and after it. ID is not a core register, so every read
// answers OKAY with the map's value, and a write answers OKAY and changes nothing.
task automatic id_resets_case();
  logic [31:0] data;
  logic [1:0]  response;
  int          faults = 0;
  string       name = "ID read and written during core, walk and test port resets";

  tport_wait_bist();
  fork
    pulse_core_reset(200);
    begin
      repeat (20) @(posedge cfg_clk);
      csr_read(ID, data, response);
      if (response !== OKAY || data !== MAP_ID_VALUE) begin
        report_error($sformatf("%s: read in core reset answered %b %h", name, response, data));
        faults++;
      end
      csr_write(ID, 32'hFFFFFFFF, 4'hF, response);
      if (response !== OKAY) begin
        report_error($sformatf("%s: write in core reset answered %b", name, response));
        faults++;
      end
      @(posedge core_rst_n);
      repeat (4) @(negedge core_clk);
      csr_read(ID, data, response);
      if (response !== OKAY || data !== MAP_ID_VALUE) begin
        report_error($sformatf("%s: read in the tag walk answered %b %h", name, response, data));
        faults++;
      end
    end
  join
  wait_core_ready();

  fork
    pulse_tp_reset(12);
    begin
      repeat (20) @(posedge cfg_clk);
      csr_read(ID, data, response);
      if (response !== OKAY || data !== MAP_ID_VALUE) begin
        report_error($sformatf("%s: read in test port reset answered %b %h", name, response, data));
        faults++;
      end
    end
  join

  csr_write(ID, 32'h0, 4'hF, response);
  csr_read(ID, data, response);
  if (response !== OKAY || data !== MAP_ID_VALUE) begin
    report_error($sformatf("%s: read after a write of 0 answered %b %h", name, response, data));
    faults++;
  end
  repeat (8) @(negedge scan_clk);
  tport_case_done(name, faults);
endtask

// Edges of tp_sel high from the low phase before edge 0, with tp_si taken from si_bits[k] at edge
// k. Returns in the low phase after the first edge with tp_sel low, with tp_so after the last
// edge with tp_sel high in last_so.
task automatic tport_so_frame(input int edges, input logic [63:0] si_bits, output logic last_so);
  tp_sel = 1;
  tp_si = si_bits[0];
  for (int k = 0; k < edges; k++) begin
    @(negedge scan_clk);

    // edge k has passed
    last_so = tp_so;
    if (k == edges - 1) begin
      tp_sel = 0;
      tp_si = 0;
    end else begin
      tp_si = si_bits[k + 1];
    end
  end
  @(negedge scan_clk);
endtask

// tp_so outside a frame, which must keep expected from the last edge with tp_sel high until the
// next frame's edge 0. tp_si toggles meanwhile, which must not reach tp_so.
task automatic tport_so_hold(input string name, input logic last_so, input logic expected, inout int faults);
  int changed = 0;

  if (last_so !== expected) begin
    report_error($sformatf("%s: tp_so %b after the last edge with tp_sel high, expected %b", name, last_so,
                           expected));
    faults++;
  end
  for (int k = 0; k < 20; k++) begin
    if (tp_so !== expected) begin
      changed++;
      if (changed == 1)
        $display("NOTE %s: tp_so %b on edge %0d after the frame", name, tp_so, k + 1);
    end
    tp_si = k[0];
    @(negedge scan_clk);
  end
  tp_si = 0;
  if (changed > 0) begin
    report_error($sformatf("%s: tp_so not %b on %0d of 20 edges outside the frame", name, expected, changed));
    faults++;
  end
endtask

// A frame of edges with tp_si from si_bits, after which tp_so must show expected until the next
// frame: command bit 15 after 17 edges, status bit 15-n after a short frame whose last edge is n,
// and the tp_si bit taken at edge n-15 after a long one. BIST_DONE is set, so the word is 2000.
task automatic tport_so_after_frame_case(input string kind, input int edges, input logic [63:0] si_bits,
                                         input logic expected);
  logic  last_so;
  int    faults = 0;
  string name;

  name = $sformatf("tp_so after a %s frame of %0d edges", kind, edges);
  tport_wait_bist();
  tport_so_frame(edges, si_bits, last_so);
  tport_so_hold(name, last_so, expected, faults);
  tport_wait_bist();
  tport_case_done(name, faults);
endtask

// tp_si bits of a frame of 17 edges that shifts command in
function automatic logic [63:0] tport_command_bits(input logic [15:0] command);
  logic [63:0] bits = '0;
  for (int k = 1; k <= 16; k++)
    bits[k] = command[16 - k];
  return bits;
endfunction

// The first frame after a test port reset of 4 edges, with edge 0 on edge first after tp_rst_n
// rose and command 0x8001. The port is in reset on edge 2 after the rise, or on edge 3 when the
// rise is taken late. A frame whose edge 0 comes on that edge is cut, but its edges 1 to 16 shift
// the command in, so tp_so must show command bit 15 (1) after it. One whose edge 0 comes earlier
// shifts 15 bits or fewer and tp_so stays 0, and one whose edge 0 comes later is a frame.
task automatic tport_so_first_frame_case(input int first, input bit late_rise);
  logic  last_so;
  logic  expected;
  int    faults = 0;
  int    late_takes;
  int    reset_edge;
  string name;

  name = $sformatf("tp_so after the first frame from edge %0d after tp_rst_n rose, command 8001%s", first,
                   late_rise ? ", rise taken late" : "");
  tport_wait_bist();
  tp_sel = 0;
  tp_rst_n = 0;
  repeat (4) @(negedge scan_clk);
  late_takes = u_reset_take.late_takes;
  tp_late_rise = late_rise;
  tp_rst_n = 1;
  tport_before_edge(first);
  tport_so_frame(17, tport_command_bits(16'h8001), last_so);
  tp_late_rise = 0;
  reset_edge = (u_reset_take.late_takes > late_takes) ? 3 : 2;
  if (late_rise && reset_edge != 3) begin
    report_error($sformatf("%s: the rise was not taken late", name));
    faults++;
  end
  expected = (first >= reset_edge);
  tport_so_hold(name, last_so, expected, faults);
  tport_wait_bist();
  tport_case_done(name, faults);
endtask

task automatic test_tport_review2();
  // BIST_DONE set beforehand, so that the status word tells whether a start was taken
  tport_set_bist_done();

  $display("NOTE BUSY at the edges of a core reset and its tag walk");
  for (int n = 1; n <= 4; n++)
    tport_core_reset_entry_case(n);
  for (int n = 1; n <= 4; n++)
    tport_core_reset_exit_case(n);
  tport_core_reset_sweep_case(0, 3);
  tport_core_reset_sweep_case(0, 4);
  tport_core_reset_sweep_case(1, 3);
  tport_core_reset_sweep_case(1, 4);
  bist_start_in_walk_case();

  $display("NOTE frames longer than 17 edges, and tp_sel low for one edge");
  tport_long_frame_case(18);
  tport_long_frame_case(19);
  tport_long_frame_case(33);
  tport_long_frame_case(49);
  tport_select_glitch_case(0);
  tport_select_glitch_case(8);
  tport_select_glitch_case(15);

  $display("NOTE status words over the end of BIST");
  tport_bist_end_case();

  $display("NOTE test mode");
  for (int n = 1; n <= 6; n++)
    tport_test_mode_first_frame_case(n);
  tport_test_mode_busy_cases();

  $display("NOTE ID in resets");
  id_resets_case();

  $display("NOTE tp_so outside a frame");
  tport_set_bist_done();
  tport_so_after_frame_case("start", 17, tport_command_bits(16'h8001), 1'b1);
  tport_so_after_frame_case("status", 17, tport_command_bits(16'h7FFE), 1'b0);
  tport_so_after_frame_case("short", 3, 64'h0, 1'b1);
  tport_so_after_frame_case("short", 4, 64'h0, 1'b0);
  tport_so_after_frame_case("long", 20, 64'h10, 1'b1);
  tport_so_after_frame_case("long", 33, ~64'h20000, 1'b0);
  for (int first = 1; first <= 4; first++) begin
    tport_so_first_frame_case(first, 0);
    tport_so_first_frame_case(first, 1);
  end

  $display("FIGURE tport_review2_cases_missed %0d", tport_missed_cases);
  $display("NOTE %0d of %0d cases met the interface rules", tport_cases - tport_missed_cases, tport_cases);
  $display("NOTE simulated time %0t", $time);
endtask
