# ----------------------------------------------------------------------
# rtl.patch
# Metal revision 2 in the ID register
# ----------------------------------------------------------------------

--- a/rtl/cfg_regs.v
+++ b/rtl/cfg_regs.v
@@ -69,7 +69,7 @@
   localparam [8:0]  BUILT_FULL       = (9'd1 << LANES) - 9'd1;
   localparam [7:0]  BUILT_MASK       = BUILT_FULL[7:0];
   localparam [3:0]  LANES_BUILT      = LANES[3:0];
-  localparam [7:0]  REVISION         = 8'h01;
+  localparam [7:0]  REVISION         = 8'h02;
   localparam [2:0]  TSTEP_RESET      = 3'd1;
   localparam [3:0]  SCALE_RESET      = 4'd8;
   localparam [30:0] THRESHOLD_RESET  = 31'h7FFF_FFFF;
