// Testbench of scan capture: final netlist against the synthesized netlist
`timescale 1ns/1ps
module capture_tb;

  // Test mode passes scan_clk to both trees, so core_clk and cfg_clk are
  // held low as the capture constraints take them.
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic scan_clk = 0;
  logic reference_clk = 0;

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
  logic         mem_upd_ready = 0;
  wire  [127:0] mem_upd_data;
  logic         mem_fill_valid = 0;
  wire          mem_fill_ready;
  logic [43:0]  mem_fill_addr = '0;
  logic [255:0] mem_fill_data = '0;
  logic         mem_fill_last = 0;
  wire          mem_evict_valid;
  logic         mem_evict_ready = 0;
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
  logic         test_mode = 1;
  logic         scan_en = 1;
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

  // The synthesized netlist has no chains, so its outputs are left open. Its
  // state is deposited, so its clock runs only for the capture edge.
  sae_reference reference (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .scan_clk        (reference_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .tp_rst_n        (tp_rst_n),
    .rx_tvalid       (rx_tvalid),
    .rx_tready       (),
    .rx_tdata        (rx_tdata),
    .rx_tkeep        (rx_tkeep),
    .rx_tlast        (rx_tlast),
    .rx_tuser        (rx_tuser),
    .mem_upd_valid   (),
    .mem_upd_ready   (mem_upd_ready),
    .mem_upd_data    (),
    .mem_fill_valid  (mem_fill_valid),
    .mem_fill_ready  (),
    .mem_fill_addr   (mem_fill_addr),
    .mem_fill_data   (mem_fill_data),
    .mem_fill_last   (mem_fill_last),
    .mem_evict_valid (),
    .mem_evict_ready (mem_evict_ready),
    .mem_evict_addr  (),
    .mem_evict_data  (),
    .mem_evict_last  (),
    .mem_evict_dirty (),
    .mem_clear       (),
    .csr_awvalid     (csr_awvalid),
    .csr_awready     (),
    .csr_awaddr      (csr_awaddr),
    .csr_wvalid      (csr_wvalid),
    .csr_wready      (),
    .csr_wdata       (csr_wdata),
    .csr_wstrb       (csr_wstrb),
    .csr_bvalid      (),
    .csr_bready      (csr_bready),
    .csr_bresp       (),
    .csr_arvalid     (csr_arvalid),
    .csr_arready     (),
    .csr_araddr      (csr_araddr),
    .csr_rvalid      (),
    .csr_rready      (csr_rready),
    .csr_rdata       (),
    .csr_rresp       (),
    .tp_sel          (tp_sel),
    .tp_si           (tp_si),
    .tp_so           (),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        ()
  );

  import capture_layout::*;

  capture_access access ();

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s", message);
  endtask

  logic [15:0] load_words[];
  logic        values[];
  logic [0:0]  unloaded[16][];

  // One run takes the patterns from +first to +last. The simulator's memory
  // grows with every edge (about 6 GB for 22 loads), so long pattern sets
  // are run in batches.
  int first_pattern;
  int last_pattern;

  initial begin
    string load_file;
    string values_file;

    if (!$value$plusargs("load=%s", load_file) || !$value$plusargs("values=%s", values_file) ||
        !$value$plusargs("first=%d", first_pattern) || !$value$plusargs("last=%d", last_pattern)) begin
      fail("no +load, +values, +first or +last given");
    end else if (first_pattern < 0 || last_pattern < first_pattern || last_pattern >= PATTERNS) begin
      fail($sformatf("patterns %0d to %0d asked, %0d built", first_pattern, last_pattern, PATTERNS));
    end else begin
      load_words = new[PATTERNS * SHIFT_CYCLES];
      values = new[PATTERNS * FLOPS];
      $readmemb(load_file, load_words);
      $readmemb(values_file, values);
      for (int c = 0; c < 16; c++)
        unloaded[c] = new[SHIFT_CYCLES];
      void'($urandom(1));
      $display("NOTE test_mode high, core_clk and cfg_clk held low, patterns %0d to %0d, %0d scan_clk edges each",
               first_pattern, last_pattern, SHIFT_CYCLES);

      // Each pass unloads the last pattern while it loads the next. The
      // test program changes scan_en only with scan_clk low for a whole period.
      for (int p = first_pattern; p <= last_pattern + 1; p++) begin
        scan_en = 1;
        #10;
        // scan_out is read 1 ns into the low phase, after the lockup
        // latches have opened.
        for (int k = 0; k < SHIFT_CYCLES; k++) begin
          #1;
          for (int c = 0; c < 16; c++)
            unloaded[c][k] = scan_out[c];
          scan_in = (p <= last_pattern) ? load_words[p * SHIFT_CYCLES + k] : '0;
          #4 scan_clk = 1;
          #5 scan_clk = 0;
        end
        if (p > first_pattern)
          for (int c = 0; c < 16; c++) begin
            $write("UNLOAD %0d %0d ", p - 1, c);
            for (int k = 0; k < SHIFT_CYCLES; k++)
              $write("%b", unloaded[c][k]);
            $write("\n");
          end
        if (p > last_pattern)
          break;

        // reference loaded by name, macros filled alike, inputs driven
        for (int i = 0; i < FLOPS; i++)
          access.deposit_values[i] = values[p * FLOPS + i];
        access.deposit();
        access.fill_macros();
        access.copy_macros();
        access.drive_inputs(p);
        scan_en = 0;
        #10;

        // enables as the gate latches hold them, then one capture edge
        access.read_enables();
        $write("ENABLES %0d ", p);
        for (int g = 0; g < GATES; g++)
          $write("%b", access.netlist_enables[g]);
        $write(" ");
        for (int g = 0; g < GATES; g++)
          $write("%b", access.reference_enables[g]);
        $write("\n");
        scan_clk = 1;
        reference_clk = 1;
        #5 scan_clk = 0;
        reference_clk = 0;
        #5;
        core_rst_n = 1;
        cfg_rst_n = 1;
        tp_rst_n = 1;
        access.read_reference();
        $write("REFERENCE %0d ", p);
        for (int i = 0; i < FLOPS; i++)
          $write("%b", access.reference_values[i]);
        $write("\n");
      end
    end
    $display("RESULT test=capture errors=%0d", errors);
    if (errors != 0)
      $error("capture_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #((PATTERNS + 1) * (SHIFT_CYCLES + 4) * 10.0 + 1000.0);
    fail("watchdog: capture sequence still running");
    $display("RESULT test=capture errors=%0d", errors);
    $error("capture_tb: watchdog");
    $finish;
  end

endmodule
