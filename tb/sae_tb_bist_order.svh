// BIST status order through the RTL's own status synchronizer, for sae_tb

localparam logic [14:0] ORDER_BIST_DONE = 15'h2000;

`ifdef SAE_BENCH_FORCE

// The first stage is reached by its path, which only the RTL has, so this part is compiled with
// SAE_BENCH_FORCE alone and never into a netlist's bench.
realtime order_done_fell = -1.0;
realtime order_scan_edge = -1.0;
realtime order_fall_after_edge = -1.0;
string   order_rtl_take;

// The forced value is a static variable, because a force takes its right side as a continuous
// assignment, which an automatic variable can't drive.
logic [14:0] order_forced_word;

always @(negedge dut.u_tport.u_status_sync.d[13]) begin
  order_done_fell = $realtime;
  order_fall_after_edge = $realtime - order_scan_edge;
end

always @(posedge scan_clk)
  order_scan_edge = $realtime;

// At a scan_clk edge that meets the fall of BIST_DONE at a start, a part can take BIST_DONE one
// edge late and the other bits on the edge. The first stage is forced to that word just after the
// edge, whichever take the simulator gave it, and released before the next edge, so the second
// stage takes the forced word there while the first stage takes its input as usual. Returns when a
// take was forced, with the edge's time.
task automatic order_force_late_done(output realtime edge_time);
  forever begin
    @(posedge scan_clk);
    edge_time = $realtime;
    #0.001;
    if (order_done_fell >= 0.0 && order_done_fell - edge_time < 0.0005 && edge_time - order_done_fell < 0.0005) begin
      order_forced_word = dut.u_tport.u_status_sync.d | ORDER_BIST_DONE;
      if (dut.u_tport.u_status_sync.meta[13] === 1'b1)
        order_rtl_take = "late";
      else
        order_rtl_take = "on the edge";
      $display("NOTE synchronizer u_tport.u_status_sync bit 13 fall at the edge of %0.3f ns taken %s, forced one edge late to %h",
               edge_time, order_rtl_take, order_forced_word);
      force dut.u_tport.u_status_sync.meta = order_forced_word;
      @(negedge scan_clk);
      release dut.u_tport.u_status_sync.meta;
      return;
    end
  end
endtask

`endif

// A BIST start from CTRL after a run that found a fault, moved over a scan_clk period in core_clk
// cycles at the two scan phases that put the scan_clk edges on core_clk edges (sync_on_core_phases
// of the synchronizer test). Where the start's BIST_DONE change meets a scan edge, the first stage
// takes BIST_DONE one edge late and the other bits on that edge, and a status frame then loads the
// word that this take decides. A word with BIST_DONE set must hold the fail bits of the run that
// set it. The case needs at least one start whose BIST_DONE change met a scan edge.
task automatic test_tport_bist_order();
  string           name = "BIST start from CTRL on a scan_clk edge after a failing run, BIST_DONE taken late by the RTL synchronizer";
  real             phases[2] = '{1.158, 2.408};
  logic [31:0]     fail_bits;
  logic [15:0]     word;
  longint unsigned seen;
  int              faults = 0;
  int              words = 0;

`ifdef SAE_BENCH_FORCE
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

  // restarts over a scan_clk period
  foreach (phases[p]) begin
    set_scan_phase(phases[p]);
    for (int offset = 0; offset < 8; offset++) begin
      realtime edge_time = -1.0;
      bit      framed = 0;

      word = 'x;
      fork
        begin
          order_force_late_done(edge_time);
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
      release dut.u_tport.u_status_sync.meta;

      if (edge_time >= 0.0) begin
        words++;
        $display("NOTE %s: scan_clk moved %0d ps, start %0d cycles on, word %h", name,
                 int'(phases[p] * 1000.0), offset, word);
      end else begin
        $display("NOTE %s: scan_clk moved %0d ps, start %0d cycles on, BIST_DONE fell at %0.3f ns, %0d ps after a scan_clk edge",
                 name, int'(phases[p] * 1000.0), offset, order_done_fell,
                 int'(order_fall_after_edge * 1000.0));
      end
      if (edge_time >= 0.0) begin
        if (!framed || $isunknown(word) || (word[13] === 1'b1 && word[11:0] !== fail_bits[11:0])) begin
          report_error($sformatf("%s: status word %h, BIST_DONE with fail bits %h where the run found %h", name,
                                 word, word[11:0], fail_bits[11:0]));
          faults++;
        end
      end
      tport_wait_bist();
    end
  end
  set_scan_phase(0.0);

  if (words == 0) begin
    report_error($sformatf("%s: no start had its BIST_DONE change meet a scan_clk edge", name));
    faults++;
  end
`else
  report_error("test=tport_bist_order forces the RTL synchronizer's first stage and needs SAE_BENCH_FORCE defined");
  faults++;
`endif

  tport_case_done(name, faults);
  $display("FIGURE tport_bist_order_cases_missed %0d", tport_missed_cases);
  $display("NOTE %0d of %0d BIST order cases met the interface rules", tport_cases - tport_missed_cases,
           tport_cases);
endtask
