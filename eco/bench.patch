Test changes of metal-only change 1: the benches expect ID 0x5AE00101, no
case of test=tport_reset is a listed miss, and sign-off's bench runs it after
test=reset_domains. Applied with patch -p1 to a copy of the frozen sources.

--- a/design.json
+++ b/design.json
@@ -83,7 +83,7 @@
       "+test=bist",
       "+test=bist_fault +data_fault=u_data_b +tag_fault=u_tag_b",
       "+test=reset_core",
-      "+test=reset_domains",
+      "+test=reset_domains +then=tport_reset",
       "+test=reset_all",
       "+test=reset_sweep"
     ],
--- a/tb/sae_tb.sv
+++ b/tb/sae_tb.sv
@@ -19,7 +19,8 @@
   localparam logic [11:0] CNT_DROP_BOUNDS   = 12'h02C;
   localparam logic [11:0] CNT_DROP_FRAMING  = 12'h030;
 
-  localparam logic [31:0] ID_VALUE = 32'h5AE00100;
+  // metal revision 1 in bits 3:0
+  localparam logic [31:0] ID_VALUE = 32'h5AE00101;
 
   localparam int IDLE         = 0;
   localparam int FLUSH_BUSY   = 1;
@@ -912,6 +913,24 @@
     counters_cleared();
   endtask
 
+  // Every reset together at its minimum length, between the two tests of a run. The second test
+  // finds the block as after bring-up, but the bench's own counts of beats, fills and records go
+  // on from the first, so it must not depend on their absolute values (test=tport_reset doesn't).
+  task automatic restart_block();
+    wait_rx_drained();
+    wait_idle();
+    reference.lose_held_lines();
+    resync_on_core_reset = 0;
+    fork
+      pulse_core_reset(16);
+      pulse_cfg_reset(8);
+      pulse_tp_reset(4);
+    join
+    resync_on_core_reset = 1;
+    wait_core_ready();
+    read_expect(STATUS, 32'h1);
+  endtask
+
   // tests
 
   `include "sae_tb_tests.svh"
@@ -920,6 +939,7 @@
   // watchdog and verdict
 
   string test_name;
+  string next_test;
 
   initial begin
     int seed;
@@ -930,10 +950,10 @@
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
     start_block();
-    if (test_name == "tport_reset") begin
-      $display("NOTE test %s", test_name);
-      test_tport_reset();
-    end else begin
+    run_test(test_name);
+    if ($value$plusargs("then=%s", next_test)) begin
+      restart_block();
+      test_name = next_test;
       run_test(test_name);
     end
     finish_run();
--- a/tb/sae_tb_tests.svh
+++ b/tb/sae_tb_tests.svh
@@ -1910,6 +1910,7 @@
     "reset_domains": test_reset_domains();
     "reset_all":     test_reset_all();
     "reset_sweep":   test_reset_sweep();
+    "tport_reset":   test_tport_reset();
     default:         report_error($sformatf("unknown test %s", test));
   endcase
 endtask
--- a/tb/sae_tb_tport.svh
+++ b/tb/sae_tb_tport.svh
@@ -144,6 +144,31 @@
   $display("NOTE %s: %s", name, faults > 0 ? "failed" : "passed");
 endtask
 
+// A frame of fewer than 17 edges is ignored, also when its edge 0 comes while the port leaves
+// reset, on the second or third edge after tp_rst_n rises. tp_sel stays low through the reset,
+// edge 0 comes on edge start after the rise, and tp_si is 1 on every edge, so that a frame counted
+// from any of its edges ends with a start command.
+task automatic tport_short_frame_after_reset(input int edges, input int start);
+  logic [31:0] status;
+
+  tport_wait_bist();
+  tp_sel = 0;
+  tp_si = 0;
+  pulse_tp_reset(4);
+  repeat (start - 1) @(negedge scan_clk);
+  tp_sel = 1;
+  tp_si = 1;
+  repeat (edges) @(negedge scan_clk);
+  tp_sel = 0;
+  tp_si = 0;
+  repeat (4) @(negedge scan_clk);
+
+  read_status(status);
+  if (status[BIST_BUSY] !== 1'b0 || status[BIST_DONE] !== 1'b1)
+    report_error($sformatf("frame of %0d edges from edge %0d after tp_rst_n rose: STATUS %h", edges,
+                           start, status));
+endtask
+
 task automatic test_tport_reset();
   longint unsigned seen;
 
@@ -177,6 +202,11 @@
   tport_reset_case(7, 0, 12, 16'h0000, 0);
   tport_reset_case(7, 1, 12, 16'h0000, 0);
 
+  $display("NOTE frames of 1 to 16 edges right after a test port reset");
+  for (int start = 1; start <= 5; start++)
+    for (int edges = 1; edges <= 16; edges++)
+      tport_short_frame_after_reset(edges, start);
+
   $display("FIGURE tport_reset_cases_missed %0d", tport_missed_cases);
   $display("NOTE %0d of %0d reset cases met the interface rules", tport_cases - tport_missed_cases,
            tport_cases);
--- a/tests/cases/tport_reset_misses.txt
+++ b/tests/cases/tport_reset_misses.txt
@@ -1,6 +1,2 @@
-# Cases of test=tport_reset that the RTL of release 1.0 fails: tp_sel held high through a test
-# port reset that falls early in a frame. One name a line, as the bench prints it.
-reset after edge 0, tp_sel held, 4 edges low
-reset after edge 1, tp_sel held, 4 edges low
-reset after edge 2, tp_sel held, 4 edges low
-reset after edge 7, tp_sel held, 4 edges low
+# Cases of test=tport_reset that the RTL fails, one name a line, as the bench prints it. Metal-only
+# change 1 meets every case, so none is listed.
--- a/tests/units/ctrl/tb_csr.sv
+++ b/tests/units/ctrl/tb_csr.sv
@@ -534,8 +534,8 @@
     check(!load_hold, "hold released after the reload");
 
     // identification and decode errors
-    read_expect(12'h000, 32'h5AE00100, 2'b00, "ID");
-    read_expect(12'h003, 32'h5AE00100, 2'b00, "ID with low address bits");
+    read_expect(12'h000, 32'h5AE00101, 2'b00, "ID");
+    read_expect(12'h003, 32'h5AE00101, 2'b00, "ID with low address bits");
     read_expect(12'h034, 32'd0, 2'b11, "DECERR read 0x034");
     read_expect(12'h0FC, 32'd0, 2'b11, "DECERR read 0x0FC");
     read_expect(12'h200, 32'd0, 2'b11, "DECERR read 0x200");
@@ -543,7 +543,7 @@
     read_expect(12'h004, 32'd0, 2'b00, "CTRL reads 0");
     write_expect(12'h040, 32'hFFFFFFFF, 4'hF, 0, 2'b11, "DECERR write 0x040");
     write_expect(12'h000, 32'h12345678, 4'hF, 0, 2'b00, "write to ID");
-    read_expect(12'h000, 32'h5AE00100, 2'b00, "ID unchanged");
+    read_expect(12'h000, 32'h5AE00101, 2'b00, "ID unchanged");
     for (k = 2; k <= 12; k = k + 1) begin
       write_expect(4 * k, 32'hFFFFFFFF, 4'hF, k % 3, 2'b00, $sformatf("write to read-only word 0x%03h", 4 * k));
     end
@@ -677,7 +677,7 @@
     // STATUS can be read at any time and reads CLEARING alone in core reset.
     read_expect(12'h008, 32'h80, 2'b00, "STATUS in core reset");
     read_expect(12'h010, 32'd0, 2'b10, "counter SLVERR in core reset");
-    read_expect(12'h000, 32'h5AE00100, 2'b00, "ID OKAY in core reset");
+    read_expect(12'h000, 32'h5AE00101, 2'b00, "ID OKAY in core reset");
     write_expect(12'h004, 32'h7, 4'hF, 0, 2'b10, "CTRL SLVERR in core reset");
     axi_write(12'h100 + 16 * 9, 32'h00000777, 4'hF, 2, response, plain_latency);
     check(response === 2'b00, "BASE_LO in core reset");
--- a/tests/units/ctrl/tb_top_smoke.sv
+++ b/tests/units/ctrl/tb_top_smoke.sv
@@ -260,7 +260,7 @@
     check(mem_clear === 1'b0, "mem_clear low after the walk");
 
     axi_read(12'h000, data, response);
-    check(data === 32'h5AE00100 && response === 2'b00, $sformatf("ID %h %b", data, response));
+    check(data === 32'h5AE00101 && response === 2'b00, $sformatf("ID %h %b", data, response));
     axi_read(12'h008, data, response);
     check(response === 2'b00 && data[0] === 1'b1, $sformatf("STATUS idle %h", data));
 
