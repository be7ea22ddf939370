diff -ru a/tb/arlb_ref.sv b/tb/arlb_ref.sv
--- a/tb/arlb_ref.sv	2026-12-25 05:45:11.758212471 +0000
+++ b/tb/arlb_ref.sv	2026-12-25 05:45:11.911300571 +0000
@@ -37,7 +37,7 @@
   localparam int A_STAT           = 'h00020;
   localparam int A_ENTRY          = 'h10000;
 
-  localparam logic [31:0] REVISION = 32'h0000_1300;   // base revision 0x13, metal revision 0
+  localparam logic [31:0] REVISION = 32'h0000_1301;   // base revision 0x13, metal revision 1
 
   localparam int S_ROUTED        = 0;
   localparam int S_NOPATH        = 1;
@@ -77,7 +77,7 @@
 
   function automatic logic [31:0] reg_reset(int addr);
     if (addr == A_CTRL) return 32'd1;
-    if (addr == A_SWEEP_INTERVAL) return 32'd256;
+    if (addr == A_SWEEP_INTERVAL) return 32'd268;
     if (addr == A_AGING) return 32'hFF20;
     if (addr == A_INFLIGHT_SHIFT) return 32'd8;
     if (addr >= A_WEIGHT && addr < A_WEIGHT + 4) return 32'd1;
