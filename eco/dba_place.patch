--- a/rtl/dba_place.sv
+++ b/rtl/dba_place.sv
@@ -67,8 +67,9 @@
   descriptor_t descriptors [128];
 
   // Place the burst if start + cost <= frame_end, with the limit formed in recost
+  // Drop a burst whose cost alone exceeds frame_end, whatever its number of records
   assign fits = !cost_limit[20] && {3'd0, start} <= cost_limit[19:0];
-  assign drop = cost_none || (cost_records == 7'd1 && cost_limit[20]);
+  assign drop = cost_none || cost_limit[20];
   assign place = !drop && fits;
   assign defer = !drop && !fits;
 
