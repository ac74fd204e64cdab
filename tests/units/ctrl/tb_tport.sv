// Unit bench of the test port, with a model of the core side of the handshake
`timescale 1ps/1ps

module tb_tport;

  reg scan_clk = 1'b0;
  reg core_clk = 1'b0;
  always #5000 scan_clk = ~scan_clk;

  // core_clk at 800 MHz; set_core_phase stretches one low phase to move its edges against scan_clk
  integer core_stretch = 0;
  integer core_phase = 625;

  initial begin
    integer stretch;
    forever begin
      stretch = core_stretch;
      core_stretch = 0;
      #(625 + stretch);
      core_clk = 1'b1;
      #625;
      core_clk = 1'b0;
    end
  end

  reg         rst_n = 1'b0;
  reg         tp_sel = 1'b0;
  reg         tp_si = 1'b0;
  wire        tp_so;
  reg         core_down = 1'b0;
  reg         bist_busy = 1'b0;
  reg         bist_done = 1'b0;
  reg         bist_refused = 1'b0;
  reg  [11:0] bist_fail = 12'd0;
  wire        start_request;
  reg         start_ack = 1'b0;

  sae_tport dut (
    .clk           (scan_clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .tp_sel        (tp_sel),
    .tp_si         (tp_si),
    .tp_so         (tp_so),
    .core_down     (core_down),
    .start_ack     (start_ack),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_refused  (bist_refused),
    .bist_fail     (bist_fail),
    .start_request (start_request)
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

  // Core side as in the block: two-flop synchronizer, a cycle to take the start, and a four-phase
  // acknowledge. With late_take the synchronizer takes each change of the request one edge late.
  reg [2:0] request_sync = 3'b000;
  reg       taken = 1'b0;
  reg       late_take = 1'b0;
  integer   starts = 0;
  wire      request_core = late_take ? request_sync[2] : request_sync[1];

  always @(posedge core_clk) begin
    request_sync <= {request_sync[1:0], start_request};
    taken <= request_core && !start_ack && !taken;
    if (taken) begin
      starts <= starts + 1;
      start_ack <= 1'b1;
    end else if (!request_core) begin
      start_ack <= 1'b0;
    end
  end

  // one frame: edges 0 to EDGES-1 with tp_sel high, then one edge low
  task automatic frame(input [15:0] command, input integer edges, output [15:0] status);
    integer n;
    status = 16'd0;
    for (n = 0; n < edges; n = n + 1) begin
      @(negedge scan_clk);
      tp_sel = 1'b1;
      tp_si = (n >= 1 && n <= 16) ? command[16 - n] : (n > 16);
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

  task automatic scan_cycles(input integer count);
    repeat (count) @(posedge scan_clk);
    #100;
  endtask

  // latest acknowledge after the request, over the BUSY sweep
  reg     measure_ack = 1'b0;
  integer request_time = 0;
  integer latest_ack = 0;

  always @(posedge start_request)
    request_time = $time;

  always @(posedge start_ack)
    if (measure_ack && $time - request_time > latest_ack)
      latest_ack = $time - request_time;

  // first core_clk edge this many ps after a rising scan_clk edge, between 1 and 1250
  task automatic set_core_phase(input integer phase);
    core_stretch = (phase - core_phase + 2500) % 1250;
    core_phase = phase;
    while (core_stretch != 0)
      @(core_clk);
    scan_cycles(1);
  endtask

  // A start frame, then a status frame whose edge 0 comes on edge gap after the acting edge. With
  // core_clk at 800 MHz and scan_clk at 10 ns the word reads BUSY for gap 1 to 5 and not from 6.
  task automatic busy_after_start(input integer gap);
    reg [15:0] word;
    integer    start_count;
    start_count = starts;
    frame(16'h0001, 17, word);
    scan_cycles(gap - 1);
    frame(16'h0000, 17, word);
    check(word[15] === (gap <= 5),
          $sformatf("BUSY %b in a word loaded %0d edges after the acting edge, core_clk %0d ps after, late take %b",
                    word[15], gap, core_phase, late_take));
    scan_cycles(8);
    check(starts == start_count + 1, "one start reaches the core");
  endtask

  reg [15:0] status;
  integer    start_count;

  initial begin
    scan_cycles(4);
    check(tp_so === 1'b0, "tp_so low in reset");
    rst_n = 1'b1;
    scan_cycles(3);

    // status word
    bist_done = 1'b1;
    bist_refused = 1'b1;
    bist_fail = 12'h5A3;
    scan_cycles(3);
    frame(16'h0000, 17, status);
    check(status === 16'h35A3, $sformatf("status word %h", status));

    // start
    bist_done = 1'b0;
    bist_refused = 1'b0;
    bist_fail = 12'h000;
    start_count = starts;
    frame(16'h0001, 17, status);
    check(start_request, "request raised after a start frame");
    frame(16'h0000, 17, status);
    check(status[15], "busy while the start is pending");
    scan_cycles(6);
    check(starts == start_count + 1, "one start reaches the core");
    check(!start_request, "request dropped after the acknowledge");
    frame(16'h0000, 17, status);
    check(!status[15], $sformatf("busy clears after the handshake (%h)", status));

    // BUSY over the handshake, with the first core_clk edge after the acting edge from early to
    // late in its period, and the core's synchronizer taking the request on time or an edge late
    measure_ack = 1'b1;
    for (integer late = 0; late < 2; late = late + 1) begin
      late_take = late;
      for (integer phase = 50; phase < 1250; phase = phase + 195) begin
        set_core_phase(phase);
        busy_after_start(5);
        busy_after_start(6);
      end
    end
    late_take = 1'b0;
    measure_ack = 1'b0;
    $display("NOTE acknowledge at most %0d ps after the request", latest_ack);
    set_core_phase(625);

    // busy lasts until the acknowledge has returned to zero
    force start_ack = 1'b1;
    frame(16'h0001, 17, status);
    scan_cycles(4);
    check(!start_request, "request dropped when the acknowledge is seen");
    frame(16'h0000, 17, status);
    check(status[15], "busy while the acknowledge is high");
    release start_ack;
    scan_cycles(8);

    // reserved bits, short and long frames
    start_count = starts;
    frame(16'hFFFE, 17, status);
    frame(16'h0001, 16, status);
    frame(16'h0001, 18, status);
    frame(16'h0001, 5, status);
    frame(16'h0001, 49, status);
    scan_cycles(8);
    check(starts == start_count, "no start from reserved bits or a wrong frame length");

    // busy while the core is down; a start then is ignored
    core_down = 1'b1;
    scan_cycles(3);
    start_count = starts;
    frame(16'h0001, 17, status);
    check(status[15], "busy while the core is down");
    check(!start_request, "start ignored while busy");
    core_down = 1'b0;
    scan_cycles(8);
    check(starts == start_count, "no start from a frame sent while busy");

    // busy at edge 0 decides, even when it clears during the frame
    core_down = 1'b1;
    scan_cycles(3);
    fork
      frame(16'h0001, 17, status);
      begin
        scan_cycles(4);
        core_down = 1'b0;
      end
    join
    check(status[15], "busy at the start of the frame");
    scan_cycles(8);
    check(starts == start_count, "start ignored when busy at edge 0");

    // a pending request is dropped when the core goes down
    force start_ack = 1'b0;
    frame(16'h0001, 17, status);
    check(start_request, "request pending");
    core_down = 1'b1;
    scan_cycles(3);
    check(!start_request, "request dropped when the core goes down");
    release start_ack;
    core_down = 1'b0;
    scan_cycles(8);

    // test port reset drops a pending start
    force start_ack = 1'b0;
    frame(16'h0001, 17, status);
    check(start_request, "request pending start_count the port reset");
    rst_n = 1'b0;
    scan_cycles(4);
    check(!start_request && tp_so === 1'b0, "port reset clears the request and tp_so");
    rst_n = 1'b1;
    release start_ack;
    scan_cycles(8);

    // first frame right after the reset ends: busy until the core is seen
    bist_busy = 1'b1;
    rst_n = 1'b0;
    scan_cycles(4);
    @(negedge scan_clk);
    rst_n = 1'b1;
    frame(16'h0000, 17, status);
    check(status[15] === 1'b1, $sformatf("busy in the first frame after a port reset %h", status));
    frame(16'h0000, 17, status);
    check(status === 16'h4000, $sformatf("status after a port reset %h", status));

    $display("RESULT tb_tport checks=%0d errors=%0d", checks, errors);
    if (errors != 0) begin
      $error("tb_tport FAILED");
    end
    $finish;
  end

endmodule
