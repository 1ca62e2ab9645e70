--- a/tb/mce_ref_model.sv
+++ b/tb/mce_ref_model.sv
@@ -31,8 +31,8 @@
   localparam logic [15:0] REG_LEVEL = 16'h0140;
   localparam logic [15:0] REG_SESSION = 16'h0200;
   localparam logic [15:0] REG_BANK = 16'h1000;
-  localparam logic [31:0] ID_VALUE = 32'h5C0E_0001;
-  localparam logic [31:0] IDCODE_VALUE = 32'h0C0E_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5C0E_0002;
+  localparam logic [31:0] IDCODE_VALUE = 32'h1C0E_0001;
 
   // Bank counter index
   localparam int BANK_DECREMENTS = 0;
