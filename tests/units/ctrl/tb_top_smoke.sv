// Top-level wiring check of the control and test paths
`timescale 1ps/1ps

module tb_top_smoke;

  reg core_clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg scan_clk = 1'b0;
  integer tick = 0;

  always begin
    #625;
    tick = tick + 1;
    core_clk = tick[0];
    cfg_clk = tick[0] ^ tick[1];
  end

  always #5000 scan_clk = ~scan_clk;

  reg core_rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;
  reg tp_rst_n = 1'b0;

  reg          rx_tvalid = 1'b0;
  wire         rx_tready;
  reg  [255:0] rx_tdata = 256'd0;
  reg  [31:0]  rx_tkeep = 32'd0;
  reg          rx_tlast = 1'b0;
  reg          rx_tuser = 1'b0;
  wire         mem_upd_valid;
  wire [127:0] mem_upd_data;
  wire         mem_fill_ready;
  wire         mem_evict_valid;
  wire [43:0]  mem_evict_addr;
  wire [255:0] mem_evict_data;
  wire         mem_evict_last;
  wire         mem_evict_dirty;
  wire         mem_clear;

  reg         awvalid = 1'b0;
  wire        awready;
  reg  [11:0] awaddr = 12'd0;
  reg         wvalid = 1'b0;
  wire        wready;
  reg  [31:0] wdata = 32'd0;
  reg  [3:0]  wstrb = 4'hF;
  wire        bvalid;
  reg         bready = 1'b0;
  wire [1:0]  bresp;
  reg         arvalid = 1'b0;
  wire        arready;
  reg  [11:0] araddr = 12'd0;
  wire        rvalid;
  reg         rready = 1'b0;
  wire [31:0] rdata;
  wire [1:0]  rresp;

  reg         tp_sel = 1'b0;
  reg         tp_si = 1'b0;
  wire        tp_so;
  wire [15:0] scan_out;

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
    .mem_upd_ready   (1'b1),
    .mem_upd_data    (mem_upd_data),
    .mem_fill_valid  (1'b0),
    .mem_fill_ready  (mem_fill_ready),
    .mem_fill_addr   (44'd0),
    .mem_fill_data   (256'd0),
    .mem_fill_last   (1'b0),
    .mem_evict_valid (mem_evict_valid),
    .mem_evict_ready (1'b1),
    .mem_evict_addr  (mem_evict_addr),
    .mem_evict_data  (mem_evict_data),
    .mem_evict_last  (mem_evict_last),
    .mem_evict_dirty (mem_evict_dirty),
    .mem_clear       (mem_clear),
    .csr_awvalid     (awvalid),
    .csr_awready     (awready),
    .csr_awaddr      (awaddr),
    .csr_wvalid      (wvalid),
    .csr_wready      (wready),
    .csr_wdata       (wdata),
    .csr_wstrb       (wstrb),
    .csr_bvalid      (bvalid),
    .csr_bready      (bready),
    .csr_bresp       (bresp),
    .csr_arvalid     (arvalid),
    .csr_arready     (arready),
    .csr_araddr      (araddr),
    .csr_rvalid      (rvalid),
    .csr_rready      (rready),
    .csr_rdata       (rdata),
    .csr_rresp       (rresp),
    .tp_sel          (tp_sel),
    .tp_si           (tp_si),
    .tp_so           (tp_so),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  integer errors = 0;
  integer checks = 0;

  task automatic check(input bit condition, input string what);
    checks = checks + 1;
    if (!condition) begin
      errors = errors + 1;
      $error("CHECK FAILED: %s", what);
    end
  endtask

  task automatic axi_read(input [11:0] address, output [31:0] data, output [1:0] response);
    reg fire;
    fire = 1'b0;
    while (!fire) begin
      @(negedge cfg_clk);
      arvalid = 1'b1;
      araddr = address;
      fire = arready;
    end
    @(posedge cfg_clk);
    #1;
    arvalid = 1'b0;
    rready = 1'b1;
    @(negedge cfg_clk);
    while (!rvalid) @(negedge cfg_clk);
    data = rdata;
    response = rresp;
    @(posedge cfg_clk);
    #1;
    rready = 1'b0;
  endtask

  task automatic axi_write(input [11:0] address, input [31:0] data, output [1:0] response);
    reg fire;
    fire = 1'b0;
    while (!fire) begin
      @(negedge cfg_clk);
      awvalid = 1'b1;
      awaddr = address;
      wvalid = 1'b1;
      wdata = data;
      fire = awready && wready;
    end
    @(posedge cfg_clk);
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    @(negedge cfg_clk);
    while (!bvalid) @(negedge cfg_clk);
    response = bresp;
    @(posedge cfg_clk);
    #1;
    bready = 1'b0;
  endtask

  task automatic frame(input [15:0] command, output [15:0] status);
    integer n;
    status = 16'd0;
    for (n = 0; n < 17; n = n + 1) begin
      @(negedge scan_clk);
      tp_sel = 1'b1;
      tp_si = (n >= 1) ? command[16 - n] : 1'b0;
      @(posedge scan_clk);
      #100;
      if (n <= 15) status[15 - n] = tp_so;
    end
    @(negedge scan_clk);
    tp_sel = 1'b0;
    tp_si = 1'b0;
    @(posedge scan_clk);
    #100;
  endtask

  // one packet of distinct indices, a beat a cycle when the port allows
  integer last_beat_time = 0;
  integer next_index = 0;

  task automatic send_packet(input [3:0] descriptor, input integer beats);
    integer beat;
    integer pair;
    @(negedge core_clk);
    rx_tvalid = 1'b1;
    rx_tuser = 1'b1;
    rx_tlast = 1'b0;
    rx_tkeep = 32'hFFFFFFFF;
    rx_tdata = {252'd0, descriptor};
    for (beat = 0; beat <= beats; beat = beat + 1) begin
      @(posedge core_clk);
      while (!rx_tready) @(posedge core_clk);
      @(negedge core_clk);
      rx_tuser = 1'b0;
      rx_tlast = (beat + 1 == beats);
      for (pair = 0; pair < 4; pair = pair + 1) begin
        rx_tdata[64 * pair +: 32] = 16 * next_index;
        rx_tdata[64 * pair + 32 +: 32] = 32'h3F800000;
        next_index = next_index + 1;
      end
      if (beat == beats) begin
        rx_tvalid = 1'b0;
        rx_tlast = 1'b0;
        last_beat_time = $time;
      end
    end
  endtask

  integer records = 0;
  always @(posedge core_clk) begin
    if (mem_upd_valid === 1'b1) records <= records + 1;
  end

  // descriptor loads seen at the front
  integer loads = 0;
  always @(posedge core_clk) begin
    if (dut.desc_load_valid === 1'b1) loads <= loads + 1;
  end

  reg [31:0] data;
  reg [1:0]  response;
  reg [15:0] status;
  integer    waited;

  initial begin
    repeat (40) @(posedge core_clk);
    #1;
    check(rx_tready === 1'b0 && mem_clear === 1'b1, "ingress closed and mem_clear high in reset");
    check(tp_so === 1'b0 && scan_out === 16'd0, "test outputs low in reset");
    check(!$isunknown({rx_tready, mem_upd_valid, mem_fill_ready, mem_evict_valid, mem_clear,
                       awready, wready, bvalid, arready, rvalid, tp_so}), "no unknown control output in reset");
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    tp_rst_n = 1'b1;

    // tag walk, then the reload, then the ingress opens
    waited = 0;
    while (rx_tready !== 1'b1 && waited < 2000) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    $display("FIGURE rx_tready_after_reset_cycles %0d", waited);
    check(rx_tready === 1'b1, "ingress opens after the reset");
    check(loads == 16, $sformatf("16 descriptor loads before the ingress opens (%0d)", loads));
    check(mem_clear === 1'b0, "mem_clear low after the walk");

    axi_read(12'h000, data, response);
    check(data === 32'h5AE00120 && response === 2'b00, $sformatf("ID %h %b", data, response));
    axi_read(12'h008, data, response);
    check(response === 2'b00 && data[0] === 1'b1, $sformatf("STATUS idle %h", data));

    // BIST from the registers
    axi_write(12'h004, 32'h2, response);
    check(response === 2'b00, "BIST_START accepted");
    waited = 0;
    data = 32'd0;
    while (data[4] !== 1'b1 && waited < 2000) begin
      axi_read(12'h008, data, response);
      waited = waited + 1;
    end
    check(data[4] === 1'b1 && data[5] === 1'b0, $sformatf("BIST_DONE without refusal (%h)", data));
    axi_read(12'h00C, data, response);
    check(data === 32'd0, $sformatf("BIST_FAIL %h", data));

    // BIST from the test port
    frame(16'h0000, status);
    check(status[13] === 1'b1 && status[15] === 1'b0, $sformatf("test port status after BIST %h", status));
    frame(16'h0001, status);
    waited = 0;
    status = 16'h8000;
    while ((status[15] || status[14] || !status[13]) && waited < 100) begin
      frame(16'h0000, status);
      waited = waited + 1;
    end
    check(status === 16'h2000, $sformatf("test port run done without fail (%h)", status));

    // a descriptor load waits for the open packet to end
    axi_write(12'h100 + 16 * 2, 32'h00001000, response);
    axi_write(12'h108 + 16 * 2, 32'h00010000, response);
    axi_write(12'h10C + 16 * 2, 32'h1, response);
    check(response === 2'b00, "descriptor 2 enabled");
    fork
      send_packet(4'd2, 24);
      begin
        repeat (4) @(posedge core_clk);
        axi_write(12'h10C + 16 * 5, 32'h1, response);
        check(response === 2'b00, "CFG write during a packet");
        check(last_beat_time != 0 && last_beat_time < $time, "CFG write answered after the packet's last beat");
      end
    join
    waited = 0;
    while (records < 24 * 4 && waited < 3000) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    check(records == 24 * 4, $sformatf("every pair left as a record (%0d)", records));

    // register reset in mid-packet: the packet waits, ends, then the reload
    last_beat_time = 0;
    fork
      send_packet(4'd2, 40);
      begin
        repeat (10) @(posedge core_clk);
        @(posedge cfg_clk);
        cfg_rst_n = 1'b0;
        repeat (8) @(posedge cfg_clk);
        #1;
        check(rx_tready === 1'b0, "ingress closed in a register reset");
        cfg_rst_n = 1'b1;
      end
    join
    waited = 0;
    while ((rx_tready !== 1'b1 || loads < 49) && waited < 3000) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    check(loads == 16 + 1 + 1 + 16, $sformatf("loads after the register reset (%0d)", loads));
    waited = 0;
    while (records < 64 * 4 && waited < 3000) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    check(records == 64 * 4, $sformatf("pairs of a packet cut by a register reset all applied (%0d)", records));
    axi_read(12'h10C + 16 * 2, data, response);
    check(data === 32'd0, "descriptor cleared by the register reset");

    // core reset alone: SLVERR, then reload
    @(posedge core_clk);
    core_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    axi_read(12'h010, data, response);
    check(response === 2'b10, "counter read SLVERR in core reset");
    frame(16'h0000, status);
    check(status[15] === 1'b1, "test port busy in core reset");
    core_rst_n = 1'b1;
    waited = 0;
    while (rx_tready !== 1'b1 && waited < 2000) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    check(loads == 50, $sformatf("reload after a core reset (%0d)", loads));

    $display("RESULT tb_top_smoke checks=%0d errors=%0d", checks, errors);
    if (errors != 0) begin
      $error("tb_top_smoke FAILED");
    end
    $finish;
  end

  initial begin
    #20000000;
    $error("tb_top_smoke timeout");
    $finish;
  end

endmodule
