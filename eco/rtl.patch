RTL change of metal-only change 2 on release 1.3: BIST_FAIL clears in the
drain, a core_clk cycle after BIST_DONE falls at a start, and the ID
register's metal revision field reads 1. Applied with patch -p1 to a copy of
the frozen sources.

--- a/rtl/sae_bist.v
+++ b/rtl/sae_bist.v
@@ -221,8 +221,15 @@
     end
   end
 
-  // fail bits, clocked by a compare, a start or reset
-  wire clear_fail = (state == STATE_IDLE) && start && !refuse;
+  // fail bits, clocked by a compare, the drain or reset
+  // The fail bits clear in the drain, whose first cycle comes a cycle after
+  // BIST_DONE has fallen, so that the test port's synchronizer, which takes
+  // each bit on its own, never shows BIST_DONE beside the next run's
+  // cleared bits. The start still clears the next value, as in the base
+  // layers, but the clock gate is closed on that edge, so the term has no
+  // effect. Metal-only change 2 leaves its logic in place.
+  wire start_clear = (state == STATE_IDLE) && start && !refuse;
+  wire clear_fail = (state == STATE_DRAIN);
   wire fail_clk;
 
   sae_clock_gate u_fail_gate (
@@ -244,7 +251,7 @@
       end
 
       always @(posedge fail_clk) begin
-        if (!rst_n || clear_fail) begin
+        if (!rst_n || clear_fail || start_clear) begin
           bist_fail[m] <= 1'b0;
         end else begin
           bist_fail[m] <= bist_fail[m] || mismatch;
--- a/rtl/sae_csr.v
+++ b/rtl/sae_csr.v
@@ -71,7 +71,7 @@
   // ID: block code 0x5AE0 in bits 31:16, register map version 1 in bits
   // 15:8, the base-layer revision in bits 7:4 and the metal revision in
   // bits 3:0 (interface document, Identification).
-  localparam [31:0] ID_VALUE = 32'h5AE00110;
+  localparam [31:0] ID_VALUE = 32'h5AE00111;
 
   localparam [1:0] RESP_OKAY = 2'b00;
   localparam [1:0] RESP_SLVERR = 2'b10;
