diff -ru a/rtl/arlb.sv b/rtl/arlb.sv
--- a/rtl/arlb.sv
+++ b/rtl/arlb.sv
@@ -91,6 +91,7 @@
   logic [4:0]                  inflight_shift;
   logic [3:0][3:0]             weight;
   logic [3:0][15:0]            bias;
+  logic [PATHS-1:0]            path_mask;
   logic [PATHS-1:0][23:0]      inflight;
   logic [PATHS-1:0][11:0]      inflight_term;
   logic                        stat_cong_applied;
@@ -129,7 +130,8 @@
     .default_cost          (default_cost),
     .inflight_shift        (inflight_shift),
     .weight                (weight),
-    .bias                  (bias)
+    .bias                  (bias),
+    .path_mask             (path_mask)
   );
 
   // TABLE WRITER
@@ -239,6 +241,7 @@
       .weight             (weight),
       .bias               (bias),
       .inflight_term      (inflight_term),
+      .path_mask          (path_mask),
       .req_valid          (lane_req_valid[l]),
       .req_message        (lane_req_message[l]),
       .result_valid       (lane_result_valid[l]),
diff -ru a/rtl/arlb_config.sv b/rtl/arlb_config.sv
--- a/rtl/arlb_config.sv
+++ b/rtl/arlb_config.sv
@@ -26,6 +26,7 @@
   output logic [4:0]                       inflight_shift,
   output logic [3:0][3:0]                  weight,
   output logic [3:0][15:0]                 bias,
+  output logic [PATHS-1:0]                 path_mask,        // paths taken out of the choice
 
   // READ-ONLY SOURCES
   input  logic [PATHS-1:0][INFLIGHT_W-1:0] inflight,
@@ -59,7 +60,7 @@
 
   assign low_page      = head_address[19:6] == '0;
   assign offset        = head_address[5:0];
-  assign head_writable = low_page && offset[5:4] == 2'd0 && offset[3:2] != 2'd3;
+  assign head_writable = low_page && offset[5:4] == 2'd0 && (offset[3:2] != 2'd3 || offset[1:0] == 2'd0);
   assign in_inflight   = low_page && offset[5:3] == 3'd2 && offset[2:0] < 3'(PATHS);
   assign in_stat       = low_page && offset[5:3] == 3'd4;
   assign head_register = head_writable || in_inflight || in_stat;
@@ -89,7 +90,8 @@
           endcase
         end
         2'd1:    head_read_data[3:0]  = weight[offset[1:0]];
-        default: head_read_data[15:0] = bias[offset[1:0]];
+        2'd2:    head_read_data[15:0] = bias[offset[1:0]];
+        default: head_read_data[PATHS-1:0] = path_mask;
       endcase
     end
   end
@@ -104,6 +106,7 @@
       inflight_shift   <= 5'd8;
       weight           <= {4{4'd1}};
       bias             <= {4{16'h1000}};
+      path_mask        <= '0;
     end else if (write_valid && head_writable) begin
       case (offset[3:2])
         2'd0: begin
@@ -118,7 +121,8 @@
           endcase
         end
         2'd1:    weight[offset[1:0]] <= write_data[3:0];
-        default: bias[offset[1:0]]   <= write_data[15:0];
+        2'd2:    bias[offset[1:0]]   <= write_data[15:0];
+        default: path_mask           <= write_data[PATHS-1:0];
       endcase
     end
   end
diff -ru a/rtl/arlb_lane.sv b/rtl/arlb_lane.sv
--- a/rtl/arlb_lane.sv
+++ b/rtl/arlb_lane.sv
@@ -27,6 +27,7 @@
   input  logic [3:0][3:0]                weight,
   input  logic [3:0][15:0]               bias,
   input  logic [PATHS-1:0][11:0]         inflight_term,
+  input  logic [PATHS-1:0]               path_mask,
 
   // SEQUENCE REQUEST
   output logic                           req_valid,
@@ -148,13 +149,10 @@
   // ENTRY SELECT AND FORWARDING
   entry_t read_entry [PATHS];
   entry_t merged     [PATHS];
-  logic   merged_any;
 
   always_comb begin
-    merged_any = 1'b0;
     for (int p = 0; p < PATHS; p++) begin
       read_entry[p] = entry_t'(read_data[p][16*s2_group[1:0] +: 16]);
-      merged_any    = merged_any || merged[p].valid;
     end
   end
 
@@ -165,6 +163,21 @@
     .merged     (merged)
   );
 
+  // PATH MASK
+  // A masked path drops out of a route descriptor's candidates. A config read
+  // of a path entry keeps the stored valid bit, since s2_route is low for it.
+  entry_t usable [PATHS];
+  logic   usable_any;
+
+  always_comb begin
+    usable_any = 1'b0;
+    for (int p = 0; p < PATHS; p++) begin
+      usable[p]       = merged[p];
+      usable[p].valid = merged[p].valid && !(s2_route && path_mask[p]);
+      usable_any      = usable_any || usable[p].valid;
+    end
+  end
+
   // STAGE I+2: CANDIDATES AND SEQUENCE REQUEST
   entry_t     candidate [PATHS];
   logic       s3_valid;
@@ -179,12 +192,12 @@
       req_valid <= 1'b0;
     end else begin
       s3_valid  <= s2_valid;
-      req_valid <= s2_valid && s2_route && merged_any;
+      req_valid <= s2_valid && s2_route && usable_any;
     end
   end
 
   always_ff @(posedge clk) begin
-    candidate     <= merged;
+    candidate     <= usable;
     req_message   <= s2_message;
     s3_route      <= s2_route;
     s3_status     <= s2_status;
