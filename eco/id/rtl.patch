--- a/rtl/top/mce_regs.v
+++ b/rtl/top/mce_regs.v
@@ -42,7 +42,7 @@
     input      [127:0] cfg_rdata
 );
 
-    localparam [31:0] ID_VALUE = 32'h5C0E_0001;
+    localparam [31:0] ID_VALUE = 32'h5C0E_0002;
 
     localparam [15:0] ADDR_ID          = 16'h0000;
     localparam [15:0] ADDR_STATUS      = 16'h0001;
--- a/rtl/top/mce_tap.v
+++ b/rtl/top/mce_tap.v
@@ -33,7 +33,7 @@
     localparam [3:0] MBIST_STATUS = 4'b1001;
 
     localparam [3:0]  IR_CAPTURE   = 4'b0101;
-    localparam [31:0] IDCODE_VALUE = 32'h0C0E_0001;
+    localparam [31:0] IDCODE_VALUE = 32'h1C0E_0001;
 
     reg  [3:0]  tap_state;
     reg  [3:0]  next_state;
