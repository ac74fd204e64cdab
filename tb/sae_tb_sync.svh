// BIST status through the test port's synchronizer with forced takes, for sae_tb

`ifdef SAE_SYNC_MODEL

// The bench's scan_clk edges fall 92 ps after a core_clk edge, and these phases move them onto
// one, at two places a core_clk period apart.
real sync_on_core_phases[2] = '{1.158, 2.408};

localparam logic [14:0] SYNC_BIST_BUSY = 15'h4000;
localparam logic [14:0] SYNC_BIST_DONE = 15'h2000;
localparam logic [14:0] SYNC_BIST_FAIL = 15'h0FFF;

// A BIST start from CTRL after a run that found a fault, moved over a scan_clk period in core_clk
// cycles at two scan phases that put the scan_clk edges on core_clk edges. At each start the status
// synchronizer takes the bits of late_bits one edge late and those of on_time_bits on the edge, if
// their change meets a scan edge, and a status frame then loads the word on the second edge after
// it, the one word that the takes decide. A word with BIST_DONE set must hold the fail bits of the
// run that set it. The case needs a start whose BIST_DONE change met a scan edge.
task automatic sync_restart_case(input string name, input logic [14:0] late_bits,
                                 input logic [14:0] on_time_bits);
  logic [31:0]     fail_bits;
  logic [15:0]     word;
  longint unsigned seen;
  int              faults = 0;
  int              words = 0;
  bit              done_met = 0;

  // a run that finds the fault
  tport_wait_bist();
  write_expect(CTRL, 32'h2);
  wait_status(BIST_DONE, 0, 100, seen);
  wait_status(BIST_DONE, 1, 3000, seen);
  read_register(BIST_FAIL, fail_bits);
  if (fail_bits[11:0] == 12'h0) begin
    report_error($sformatf("%s: the first run found no fault (needs +data_fault or +tag_fault)", name));
    faults++;
  end
  tport_wait_bist();

  foreach (sync_on_core_phases[p]) begin
    set_scan_phase(sync_on_core_phases[p]);
    for (int offset = 0; offset < 8; offset++) begin
      int unsigned takes_before = sae_tb_take_pkg::forced_takes;
      bit          framed = 0;

      word = 'x;
      sae_tb_take_pkg::force_takes("u_tport.u_status_sync", 32'(late_bits), 32'(on_time_bits));
      fork
        begin
          wait (sae_tb_take_pkg::forced_takes != takes_before);
          @(posedge scan_clk);
          @(negedge scan_clk);
          tp_sel = 1;
          tp_si = 0;
          for (int k = 0; k <= 16; k++) begin
            @(negedge scan_clk);
            if (k <= 15)
              word[15 - k] = tp_so;
            if (k == 16)
              tp_sel = 0;
          end
          framed = 1;
        end
      join_none
      @(negedge scan_clk);
      repeat (offset) @(negedge core_clk);
      write_expect(CTRL, 32'h2);
      wait_status(BIST_DONE, 0, 100, seen);
      wait_status(BIST_DONE, 1, 3000, seen);
      disable fork;
      tp_sel = 0;

      if (sae_tb_take_pkg::forced_takes != takes_before) begin
        words++;
        if (sae_tb_take_pkg::forced_bits[13])
          done_met = 1;
        $display("NOTE %s: scan_clk moved %0d ps, start %0d cycles on, bits %h met a scan edge, word %h", name,
                 int'(sync_on_core_phases[p] * 1000.0), offset, sae_tb_take_pkg::forced_bits[14:0], word);
        if (!framed || $isunknown(word) || (word[13] === 1'b1 && word[11:0] !== fail_bits[11:0])) begin
          report_error($sformatf("%s: status word %h, BIST_DONE with fail bits %h where the run found %h", name,
                                 word, word[11:0], fail_bits[11:0]));
          faults++;
        end
      end
      sae_tb_take_pkg::release_takes();
      tport_wait_bist();
    end
  end
  set_scan_phase(0.0);

  if (!done_met) begin
    report_error($sformatf("%s: no start had its BIST_DONE change meet a scan_clk edge (%0d words)", name, words));
    faults++;
  end
  tport_case_done(name, faults);
endtask

task automatic test_tport_sync();
  string name = "BIST start from CTRL on a scan_clk edge after a failing run";

  if (!sae_tb_take_pkg::model_present)
    report_error("the synchronizer model is not in the compile");
  sync_restart_case({name, ", BIST_DONE taken late and BIST_FAIL on time"}, SYNC_BIST_DONE, SYNC_BIST_FAIL);
  sync_restart_case({name, ", every status bit taken on time"}, '0, SYNC_BIST_BUSY | SYNC_BIST_DONE | SYNC_BIST_FAIL);
  sync_restart_case({name, ", every status bit taken late"}, SYNC_BIST_BUSY | SYNC_BIST_DONE | SYNC_BIST_FAIL, '0);
  $display("FIGURE tport_sync_cases_missed %0d", tport_missed_cases);
  $display("NOTE %0d of %0d synchronizer cases met the interface rules", tport_cases - tport_missed_cases,
           tport_cases);
endtask

`else

// Forced takes need the bench's synchronizer models in place of the RTL's.
task automatic test_tport_sync();
  report_error("test=tport_sync needs the synchronizer model (+define+SAE_SYNC_MODEL and its files)");
endtask

`endif
