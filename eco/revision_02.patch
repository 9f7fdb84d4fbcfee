--- a/rtl/dss_revision.sv
+++ b/rtl/dss_revision.sv
@@ -3,7 +3,7 @@
 // ============================================================================
 
 module dss_revision #(
-  parameter logic [7:0] REVISION = 8'h01
+  parameter logic [7:0] REVISION = 8'h02
 ) (
   output logic [7:0] revision
 );
