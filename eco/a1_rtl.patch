--- a/rtl/slice/fhc_slice.sv
+++ b/rtl/slice/fhc_slice.sv
@@ -36,8 +36,8 @@
 
   import fhc_pkg::*;
 
-  // The A1 respin raises this to 2 by a metal-only change
-  localparam int LOOKUP_READY_THRESHOLD = 0;
+  // Raised from 0 to 2 in the A1 respin, by a metal-only change
+  localparam int LOOKUP_READY_THRESHOLD = 2;
 
   localparam int COUNT_WIDTH = $clog2(TRACKER_DEPTH + 1);
   localparam int CLAIM_WIDTH = $clog2(RESULT_QUEUE_DEPTH + 1);
--- a/rtl/top/fhc_permission_cache.sv
+++ b/rtl/top/fhc_permission_cache.sv
@@ -609,10 +609,10 @@
   assign granted    = status == STATUS_OK;
   assign uid_select = s3_entry_q.all_squash || (s3_entry_q.root_squash && s3_uid_zero_q);
 
-  // Kept as its own net for the gid 0 change under root squash, which is
-  // made in metal from spare gates.
+  // The gid zero detect reads the S3 register directly, unlike the uid's,
+  // because the metal-only A1 change can add no register.
   always_comb begin
-    gid_select = s3_entry_q.all_squash;
+    gid_select = s3_entry_q.all_squash || (s3_entry_q.root_squash && s3_fields_q.gid == 32'd0);
   end
 
   assign effective_uid = uid_select ? s3_entry_q.anon_uid : s3_fields_q.uid;
