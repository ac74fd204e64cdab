// Testbench of the final netlist: scan shift, outputs after reset, BIST
`timescale 1ns/1ps
module netlist_tb;

  // clocks
  // cfg_clk rises with every other core_clk edge. scan_clk has an odd offset,
  // so its edges never meet the core edges.
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic scan_clk = 0;
  longint unsigned core_cycle = 0;

  initial begin
    #0.625;
    forever begin
      core_clk = 1;
      cfg_clk = ~cfg_clk;
      #0.625;
      core_clk = 0;
      #0.625;
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  initial begin
    #3.217;
    forever begin
      scan_clk = 1;
      #5.0;
      scan_clk = 0;
      #5.0;
    end
  end

  // ports, inputs at quiet values
  logic         core_rst_n = 1;
  logic         cfg_rst_n = 1;
  logic         tp_rst_n = 1;
  logic         rx_tvalid = 0;
  wire          rx_tready;
  logic [255:0] rx_tdata = '0;
  logic [31:0]  rx_tkeep = '0;
  logic         rx_tlast = 0;
  logic         rx_tuser = 0;
  wire          mem_upd_valid;
  logic         mem_upd_ready = 1;
  wire  [127:0] mem_upd_data;
  logic         mem_fill_valid = 0;
  wire          mem_fill_ready;
  logic [43:0]  mem_fill_addr = '0;
  logic [255:0] mem_fill_data = '0;
  logic         mem_fill_last = 0;
  wire          mem_evict_valid;
  logic         mem_evict_ready = 1;
  wire  [43:0]  mem_evict_addr;
  wire  [255:0] mem_evict_data;
  wire          mem_evict_last;
  wire          mem_evict_dirty;
  wire          mem_clear;
  logic         csr_awvalid = 0;
  wire          csr_awready;
  logic [11:0]  csr_awaddr = '0;
  logic         csr_wvalid = 0;
  wire          csr_wready;
  logic [31:0]  csr_wdata = '0;
  logic [3:0]   csr_wstrb = '0;
  wire          csr_bvalid;
  logic         csr_bready = 0;
  wire  [1:0]   csr_bresp;
  logic         csr_arvalid = 0;
  wire          csr_arready;
  logic [11:0]  csr_araddr = '0;
  wire          csr_rvalid;
  logic         csr_rready = 0;
  wire  [31:0]  csr_rdata;
  wire  [1:0]   csr_rresp;
  logic         tp_sel = 0;
  logic         tp_si = 0;
  wire          tp_so;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  sae dut (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .tp_rst_n        (tp_rst_n),
    .rx_tvalid       (rx_tvalid),
    .rx_tready       (rx_tready),
    .rx_tdata        (rx_tdata),
    .rx_tkeep        (rx_tkeep),
    .rx_tlast        (rx_tlast),
    .rx_tuser        (rx_tuser),
    .mem_upd_valid   (mem_upd_valid),
    .mem_upd_ready   (mem_upd_ready),
    .mem_upd_data    (mem_upd_data),
    .mem_fill_valid  (mem_fill_valid),
    .mem_fill_ready  (mem_fill_ready),
    .mem_fill_addr   (mem_fill_addr),
    .mem_fill_data   (mem_fill_data),
    .mem_fill_last   (mem_fill_last),
    .mem_evict_valid (mem_evict_valid),
    .mem_evict_ready (mem_evict_ready),
    .mem_evict_addr  (mem_evict_addr),
    .mem_evict_data  (mem_evict_data),
    .mem_evict_last  (mem_evict_last),
    .mem_evict_dirty (mem_evict_dirty),
    .mem_clear       (mem_clear),
    .csr_awvalid     (csr_awvalid),
    .csr_awready     (csr_awready),
    .csr_awaddr      (csr_awaddr),
    .csr_wvalid      (csr_wvalid),
    .csr_wready      (csr_wready),
    .csr_wdata       (csr_wdata),
    .csr_wstrb       (csr_wstrb),
    .csr_bvalid      (csr_bvalid),
    .csr_bready      (csr_bready),
    .csr_bresp       (csr_bresp),
    .csr_arvalid     (csr_arvalid),
    .csr_arready     (csr_arready),
    .csr_araddr      (csr_araddr),
    .csr_rvalid      (csr_rvalid),
    .csr_rready      (csr_rready),
    .csr_rdata       (csr_rdata),
    .csr_rresp       (csr_rresp),
    .tp_sel          (tp_sel),
    .tp_si           (tp_si),
    .tp_so           (tp_so),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s", message);
  endtask

  // Control outputs must never be unknown once their domain is out of
  // reset. Data buses are qualified by a valid, and scan_out shows the last
  // flop of each chain, which only shift mode defines.
  //   control: rx_tready, mem_upd_valid, mem_fill_ready, mem_evict_valid,
  //            mem_evict_last, mem_evict_dirty, mem_clear, csr_awready,
  //            csr_wready, csr_bvalid, csr_bresp, csr_arready, csr_rvalid,
  //            csr_rresp, tp_so
  //   data:    mem_upd_data, mem_evict_addr, mem_evict_data, csr_rdata,
  //            scan_out
  localparam int CONTROL_COUNT = 15;
  localparam string CONTROL_NAMES[CONTROL_COUNT] = '{
    "rx_tready", "mem_upd_valid", "mem_fill_ready", "mem_evict_valid", "mem_evict_last",
    "mem_evict_dirty", "mem_clear", "csr_awready", "csr_wready", "csr_bvalid", "csr_bresp",
    "csr_arready", "csr_rvalid", "csr_rresp", "tp_so"};

  function automatic bit control_unknown(input int index);
    case (index)
      0:  return $isunknown(rx_tready);
      1:  return $isunknown(mem_upd_valid);
      2:  return $isunknown(mem_fill_ready);
      3:  return $isunknown(mem_evict_valid);
      4:  return $isunknown(mem_evict_last);
      5:  return $isunknown(mem_evict_dirty);
      6:  return $isunknown(mem_clear);
      7:  return $isunknown(csr_awready);
      8:  return $isunknown(csr_wready);
      9:  return $isunknown(csr_bvalid);
      10: return $isunknown(csr_bresp);
      11: return $isunknown(csr_arready);
      12: return $isunknown(csr_rvalid);
      13: return $isunknown(csr_rresp);
      14: return $isunknown(tp_so);
      default: return 1;
    endcase
  endfunction

  // resets

  // Each reset is held for exactly the interface's minimum length, counted
  // in rising edges of its own clock. +omit_reset=NAME leaves one port high
  // to show that the check catches a reset that never came.
  string omitted = "";

  task automatic apply_resets();
    void'($value$plusargs("omit_reset=%s", omitted));
    core_rst_n = (omitted == "core");
    cfg_rst_n = (omitted == "cfg");
    tp_rst_n = (omitted == "tp");
    fork
      begin
        repeat (16) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1;
      end
      begin
        repeat (8) @(posedge cfg_clk);
        @(negedge core_clk);
        cfg_rst_n = 1;
      end
      begin
        repeat (4) @(posedge scan_clk);
        @(negedge scan_clk);
        tp_rst_n = 1;
      end
    join
    if (omitted != "")
      $display("NOTE %s reset not applied", omitted);
    $display("NOTE resets released at %0t, core cycle %0d", $time, core_cycle);
  endtask

  // AXI4-Lite, one access at a time, driven between the edges

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    bit address_taken;
    bit data_taken;
    @(negedge cfg_clk);
    csr_awvalid = 1;
    csr_awaddr = address;
    csr_wvalid = 1;
    csr_wdata = data;
    csr_wstrb = 4'hF;
    csr_bready = 1;
    // Both readies are read at the edge, before the registers behind them move.
    do begin
      @(posedge cfg_clk);
      address_taken = csr_awvalid && csr_awready === 1'b1;
      data_taken = csr_wvalid && csr_wready === 1'b1;
      #0.1;
      if (address_taken)
        csr_awvalid = 0;
      if (data_taken)
        csr_wvalid = 0;
    end while (csr_awvalid || csr_wvalid);
    while (csr_bvalid !== 1'b1 && waited < 2000) begin
      @(posedge cfg_clk);
      waited++;
    end
    response = (csr_bvalid === 1'b1) ? csr_bresp : 2'bxx;
    @(negedge cfg_clk);
    csr_bready = 0;
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    @(negedge cfg_clk);
    csr_arvalid = 1;
    csr_araddr = address;
    csr_rready = 1;
    do @(posedge cfg_clk); while (csr_arready !== 1'b1);
    #0.1 csr_arvalid = 0;
    while (csr_rvalid !== 1'b1 && waited < 2000) begin
      @(posedge cfg_clk);
      waited++;
    end
    data = csr_rdata;
    response = (csr_rvalid === 1'b1) ? csr_rresp : 2'bxx;
    @(negedge cfg_clk);
    csr_rready = 0;
  endtask

  // test port frame: 17 edges with tp_sel high, then one with it low

  task automatic tp_frame(input logic [15:0] command, output logic [15:0] status);
    for (int n = 0; n < 17; n++) begin
      @(negedge scan_clk);
      tp_sel = 1;
      tp_si = (n >= 1) ? command[16 - n] : 1'b0;
      @(posedge scan_clk);
      #1;
      if (n <= 15)
        status[15 - n] = tp_so;
    end
    @(negedge scan_clk);
    tp_sel = 0;
    tp_si = 0;
    @(posedge scan_clk);
    #1;
  endtask

  // scan shift

  // Chain c takes a repeating 0011 pattern with one bit inverted at
  // position 16 + 8c. The inverted bit marks the chain's delay, and its
  // position differs between chains, so chains that are crossed show up
  // as wrong lengths.
  function automatic bit pattern(input int chain, input int edge_index);
    return ((edge_index % 4) >= 2) ^ (edge_index == 16 + 8 * chain);
  endfunction

  task automatic scan_shift();
    int         cycles;
    logic [0:0] observed[16][];

    if (!$value$plusargs("shift_cycles=%d", cycles)) begin
      fail("no +shift_cycles given");
      return;
    end
    for (int c = 0; c < 16; c++)
      observed[c] = new[cycles];

    // Edges before the pattern shift in unknown bits, so that a chain shows
    // nothing known until the pattern's first bit has passed through it.
    test_mode = 1;
    scan_en = 1;
    scan_in = 'x;
    $display("NOTE test_mode and scan_en high, %0d scan_clk edges, core_clk and cfg_clk running", cycles);

    // Sample k is read after edge k and bit k goes in at edge k + 1, so a
    // chain of L flops shows bit 0 at sample L.
    for (int k = 0; k < cycles; k++) begin
      @(negedge scan_clk);
      for (int c = 0; c < 16; c++) begin
        observed[c][k] = scan_out[c];
        scan_in[c] = pattern(c, k);
      end
    end

    for (int c = 0; c < 16; c++) begin
      int first_known = -1;
      int marker = -1;
      int length;
      int parity;
      int mismatches = 0;
      int unknown_after = 0;

      for (int k = 0; k < cycles; k++)
        if (!$isunknown(observed[c][k]) && first_known < 0)
          first_known = k;
      if (first_known < 0) begin
        fail($sformatf("chain %0d: scan_out[%0d] stayed unknown for %0d edges", c, c, cycles));
        $display("CHAIN %0d length none parity none", c);
        continue;
      end

      // Away from the marker every bit is the inverse of the bit two edges
      // earlier, whatever the chain's parity.
      for (int k = first_known + 2; k < cycles && marker < 0; k++)
        if (!$isunknown(observed[c][k]) && !$isunknown(observed[c][k - 2]) &&
            observed[c][k] === observed[c][k - 2])
          marker = k;
      if (marker < 0) begin
        fail($sformatf("chain %0d: marker never seen at scan_out[%0d]", c, c));
        $display("CHAIN %0d length none parity none", c);
        continue;
      end
      length = marker - (16 + 8 * c);
      if (length < 0) begin
        fail($sformatf("chain %0d: marker seen after %0d edges, before it was shifted in", c, marker));
        $display("CHAIN %0d length none parity none", c);
        continue;
      end
      parity = observed[c][length] ^ pattern(c, 0);

      for (int k = length; k < cycles; k++) begin
        if ($isunknown(observed[c][k]))
          unknown_after++;
        else if (observed[c][k] !== (pattern(c, k - length) ^ parity[0]))
          mismatches++;
      end
      if (first_known != length)
        fail($sformatf("chain %0d: first known output after %0d edges, but the marker gives a length of %0d",
                       c, first_known, length));
      if (unknown_after != 0 || mismatches != 0)
        fail($sformatf("chain %0d: %0d unknown and %0d wrong bits after the chain filled",
                       c, unknown_after, mismatches));
      $display("CHAIN %0d length %0d parity %0d compared %0d", c, length, parity, cycles - length);
    end
  endtask

  // outputs after reset

  task automatic reset_outputs();
    int              run_cycles = 500;
    bit              reported[CONTROL_COUNT];
    longint unsigned ready_cycle = 0;
    longint unsigned clear_cycle = 0;
    longint unsigned start;

    test_mode = 0;
    scan_en = 0;
    $display("NOTE data outputs, not checked: mem_upd_data, mem_evict_addr, mem_evict_data, csr_rdata, scan_out");
    apply_resets();
    start = core_cycle;

    // Core and register outputs are read before every core_clk edge, tp_so
    // before every scan_clk edge.
    fork
      repeat (run_cycles) begin
        @(negedge core_clk);
        #0.6;
        for (int i = 0; i < CONTROL_COUNT - 1; i++)
          if (control_unknown(i) && !reported[i]) begin
            reported[i] = 1;
            fail($sformatf("%s unknown %0d core cycles after the resets were released",
                           CONTROL_NAMES[i], core_cycle - start));
          end
        if (rx_tready === 1'b1 && ready_cycle == 0)
          ready_cycle = core_cycle;
        if (mem_clear === 1'b0 && clear_cycle == 0)
          clear_cycle = core_cycle;
      end
      repeat (run_cycles * 125 / 1000) begin
        @(negedge scan_clk);
        #4.9;
        if (control_unknown(CONTROL_COUNT - 1) && !reported[CONTROL_COUNT - 1]) begin
          reported[CONTROL_COUNT - 1] = 1;
          fail($sformatf("tp_so unknown %0d core cycles after the resets were released", core_cycle - start));
        end
      end
    join

    for (int i = 0; i < CONTROL_COUNT; i++)
      if (!reported[i])
        $display("PASS %s known for %0d core cycles after reset", CONTROL_NAMES[i], run_cycles);
    if (clear_cycle == 0)
      fail("mem_clear never fell after reset");
    else
      $display("NOTE mem_clear low %0d core cycles after the resets were released", clear_cycle - start);
    if (ready_cycle == 0)
      fail("rx_tready never rose after reset");
    else
      $display("NOTE rx_tready high %0d core cycles after the resets were released", ready_cycle - start);
  endtask

  // BIST

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] BIST_FAIL = 12'h00C;

`ifdef BIST_STUCK_CELL
  // Stuck-at-1 cell: row 77, bit 40 of bank 2's second data macro.
  always @(negedge core_clk)
    dut.\u_data_b2_m1.u_macro .memory[77][40] = 1'b1;
`endif

  task automatic bist_result(input string run);
    logic [31:0] status;
    logic [31:0] fail_bits;
    logic [1:0]  status_response;
    logic [1:0]  fail_response;

    csr_read(STATUS, status, status_response);
    csr_read(BIST_FAIL, fail_bits, fail_response);
    if (status_response !== 2'b00 || fail_response !== 2'b00)
      fail($sformatf("%s: responses %b and %b to the STATUS and BIST_FAIL reads", run, status_response,
                     fail_response));
    else if (status[4] !== 1'b1 || status[5] !== 1'b0 || status[3] !== 1'b0)
      fail($sformatf("%s: STATUS %h", run, status));
    else if (fail_bits !== 32'h0)
      fail($sformatf("%s: BIST_FAIL %03h", run, fail_bits[11:0]));
    else
      $display("PASS %s: STATUS %h, BIST_FAIL %03h", run, status, fail_bits[11:0]);
  endtask

  task automatic bist_run();
    logic [15:0]     word;
    logic [1:0]      response;
    logic [31:0]     status;
    longint unsigned start;
    int              frames;
    bit              busy_seen = 0;

    test_mode = 0;
    scan_en = 0;
    apply_resets();

    // The test port leaves reset up to three scan_clk edges after its port
    // rises, and answers busy until the core has left reset and walked its tags.
    repeat (3) @(posedge scan_clk);
    frames = 0;
    do begin
      tp_frame(16'h0000, word);
      frames++;
    end while (word[15] !== 1'b0 && frames < 40);
    if (word[15] !== 1'b0) begin
      fail($sformatf("test port still busy after %0d frames (status %h)", frames, word));
      return;
    end
    $display("NOTE test port ready after %0d frames, status %h", frames, word);

    // start from the test port, then poll its status word
    start = core_cycle;
    tp_frame(16'h0001, word);
    frames = 0;
    do begin
      tp_frame(16'h0000, word);
      frames++;
      if (word[14] === 1'b1)
        busy_seen = 1;
    end while ((word[15] !== 1'b0 || word[14] !== 1'b0 || word[13] !== 1'b1) && frames < 60);
    if (!busy_seen)
      fail("BIST_BUSY never seen on the test port");
    $display("NOTE test port status %h, %0d frames and %0d core cycles after the start",
             word, frames, core_cycle - start);
    if (word[15] !== 1'b0 || word[14] !== 1'b0 || word[13] !== 1'b1 || word[12] !== 1'b0)
      fail($sformatf("BIST from the test port did not finish: status %h", word));
    else if (word[11:0] !== 12'h0)
      fail($sformatf("BIST from the test port: status word %h, BIST_FAIL %03h", word, word[11:0]));
    else
      $display("PASS BIST from the test port: status word %h, BIST_FAIL %03h", word, word[11:0]);
    bist_result("BIST from the test port, registers read after it");

    // start from CTRL
    start = core_cycle;
    csr_write(CTRL, 32'h2, response);
    csr_read(STATUS, status, response);
    if (status[3] !== 1'b1)
      fail($sformatf("BIST_BUSY not set after BIST_START (STATUS %h)", status));
    frames = 0;
    do begin
      csr_read(STATUS, status, response);
      frames++;
    end while ((response !== 2'b00 || status[4] !== 1'b1) && frames < 3000);
    $display("NOTE BIST_DONE read %0d core cycles after the CTRL write", core_cycle - start);
    bist_result("BIST from CTRL");
  endtask

  // verdict

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    case (test_name)
      "scan_shift": scan_shift();
      "reset": reset_outputs();
      "bist": bist_run();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    $display("RESULT test=%s errors=%0d", test_name, errors);
    if (errors != 0)
      $error("netlist_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    fail($sformatf("watchdog: test %s still running after 200 us", test_name));
    $display("RESULT test=%s errors=%0d", test_name, errors);
    $error("netlist_tb: watchdog");
    $finish;
  end

endmodule
