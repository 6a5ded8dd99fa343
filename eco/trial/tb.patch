# ----------------------------------------------------------------------
# tb.patch
# Testbench expects metal revision 2
# ----------------------------------------------------------------------

--- a/tb/leine_acq_tb.sv
+++ b/tb/leine_acq_tb.sv
@@ -39,7 +39,7 @@
   localparam logic [31:0] STATUS_STICKY  = 32'h0000_003E;
 
   // Expected metal revision
-  localparam logic [7:0]  REVISION       = 8'h01;
+  localparam logic [7:0]  REVISION       = 8'h02;
 
   // ====================================================================
   // Bench constants
