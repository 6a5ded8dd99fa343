# ----------------------------------------------------------------------
# rtl.patch
# Channel record mask and metal revision 1
# ----------------------------------------------------------------------

--- a/rtl/cfg_regs.v
+++ b/rtl/cfg_regs.v
@@ -25,6 +25,7 @@
   output reg  [23:0] bin_step,
   output reg  [23:0] rate_step,
   output reg  [30:0] threshold,
+  output reg  [3:0]  chmask,
 
   input  wire [5:0]  template_k,
   output wire [7:0]  template_i,
@@ -53,6 +54,7 @@
   localparam [7:0]  ADDR_BIN_STEP    = 8'h06;
   localparam [7:0]  ADDR_RATE_STEP   = 8'h07;
   localparam [7:0]  ADDR_THRESHOLD   = 8'h08;
+  localparam [7:0]  ADDR_CHMASK      = 8'h09;
   localparam [7:0]  ADDR_CANDIDATES  = 8'h10;
   localparam [7:0]  ADDR_RECORDS     = 8'h11;
   localparam [7:0]  ADDR_DISCARDS    = 8'h12;
@@ -64,7 +66,7 @@
   localparam [8:0]  BUILT_FULL       = (9'd1 << LANES) - 9'd1;
   localparam [7:0]  BUILT_MASK       = BUILT_FULL[7:0];
   localparam [3:0]  LANES_BUILT      = LANES[3:0];
-  localparam [7:0]  REVISION         = 8'h00;
+  localparam [7:0]  REVISION         = 8'h01;
   localparam [2:0]  TSTEP_RESET      = 3'd1;
   localparam [3:0]  SCALE_RESET      = 4'd8;
   localparam [30:0] THRESHOLD_RESET  = 31'h7FFF_FFFF;
@@ -78,6 +80,7 @@
   wire        template_addr;
   wire [7:0]  template_offset;
   wire        write_ctrl;
+  wire        write_chmask;
   wire        write_status;
   wire        write_settings;
   wire        write_template;
@@ -95,6 +98,7 @@
 
   assign write_ctrl      = write_access && (acc_addr == ADDR_CTRL);
   assign write_status    = write_access && (acc_addr == ADDR_STATUS);
+  assign write_chmask    = write_access && (acc_addr == ADDR_CHMASK);
   assign write_settings  = write_access && settings_addr;
   assign write_template  = write_access && template_addr;
 
@@ -180,6 +184,17 @@
   assign lane_en_active = lane_en_reg & BUILT_MASK;
 
   // ----------------------------------------------------------------------
+  // Channel record mask
+  // ----------------------------------------------------------------------
+  always @(posedge clk or negedge cfg_rst_n) begin
+    if (!cfg_rst_n) begin
+      chmask <= 4'd0;
+    end else if (write_chmask) begin
+      chmask <= acc_wdata[3:0];
+    end
+  end
+
+  // ----------------------------------------------------------------------
   // Sticky status bits
   // ----------------------------------------------------------------------
   // Bit order: CORE_RESET, REFUSED_TEMPLATE, REFUSED_LANE_EN, REFUSED_TSTEP, REFUSED_PENDING
@@ -318,6 +333,7 @@
         ADDR_BIN_STEP:   acc_rdata[23:0] = bin_step_shadow;
         ADDR_RATE_STEP:  acc_rdata[23:0] = rate_step_shadow;
         ADDR_THRESHOLD:  acc_rdata[30:0] = threshold_shadow;
+        ADDR_CHMASK:     acc_rdata[3:0] = chmask;
         ADDR_CANDIDATES: acc_rdata[15:0] = candidates_count;
         ADDR_RECORDS:    acc_rdata[15:0] = records_count;
         ADDR_DISCARDS:   acc_rdata[15:0] = discards_count;
--- a/rtl/leine_acq.v
+++ b/rtl/leine_acq.v
@@ -143,6 +143,7 @@
   wire [23:0] bin_step;
   wire [23:0] rate_step;
   wire [30:0] threshold;
+  wire [3:0]  chmask;
   wire [5:0]  template_k;
   wire [7:0]  template_i;
   wire [7:0]  template_q;
@@ -174,6 +175,7 @@
     .bin_step            (bin_step),
     .rate_step           (rate_step),
     .threshold           (threshold),
+    .chmask              (chmask),
     .template_k          (template_k),
     .template_i          (template_i),
     .template_q          (template_q),
@@ -399,6 +401,7 @@
     .scan_channel      (scan_channel),
     .scan_seq          (scan_seq),
     .threshold         (threshold),
+    .chmask            (chmask),
     .scan_ren          (scan_ren),
     .scan_addr         (scan_addr),
     .bank_dout         (bank_dout),
--- a/rtl/peak_detector.v
+++ b/rtl/peak_detector.v
@@ -13,6 +13,7 @@
     input  wire [1:0]   scan_channel,
     input  wire [17:0]  scan_seq,
     input  wire [30:0]  threshold,
+    input  wire [3:0]   chmask,
     output reg          scan_ren,
     output reg  [8:0]   scan_addr,
     input  wire [255:0] bank_dout,
@@ -45,6 +46,8 @@
 reg         metric_valid;
 reg         pair_valid;
 reg         lead_valid;
+reg  [1:0]  mask_channel;
+reg         cand_masked;
 wire        drained;
 wire        record_wanted;
 wire        push;
@@ -95,6 +98,22 @@
     end
 end
 
+// The mask bit of the running candidate's channel is registered, so that
+// the register reset, which clears the mask at once, never reaches push
+// in the same cycle. The channel comes from a copy of cand_channel that
+// takes its next value, beside the record queue.
+always @(posedge clk) begin
+    mask_channel <= (state == STATE_IDLE && scan_start) ? scan_channel : cand_channel;
+end
+
+always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+        cand_masked <= 1'b0;
+    end else begin
+        cand_masked <= chmask[mask_channel];
+    end
+end
+
 // Read in flight: address at the macro, then DOUT at the bank's capture
 // flip-flops, then the word register here.
 always @(posedge clk or negedge rst_n) begin
@@ -334,7 +353,7 @@
 // The threshold is held from the scan start, because a register reset
 // sets the active one to its maximum at once and would otherwise end a
 // candidate that waits for queue space before the abort arrives.
-assign record_wanted = peak_metric >= cand_threshold;
+assign record_wanted = (peak_metric >= cand_threshold) && !cand_masked;
 assign record        = {cand_channel,
                         peak_index[11:8],
                         peak_index[3:0],
