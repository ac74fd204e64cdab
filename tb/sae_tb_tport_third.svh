// BIST status words at a start after a failing run, from a third reading of the interface document, for sae_tb

`ifdef SAE_SYNC_MODEL

// Scan edges 92 ps after a core_clk edge, at both parities against cfg_clk
real review3_clear_phases[2] = '{0.0, 1.25};

// Scan edges on a core_clk edge, at both parities
real review3_edge_phases[2] = '{1.158, 2.408};

logic [11:0] review3_run_fails = '0;

// BIST_FAIL clears a cycle after BIST_DONE, from release 1.4 (metal-only change 2 on base
// revision 1, and every later base revision)
bit          review3_change2 = 0;

// Status words before a start that follows the failing run, and after it until the first compare,
// which comes more than 130 core_clk cycles after the start, later than any first word that these
// cases load
function automatic logic [15:0] review3_before_start();
  return {4'b0010, review3_run_fails};
endfunction

localparam logic [15:0] REVIEW3_AFTER_START = 16'h4000;

// Whether each bit of word under mask shows its value from before a change or from after it
// (interface document, Test port, table Status word after a change)
function automatic bit review3_either(input logic [15:0] word, input logic [15:0] old_word,
                                      input logic [15:0] new_word, input logic [15:0] mask);
  for (int i = 0; i < 16; i++)
    if (mask[i] && word[i] !== old_word[i] && word[i] !== new_word[i])
      return 0;
  return 1;
endfunction

// A word loaded within three edges of a start: each BIST bit from before or after it, and from
// release 1.4 the run's result beside BIST_DONE
function automatic bit review3_start_word_ok(input logic [15:0] word);
  if ($isunknown(word[14:0]) || !review3_either(word, review3_before_start(), REVIEW3_AFTER_START, 16'h7FFF))
    return 0;
  return !(review3_change2 && word[13] === 1'b1 && word[11:0] !== review3_run_fails);
endfunction

// A run from CTRL that must find the bench's stuck cells
task automatic review3_failing_run(input string name, inout int faults);
  logic [31:0]     fail_bits;
  longint unsigned seen;

  tport_wait_bist();
  write_expect(CTRL, 32'h2);
  wait_status(BIST_DONE, 0, 100, seen);
  wait_status(BIST_DONE, 1, 3000, seen);
  read_register(BIST_FAIL, fail_bits);
  review3_run_fails = fail_bits[11:0];
  if (fail_bits[11:0] == 12'h000) begin
    report_error($sformatf("%s: the run found no fault (needs +data_fault or +tag_fault)", name));
    faults++;
  end
  tport_wait_bist();
endtask

// A BIST start from CTRL after a failing run, with the synchronizers taking every change as the RTL
// does. The write moves over a scan_clk period in cfg_clk cycles, at scan phases that put a scan
// edge 92 ps after an even and after an odd core_clk edge, and a status frame has its edge 0 on
// the first to fourth edge after the write begins. Each word must show each BIST bit from before
// the start or after it.
task automatic review3_start_words_case();
  string       name = "status words after a BIST start from CTRL after a failing run, every bit on time";
  logic [15:0] word;
  int          faults = 0;
  int          running_words = 0;

  review3_failing_run(name, faults);
  foreach (review3_clear_phases[p]) begin
    set_scan_phase(review3_clear_phases[p]);
    for (int offset = 0; offset < 4; offset++) begin
      for (int gap = 1; gap <= 4; gap++) begin
        @(negedge scan_clk);
        repeat (offset) @(negedge cfg_clk);
        fork
          begin
            tport_before_edge(gap);
            tport_frame_here(16'h0000, word);
          end
          write_expect(CTRL, 32'h2);
        join
        if (word[14] === 1'b1 && word[13] === 1'b0) begin
          running_words++;
          $display("NOTE %s: scan_clk moved %0d ps, start %0d cfg_clk cycles on, edge 0 on edge %0d, word %h", name,
                   int'(review3_clear_phases[p] * 1000.0), offset, gap, word);
        end
        if (!review3_start_word_ok(word)) begin
          report_error($sformatf("%s: scan_clk moved %0d ps, start %0d cfg_clk cycles on, edge 0 on edge %0d, word %h",
                                 name, int'(review3_clear_phases[p] * 1000.0), offset, gap, word));
          faults++;
        end
        tport_wait_bist();
      end
    end
  end
  set_scan_phase(0.0);

  if (running_words == 0) begin
    report_error($sformatf("%s: no word showed the new run", name));
    faults++;
  end
  tport_case_done(name, faults);
endtask

// The same start with scan edges on core_clk edges, where the status synchronizer takes the fail
// bits one edge late and BIST_BUSY and BIST_DONE on the edge, and a status frame loads the word on
// the second edge after the forced take, within three edges of the start.
task automatic review3_late_fails_case();
  string           name = "status word after a BIST start from CTRL after a failing run, BIST_FAIL taken late";
  logic [15:0]     word;
  longint unsigned seen;
  int              faults = 0;
  int              words = 0;

  review3_failing_run(name, faults);
  foreach (review3_edge_phases[p]) begin
    set_scan_phase(review3_edge_phases[p]);
    for (int offset = 0; offset < 8; offset++) begin
      int unsigned takes_before = sae_tb_take_pkg::forced_takes;

      word = 'x;
      sae_tb_take_pkg::force_takes("u_tport.u_status_sync", 32'h0FFF, 32'h6000);
      fork
        begin
          wait (sae_tb_take_pkg::forced_takes != takes_before);
          @(posedge scan_clk);
          @(negedge scan_clk);
          tport_frame_here(16'h0000, word);
        end
      join_none
      @(negedge scan_clk);
      repeat (offset) @(negedge core_clk);
      write_expect(CTRL, 32'h2);
      wait_status(BIST_DONE, 0, 100, seen);
      wait_status(BIST_DONE, 1, 3000, seen);
      disable fork;
      tp_sel = 0;
      tp_si = 0;

      if (sae_tb_take_pkg::forced_takes != takes_before) begin
        words++;
        $display("NOTE %s: scan_clk moved %0d ps, start %0d cycles on, bits %h met a scan edge, word %h", name,
                 int'(review3_edge_phases[p] * 1000.0), offset, sae_tb_take_pkg::forced_bits[14:0], word);
        if (!review3_start_word_ok(word)) begin
          report_error($sformatf("%s: word %h, not each BIST bit from before the start (%h) or after it (%h)", name,
                                 word, review3_before_start(), REVIEW3_AFTER_START));
          faults++;
        end
      end
      sae_tb_take_pkg::release_takes();
      tport_wait_bist();
    end
  end
  set_scan_phase(0.0);

  if (words == 0) begin
    report_error($sformatf("%s: no forced take met a scan_clk edge", name));
    faults++;
  end
  tport_case_done(name, faults);
endtask

// The start of G38 on scan edges on core_clk edges, with BIST_DONE taken late and BIST_FAIL on the
// edge, and two successive status frames from the second edge after the forced take. A test program
// takes BIST_FAIL from two successive words that both have BIST_DONE set and agree in BIST_FAIL
// (interface document, Test port), and with both_done set a value so taken must be the run's
// result. With both_done clear the pair is one that agrees in BIST_FAIL after a first word with
// BIST_DONE, and the words must be those that the document gives: the first within three edges of
// the start, the second with the run's BIST_BUSY and BIST_DONE clear, so that the rule rejects it.
task automatic review3_two_words_case(input bit both_done);
  string           name;
  logic [15:0]     first_word;
  logic [15:0]     second_word;
  longint unsigned seen;
  int              faults = 0;
  int              words = 0;
  bit              taken;

  name = both_done ? "two successive words with BIST_DONE that agree in BIST_FAIL, after a BIST start from CTRL" :
                     "two successive words that agree in BIST_FAIL, after a BIST start from CTRL";
  review3_failing_run(name, faults);
  foreach (review3_edge_phases[p]) begin
    set_scan_phase(review3_edge_phases[p]);
    for (int offset = 0; offset < 8; offset++) begin
      int unsigned takes_before = sae_tb_take_pkg::forced_takes;

      first_word = 'x;
      second_word = 'x;
      sae_tb_take_pkg::force_takes("u_tport.u_status_sync", 32'h2000, 32'h0FFF);
      fork
        begin
          wait (sae_tb_take_pkg::forced_takes != takes_before);
          @(posedge scan_clk);
          @(negedge scan_clk);
          tport_frame_here(16'h0000, first_word);
          tport_frame_here(16'h0000, second_word);
        end
      join_none
      @(negedge scan_clk);
      repeat (offset) @(negedge core_clk);
      write_expect(CTRL, 32'h2);
      wait_status(BIST_DONE, 0, 100, seen);
      wait_status(BIST_DONE, 1, 3000, seen);
      disable fork;
      tp_sel = 0;
      tp_si = 0;

      if (sae_tb_take_pkg::forced_takes != takes_before && sae_tb_take_pkg::forced_bits[13]) begin
        words++;
        taken = first_word[13] === 1'b1 && first_word[11:0] === second_word[11:0] &&
                (!both_done || second_word[13] === 1'b1);
        $display("NOTE %s: scan_clk moved %0d ps, start %0d cycles on, words %h and %h%s", name,
                 int'(review3_edge_phases[p] * 1000.0), offset, first_word, second_word,
                 !taken ? "" : both_done ? ", BIST_FAIL taken" : ", agreeing in BIST_FAIL, without BIST_DONE in the second");
        if ($isunknown({first_word, second_word}) || (both_done && taken && first_word[11:0] !== review3_run_fails)) begin
          report_error($sformatf("%s: words %h and %h give BIST_FAIL %h where the run found %h", name, first_word,
                                 second_word, first_word[11:0], review3_run_fails));
          faults++;
        end
        if (!both_done && (!review3_start_word_ok(first_word) || second_word[14:12] !== 3'b100 ||
                           (second_word[11:0] & ~review3_run_fails) !== 12'h000)) begin
          report_error($sformatf("%s: words %h and %h, expected a first word within three edges of the start and a second with the run's BIST_BUSY, BIST_DONE clear and no fail bit outside %h",
                                 name, first_word, second_word, review3_run_fails));
          faults++;
        end
      end
      sae_tb_take_pkg::release_takes();
      tport_wait_bist();
    end
  end
  set_scan_phase(0.0);

  if (words == 0) begin
    report_error($sformatf("%s: no start had its BIST_DONE change meet a scan_clk edge", name));
    faults++;
  end
  tport_case_done(name, faults);
endtask

// A core reset alone after a failing run, moved over a scan_clk period in core_clk cycles at scan
// phases that put the scan edges on core_clk edges. The reset clears BIST_DONE and BIST_FAIL on one
// edge, as the start did before metal-only change 2. The status synchronizer takes BIST_DONE one
// edge late and BIST_FAIL on the edge, and a status frame loads the word on the second edge after
// the forced take, within three edges of mem_clear rising, where each bit may show its value from
// before the reset or after it on every part. A second frame from the fourth edge after mem_clear
// falls must read the state after the reset, 0x0000.
task automatic review3_core_reset_case();
  string       name = "status word after a core reset that follows a failing run, BIST_DONE taken late";
  logic [15:0] word;
  logic [15:0] later_word;
  int          faults = 0;
  int          words = 0;
  bit          frames_done;

  review3_failing_run(name, faults);
  foreach (review3_edge_phases[p]) begin
    set_scan_phase(review3_edge_phases[p]);
    for (int offset = 0; offset < 8; offset++) begin
      int unsigned takes_before = sae_tb_take_pkg::forced_takes;

      if (offset > 0 || p > 0)
        review3_failing_run(name, faults);
      word = 'x;
      later_word = 'x;
      frames_done = 0;
      sae_tb_take_pkg::force_takes("u_tport.u_status_sync", 32'h2000, 32'h0FFF);
      fork
        begin
          wait (sae_tb_take_pkg::forced_takes != takes_before);
          @(posedge scan_clk);
          @(negedge scan_clk);
          tport_frame_here(16'h0000, word);
          wait (mem_clear === 1'b0);
          repeat (3) @(negedge scan_clk);
          tport_frame_here(16'h0000, later_word);
          frames_done = 1;
        end
      join_none
      @(negedge scan_clk);
      repeat (offset) @(negedge core_clk);
      pulse_core_reset(16);
      wait_core_ready();
      for (int k = 0; k < 64 && !frames_done; k++)
        @(negedge scan_clk);
      disable fork;
      tp_sel = 0;
      tp_si = 0;

      if (sae_tb_take_pkg::forced_takes != takes_before && sae_tb_take_pkg::forced_bits[13]) begin
        words++;
        $display("NOTE %s: scan_clk moved %0d ps, reset %0d cycles on, bits %h met a scan edge, words %h and %h",
                 name, int'(review3_edge_phases[p] * 1000.0), offset, sae_tb_take_pkg::forced_bits[14:0], word,
                 later_word);
        if ($isunknown(word) || !review3_either(word, review3_before_start(), 16'h8000, 16'hFFFF)) begin
          report_error($sformatf("%s: word %h, not each bit from before the reset (%h) or after it (8000)", name,
                                 word, review3_before_start()));
          faults++;
        end
        if (later_word !== 16'h0000) begin
          report_error($sformatf("%s: word %h after mem_clear fell, expected 0000", name, later_word));
          faults++;
        end
      end
      sae_tb_take_pkg::release_takes();
    end
  end
  set_scan_phase(0.0);

  if (words == 0) begin
    report_error($sformatf("%s: no reset had its BIST_DONE change meet a scan_clk edge", name));
    faults++;
  end
  tport_case_done(name, faults);
endtask

// A start frame after a failing run, and a BIST_START write from the low phase after its acting
// edge, which reaches the controller a few core_clk cycles after the port's start and so in the
// drain. The write is refused and leaves the run alone (interface document, BIST), so at the end
// STATUS shows BIST_DONE and BIST_REFUSED, BIST_FAIL holds the run's result, and the status word
// reads the same.
task automatic review3_drain_refusal_case();
  string           name = "BIST_START written in the drain of a run started from the test port after a failing run";
  logic [31:0]     status;
  logic [31:0]     fail_bits;
  logic [15:0]     word;
  longint unsigned seen;
  int              faults = 0;

  review3_failing_run(name, faults);
  @(negedge scan_clk);
  tport_frame_here(16'h0001, word);
  write_expect(CTRL, 32'h2);
  wait_status(BIST_DONE, 1, 3000, seen);
  read_status(status);
  read_register(BIST_FAIL, fail_bits);
  repeat (3) @(negedge scan_clk);
  tport_frame_here(16'h0000, word);
  $display("NOTE %s: STATUS %h, BIST_FAIL %h, status word %h", name, status, fail_bits, word);
  if (status[BIST_REFUSED] !== 1'b1 || status[BIST_BUSY] !== 1'b0 || fail_bits[11:0] !== review3_run_fails ||
      word !== {4'h3, review3_run_fails}) begin
    report_error($sformatf("%s: STATUS %h, BIST_FAIL %h and word %h, expected BIST_DONE and BIST_REFUSED with %h",
                           name, status, fail_bits, word, review3_run_fails));
    faults++;
  end
  tport_case_done(name, faults);
endtask

// A start frame with test_mode high after a failing run, and a status frame whose edge 0 comes on
// edge gap after the acting edge. The core runs on scan_clk, so every take is on the edge and the
// word is the one that the document gives for that edge: BUSY, and the BIST bits from before the
// start up to edge 5, the run's from edge 7, and on edge 6 the run's with the previous run's fail
// bits from release 1.4.
task automatic review3_test_mode_case(input int gap);
  string       name;
  logic [15:0] word;
  logic [15:0] start_word;
  logic [15:0] expected;
  int          faults = 0;

  name = $sformatf("status frame from edge %0d after a start frame in test mode after a failing run", gap);
  review3_failing_run(name, faults);
  tport_set_test_mode(1);
  @(negedge scan_clk);
  tport_frame_here(16'h0001, start_word);
  tport_before_edge(gap);
  tport_frame_here(16'h0000, word);
  if (gap <= 5)
    expected = review3_before_start();
  else if (gap == 6 && review3_change2)
    expected = {REVIEW3_AFTER_START[15:12], review3_run_fails};
  else
    expected = REVIEW3_AFTER_START;
  expected[15] = 1'b1;
  $display("NOTE %s: start frame word %h, word %h", name, start_word, word);
  if (word !== expected) begin
    report_error($sformatf("%s: word %h, expected %h", name, word, expected));
    faults++;
  end

  // A run takes 26 us on scan_clk, so it is finished on core_clk.
  tport_set_test_mode(0);
  tport_wait_bist();
  tport_case_done(name, faults);
endtask

// A start frame with test_mode low after a failing run, and a status frame whose edge 0 comes on
// edge gap after the acting edge, at the four scan phases of the other cases. The start sets
// BIST_BUSY within 5 ns of the acting edge, so the word shows BUSY with the BIST bits from before
// the start on edges 1 and 2 and the run's from edge 3, whatever the phase.
task automatic review3_port_start_case(input int gap);
  string       name;
  logic [15:0] word;
  logic [15:0] start_word;
  logic [15:0] expected;
  real         phases[4] = '{review3_clear_phases[0], review3_clear_phases[1], review3_edge_phases[0],
                             review3_edge_phases[1]};
  int          faults = 0;

  name = $sformatf("status frame from edge %0d after a start frame after a failing run", gap);
  foreach (phases[p]) begin
    review3_failing_run(name, faults);
    set_scan_phase(phases[p]);
    @(negedge scan_clk);
    tport_frame_here(16'h0001, start_word);
    tport_before_edge(gap);
    tport_frame_here(16'h0000, word);
    expected = gap <= 2 ? review3_before_start() : REVIEW3_AFTER_START;
    expected[15] = 1'b1;
    $display("NOTE %s: scan_clk moved %0d ps, word %h", name, int'(phases[p] * 1000.0), word);
    if (word !== expected) begin
      report_error($sformatf("%s: scan_clk moved %0d ps, word %h, expected %h", name, int'(phases[p] * 1000.0),
                             word, expected));
      faults++;
    end
    tport_wait_bist();
  end
  set_scan_phase(0.0);
  tport_case_done(name, faults);
endtask

task automatic test_tport_review3();
  logic [31:0] id;

  if (!sae_tb_take_pkg::model_present)
    report_error("the synchronizer model is not in the compile");
  read_register(ID, id);
  $display("NOTE part ID %h", id);
  review3_change2 = (id[7:4] == 4'h1 && id[3:0] != 4'h0) || id[7:4] > 4'h1;

  review3_start_words_case();
  review3_late_fails_case();
  review3_two_words_case(0);
  review3_two_words_case(1);
  review3_core_reset_case();
  review3_drain_refusal_case();
  for (int gap = 3; gap <= 9; gap++)
    review3_test_mode_case(gap);
  for (int gap = 1; gap <= 4; gap++)
    review3_port_start_case(gap);

  $display("FIGURE tport_review3_cases_missed %0d", tport_missed_cases);
  $display("NOTE %0d of %0d cases met the interface rules", tport_cases - tport_missed_cases, tport_cases);
  $display("NOTE simulated time %0t", $time);
endtask

`else

task automatic test_tport_review3();
  report_error("test=tport_review3 needs the synchronizer model (+define+SAE_SYNC_MODEL and its files)");
endtask

`endif
