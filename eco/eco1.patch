diff --git a/rtl/rba_apb.sv b/rtl/rba_apb.sv
index b11c676..275d2be 100644
--- a/rtl/rba_apb.sv
+++ b/rtl/rba_apb.sv
@@ -85,6 +85,8 @@ module rba_apb #(
                  | (apb_pwrite & hit_ctrl & apb_pwdata[0] & ~enable & busy);
 
     // Read mux. Only LANE_CFG has bit 31, and no register has bits 30:24.
+    // LANE_CFG reads 0 while CFG_VALID reads 0, because the walker's transfer
+    // registers behind it have no reset and hold no settings until a COMMIT.
     always_comb begin
         read_data = '0;
         read_leaf = 1'b0;
@@ -107,7 +109,7 @@ module rba_apb #(
             read_data[10:0] = node_read_data;
         end
         for (int i = 0; i < LANES; i++) begin
-            if (hit_lane && word[3:0] == 4'(i)) begin
+            if (hit_lane && cfg_valid && word[3:0] == 4'(i)) begin
                 read_data[2:0] = lane_rmax[3*i +: 3];
                 read_data[7:4] = lane_dmax[4*i +: 4];
                 read_data[23:8] = lane_thr[16*i +: 16];
