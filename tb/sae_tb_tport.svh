// Test port reset inside a frame, for sae_tb

// rising scan_clk edges from tp_rst_n falling until tp_so must read 0, and from tp_rst_n rising
// until edge 0 of the next frame may come
localparam int TPORT_QUIET_EDGES = 4;
localparam int TPORT_READY_EDGES = 6;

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

task automatic tport_wait_bist();
  logic [31:0]     status;
  longint unsigned seen;
  read_status(status);
  if (status[BIST_BUSY] === 1'b1)
    wait_status(BIST_DONE, 1, 3000, seen);
  // two scan_clk edges for the port's synchronizers
  repeat (3) @(negedge scan_clk);
endtask

// A reset after edge cut of a frame that carries command, then at once a status frame and a
// start frame, which must be decoded as usual. start_rule: 0 the cut frame starts nothing, 1 it
// starts BIST, 2 either.
task automatic tport_reset_case(input int cut, input bit keep_select, input int reset_edges,
                                input logic [15:0] command, input int start_rule);
  logic [15:0] word;
  logic [31:0] status;
  int          so_faults;
  int          faults = 0;
  bit          started;
  string       name;
  string       select_name;

  if (keep_select)
    select_name = "tp_sel held";
  else
    select_name = "tp_sel dropped";
  name = $sformatf("reset after edge %0d, %s, %0d edges low", cut, select_name, reset_edges);
  tport_wait_bist();

  tport_frame(command, cut, keep_select, reset_edges, 0, word, so_faults);
  if (so_faults > 0) begin
    report_error($sformatf("%s: tp_so not 0 on %0d edges between the reset and the next frame", name,
                           so_faults));
    faults++;
  end

  // status frame with edge 0 on the sixth edge after tp_rst_n rose
  tport_frame(16'h0000, -1, 0, 0, 1, word, so_faults);
  if (so_faults > 0) begin
    report_error($sformatf("%s: tp_so not 0 on the edge before the next frame", name));
    faults++;
  end
  started = word[14];
  if ($isunknown(word) || word[15] !== 1'b0 || word[13] !== !word[14] || word[12] !== 1'b0 ||
      word[11:0] !== 12'h0) begin
    report_error($sformatf("%s: status word %h after the reset", name, word));
    faults++;
  end else if ((start_rule == 0 && started) || (start_rule == 1 && !started)) begin
    report_error($sformatf("%s: command %h %s BIST", name, command, started ? "started" : "did not start"));
    faults++;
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

  tport_cases++;
  if (faults > 0)
    tport_missed_cases++;
  $display("NOTE %s: %s", name, faults > 0 ? "failed" : "passed");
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
    tport_reset_case(0, keep, 4, 16'h0001, 0);
    tport_reset_case(1, keep, 4, 16'h0001, 0);
    tport_reset_case(2, keep, 4, 16'h0001, 0);
    tport_reset_case(7, keep, 4, 16'h0001, 0);
    tport_reset_case(14, keep, 4, 16'h0001, 0);

    // The port enters reset two or three edges after tp_rst_n falls, so a fall after edge 15 of a
    // whole frame can meet its acting edge 17.
    tport_reset_case(15, keep, 4, 16'h0001, keep ? 2 : 0);
  end

  // command complete, tp_rst_n falling with tp_sel
  tport_reset_case(16, 0, 4, 16'h0001, 1);

  // after the acting edge, with the start on its way to the core
  tport_reset_case(17, 0, 4, 16'h0001, 1);
  tport_reset_case(18, 0, 4, 16'h0001, 1);

  // status frames and a longer reset
  tport_reset_case(7, 0, 12, 16'h0000, 0);
  tport_reset_case(7, 1, 12, 16'h0000, 0);

  $display("FIGURE tport_reset_cases_missed %0d", tport_missed_cases);
  $display("NOTE %0d of %0d reset cases met the interface rules", tport_cases - tport_missed_cases,
           tport_cases);
endtask
