Testbench change of metal-only change 2 on release 1.3: the benches expect
the ID 0x5AE00111, and test=tport_sync and test=tport_bist_order list no
miss. Applied with patch -p1 to a copy after rtl.patch.

--- a/tb/sae_tb.sv
+++ b/tb/sae_tb.sv
@@ -19,8 +19,8 @@
   localparam logic [11:0] CNT_DROP_BOUNDS   = 12'h02C;
   localparam logic [11:0] CNT_DROP_FRAMING  = 12'h030;
 
-  // base-layer revision 1 in bits 7:4, metal revision 0 in bits 3:0
-  localparam logic [31:0] ID_VALUE = 32'h5AE00110;
+  // base-layer revision 1 in bits 7:4, metal revision 1 in bits 3:0
+  localparam logic [31:0] ID_VALUE = 32'h5AE00111;
 
   localparam int IDLE         = 0;
   localparam int FLUSH_BUSY   = 1;
--- a/tb/sae_tb_tport.svh
+++ b/tb/sae_tb_tport.svh
@@ -5,8 +5,8 @@
 localparam int TPORT_QUIET_EDGES = 4;
 localparam int TPORT_READY_EDGES = 6;
 
-// ID as the register map gives it for release 1.3
-localparam logic [31:0] MAP_ID_VALUE = 32'h5AE00110;
+// ID as the register map gives it for metal-only change 2
+localparam logic [31:0] MAP_ID_VALUE = 32'h5AE00111;
 
 int unsigned tport_cases = 0;
 int unsigned tport_missed_cases = 0;
--- a/tests/cases/tport_sync_misses.txt
+++ b/tests/cases/tport_sync_misses.txt
@@ -1,4 +1,3 @@
-# Cases of test=tport_sync that the RTL fails, one name a line, as the bench prints it. Design review
-# row G38: release 1.3 clears BIST_FAIL on the start's edge, with BIST_DONE, so parts without
-# metal-only change 2 show the case's word.
-BIST start from CTRL on a scan_clk edge after a failing run, BIST_DONE taken late and BIST_FAIL on time
+# Cases of test=tport_sync that the RTL fails, one name a line, as the bench prints it. Metal-only
+# change 2 clears BIST_FAIL a core_clk cycle after BIST_DONE falls, and the RTL meets every case, so
+# none is listed.
--- a/tests/cases/tport_bist_order_misses.txt
+++ b/tests/cases/tport_bist_order_misses.txt
@@ -1,4 +1,3 @@
-# Cases of test=tport_bist_order that the RTL fails, one name a line, as the bench prints it. Design
-# review row G38: release 1.3 clears BIST_FAIL on the start's edge, with BIST_DONE, so parts without
-# metal-only change 2 show BIST_DONE beside cleared fail bits when BIST_DONE is taken late.
-BIST start from CTRL on a scan_clk edge after a failing run, BIST_DONE taken late by the RTL synchronizer
+# Cases of test=tport_bist_order that the RTL fails, one name a line, as the bench prints it.
+# Metal-only change 2 clears BIST_FAIL a core_clk cycle after BIST_DONE falls, and the RTL meets
+# every case, so none is listed.
--- a/tests/units/ctrl/tb_csr.sv
+++ b/tests/units/ctrl/tb_csr.sv
@@ -534,8 +534,8 @@
     check(!load_hold, "hold released after the reload");
 
     // identification and decode errors
-    read_expect(12'h000, 32'h5AE00110, 2'b00, "ID");
-    read_expect(12'h003, 32'h5AE00110, 2'b00, "ID with low address bits");
+    read_expect(12'h000, 32'h5AE00111, 2'b00, "ID");
+    read_expect(12'h003, 32'h5AE00111, 2'b00, "ID with low address bits");
     read_expect(12'h034, 32'd0, 2'b11, "DECERR read 0x034");
     read_expect(12'h0FC, 32'd0, 2'b11, "DECERR read 0x0FC");
     read_expect(12'h200, 32'd0, 2'b11, "DECERR read 0x200");
@@ -543,7 +543,7 @@
     read_expect(12'h004, 32'd0, 2'b00, "CTRL reads 0");
     write_expect(12'h040, 32'hFFFFFFFF, 4'hF, 0, 2'b11, "DECERR write 0x040");
     write_expect(12'h000, 32'h12345678, 4'hF, 0, 2'b00, "write to ID");
-    read_expect(12'h000, 32'h5AE00110, 2'b00, "ID unchanged");
+    read_expect(12'h000, 32'h5AE00111, 2'b00, "ID unchanged");
     for (k = 2; k <= 12; k = k + 1) begin
       write_expect(4 * k, 32'hFFFFFFFF, 4'hF, k % 3, 2'b00, $sformatf("write to read-only word 0x%03h", 4 * k));
     end
@@ -677,7 +677,7 @@
     // STATUS can be read at any time and reads CLEARING alone in core reset.
     read_expect(12'h008, 32'h80, 2'b00, "STATUS in core reset");
     read_expect(12'h010, 32'd0, 2'b10, "counter SLVERR in core reset");
-    read_expect(12'h000, 32'h5AE00110, 2'b00, "ID OKAY in core reset");
+    read_expect(12'h000, 32'h5AE00111, 2'b00, "ID OKAY in core reset");
     write_expect(12'h004, 32'h7, 4'hF, 0, 2'b10, "CTRL SLVERR in core reset");
     axi_write(12'h100 + 16 * 9, 32'h00000777, 4'hF, 2, response, plain_latency);
     check(response === 2'b00, "BASE_LO in core reset");
--- a/tests/units/ctrl/tb_top_smoke.sv
+++ b/tests/units/ctrl/tb_top_smoke.sv
@@ -260,7 +260,7 @@
     check(mem_clear === 1'b0, "mem_clear low after the walk");
 
     axi_read(12'h000, data, response);
-    check(data === 32'h5AE00110 && response === 2'b00, $sformatf("ID %h %b", data, response));
+    check(data === 32'h5AE00111 && response === 2'b00, $sformatf("ID %h %b", data, response));
     axi_read(12'h008, data, response);
     check(response === 2'b00 && data[0] === 1'b1, $sformatf("STATUS idle %h", data));
 
