--- a/tests/bist/bist_tb.sv
+++ b/tests/bist/bist_tb.sv
@@ -37,7 +37,7 @@
   localparam logic [6:0] ADDR_CONTROL = 7'h01;
   localparam logic [6:0] ADDR_STATUS = 7'h02;
   localparam logic [6:0] ADDR_BIST_FAIL = 7'h08;
-  localparam logic [15:0] DESIGN_ID = 16'h0F02;
+  localparam logic [15:0] DESIGN_ID = 16'h0F03;
   localparam logic [15:0] BIST_START = 16'h0002;
   localparam int BIST_DONE = 4;
   localparam int BIST_FAILED = 5;
--- a/tests/reset/reset_tb.sv
+++ b/tests/reset/reset_tb.sv
@@ -39,7 +39,7 @@
   );
 
   localparam int PAIRS = 512;
-  localparam logic [15:0] DESIGN_ID = 16'h0F02;
+  localparam logic [15:0] DESIGN_ID = 16'h0F03;
 
   int errors = 0;
   bit watching = 0;
