diff -ru a/rtl/arlb_config.sv b/rtl/arlb_config.sv
--- a/rtl/arlb_config.sv	2026-12-25 05:25:59.977333222 +0000
+++ b/rtl/arlb_config.sv	2026-12-25 05:25:59.986121370 +0000
@@ -111,7 +111,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       sweep_enable     <= 1'b1;
-      sweep_interval <= 16'd256;
+      sweep_interval   <= 16'd268;
       stale_age        <= 6'd32;
       default_cost     <= 8'd255;
       inflight_shift   <= 5'd8;
diff -ru a/rtl/arlb_pkg.sv b/rtl/arlb_pkg.sv
--- a/rtl/arlb_pkg.sv	2026-12-25 05:25:59.977739644 +0000
+++ b/rtl/arlb_pkg.sv	2026-12-25 05:25:59.990735272 +0000
@@ -41,7 +41,7 @@
 
   // REVISION
   localparam logic [7:0]  BASE_REVISION    = 8'h13;
-  localparam logic [7:0]  METAL_REVISION   = 8'h00;       // wiring of the tie pairs
+  localparam logic [7:0]  METAL_REVISION   = 8'h01;       // wiring of the tie pairs
 
   // Path entry, 16 bits
   typedef struct packed {
