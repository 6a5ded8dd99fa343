# ----------------------------------------------------------------------
# tb.patch
# Testbench expects metal revision 1
# ----------------------------------------------------------------------

--- a/tb/leine_acq_tb.sv
+++ b/tb/leine_acq_tb.sv
@@ -37,6 +37,9 @@
   localparam int STATUS_REFUSED_PENDING  = 5;
   localparam logic [31:0] STATUS_STICKY  = 32'h0000_003E;
 
+  // Expected metal revision
+  localparam logic [7:0]  REVISION       = 8'h01;
+
   // ====================================================================
   // Bench constants
   // ====================================================================
@@ -894,7 +897,7 @@
       default: pulse_resets(1'b1, 1'b1);
     endcase
     reg_read(ADDR_ID, id);
-    if (id[31:16] !== 16'h4C41 || id[15:4] !== 12'h0 || id[3:0] < 4 || id[3:0] > 8) begin
+    if (id[31:16] !== 16'h4C41 || id[15:8] !== REVISION || id[7:4] !== 4'h0 || id[3:0] < 4 || id[3:0] > 8) begin
       fail($sformatf("ID read %h", id));
       lanes = 8;
     end else begin
@@ -1401,7 +1404,7 @@
     // reset values of every address
     for (int a = 0; a < 256; a++) begin
       addr = a[7:0];
-      if (addr == ADDR_ID) reg_expect(addr, {16'h4C41, 12'h0, 4'(lanes)}, "reset value");
+      if (addr == ADDR_ID) reg_expect(addr, {16'h4C41, REVISION, 4'h0, 4'(lanes)}, "reset value");
       else if (addr == ADDR_STATUS) status_read(status);
       else reg_expect(addr, model_reg[a], "reset value");
     end
@@ -1434,7 +1437,7 @@
     end
     for (int a = 0; a < 256; a++) begin
       addr = a[7:0];
-      if (addr == ADDR_ID) reg_expect(addr, {16'h4C41, 12'h0, 4'(lanes)}, "ID after writes");
+      if (addr == ADDR_ID) reg_expect(addr, {16'h4C41, REVISION, 4'h0, 4'(lanes)}, "ID after writes");
       else if (addr == ADDR_STATUS) status_read(status);
       else if (addr == ADDR_CTRL) reg_expect(addr, 32'h0, "CTRL after writes");
       else reg_expect(addr, model_reg[a], "after writes to other addresses");
@@ -1803,7 +1806,7 @@
         for (int at = 0; at < 14; at++) begin
           if (model_reg[ADDR_LANE_EN] == {24'h0, built_mask}) config_write(ADDR_LANE_EN, 32'h0000_005B, 1'b1, 0);
           reset_in_transfer(kind[0], kind[1], write[0], at, 1'b0);
-          reg_expect(ADDR_ID, {16'h4C41, 12'h0, 4'(lanes)}, "ID after a reset in a transfer");
+          reg_expect(ADDR_ID, {16'h4C41, REVISION, 4'h0, 4'(lanes)}, "ID after a reset in a transfer");
         end
       end
     end
