RTL change of metal-only change 1: the test port's frame counter leaves a
reset saturated when tp_sel is high, and the ID register's metal revision
field reads 1. Applied with patch -p1 to a copy of the frozen sources.

--- a/rtl/sae_tport.v
+++ b/rtl/sae_tport.v
@@ -69,9 +69,14 @@
   reg  [15:0] shift;
   reg         busy_at_load;
 
+  // In reset the counter follows tp_sel: 0 after an edge with tp_sel low,
+  // so that the next edge with tp_sel high is edge 0 of a frame, and its
+  // saturated value after an edge with tp_sel high, so that the rest of a
+  // frame cut by the reset waits for an edge with tp_sel low and is not
+  // taken as a frame of its own.
   always @(posedge clk) begin
     if (!rst_n) begin
-      edge_count <= 5'd0;
+      edge_count <= tp_sel ? 5'd31 : 5'd0;
     end else if (tp_sel) begin
       if (edge_count != 5'd31) begin
         edge_count <= edge_count + 5'd1;
--- a/rtl/sae_csr.v
+++ b/rtl/sae_csr.v
@@ -68,7 +68,10 @@
   input  wire         ev_drop_framing
 );
 
-  localparam [31:0] ID_VALUE = 32'h5AE00100;
+  // ID: block code 0x5AE0 in bits 31:16, register map version 1 in bits
+  // 15:8, reserved zeros in bits 7:4 and the metal revision in bits 3:0
+  // (0 in the base layers, 1 after metal-only change 1).
+  localparam [31:0] ID_VALUE = 32'h5AE00101;
 
   localparam [1:0] RESP_OKAY = 2'b00;
   localparam [1:0] RESP_SLVERR = 2'b10;
