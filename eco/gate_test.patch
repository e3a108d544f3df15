--- a/model/ocala_model_pkg.sv
+++ b/model/ocala_model_pkg.sv
@@ -25,7 +25,7 @@
   localparam logic [6:0] ADDR_REJECT_LIMIT = 7'h09;
   localparam logic [6:0] ADDR_HIST = 7'h10;
 
-  localparam logic [15:0] ID_VALUE = 16'h0F30;
+  localparam logic [15:0] ID_VALUE = 16'h0F31;
   localparam int WINDOW_MIN_RESET = 'h0020;
   localparam int WINDOW_MAX_RESET = 'h0400;
   localparam int WINDOW_STEP_RESET = 'h0008;
--- a/rtl/gaphist.sv
+++ b/rtl/gaphist.sv
@@ -24,7 +24,7 @@
   logic [WIDTH-1:0] snapshot_q [16];
   logic [WIDTH-1:0] selected;
 
-  assign test_en = scan_en | test_mode;
+  assign test_en = scan_en;
   assign snapshot_load = hist_shot_end & ~hist_hold;
 
   // bin counters
--- a/rtl/ocala_core.sv
+++ b/rtl/ocala_core.sv
@@ -56,7 +56,7 @@
   );
 
   assign res_clk = res_fwd_clk;
-  assign gate_test = scan_en | test_mode;
+  assign gate_test = scan_en;
 
   // receiver
   logic [15:0] word_even;
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -61,7 +61,7 @@
   logic [3:0]  metal_revision;
 
   // metal revision field
-  metal_rev #(.VALUE(4'h0)) u_metal_rev (.rev(metal_revision));
+  metal_rev #(.VALUE(4'h1)) u_metal_rev (.rev(metal_revision));
 
   // spi request
   sync_cell u_req_sync (.clk(clk), .rst_n(rst_n), .d(req_toggle), .q(req_sync));
--- a/rtl/rx_fifo.sv
+++ b/rtl/rx_fifo.sv
@@ -38,7 +38,7 @@
   logic              overflow_sync;
   logic              overflow_seen_q;
 
-  assign test_en = scan_en | test_mode;
+  assign test_en = scan_en;
 
   // write side on the sen_clk falling edge
   // nothing is written before armed_q, because the first falling edge after reset has no low byte
--- a/rtl/tx.sv
+++ b/rtl/tx.sv
@@ -35,7 +35,7 @@
   logic [31:0]       head_word;
   logic              second_beat_q;
 
-  assign test_en = scan_en | test_mode;
+  assign test_en = scan_en;
 
   // the pointers cross without synchronisers, and each side reads a copy of the other's pointer
   // because clk_res comes from a divider register and a simulation without delays may show
--- a/tests/bist/bist_tb.sv
+++ b/tests/bist/bist_tb.sv
@@ -37,7 +37,7 @@
   localparam logic [6:0] ADDR_CONTROL = 7'h01;
   localparam logic [6:0] ADDR_STATUS = 7'h02;
   localparam logic [6:0] ADDR_BIST_FAIL = 7'h08;
-  localparam logic [15:0] DESIGN_ID = 16'h0F30;
+  localparam logic [15:0] DESIGN_ID = 16'h0F31;
   localparam logic [15:0] BIST_START = 16'h0002;
   localparam int BIST_DONE = 4;
   localparam int BIST_FAILED = 5;
--- a/tests/reset/reset_tb.sv
+++ b/tests/reset/reset_tb.sv
@@ -39,7 +39,7 @@
   );
 
   localparam int PAIRS = 512;
-  localparam logic [15:0] DESIGN_ID = 16'h0F30;
+  localparam logic [15:0] DESIGN_ID = 16'h0F31;
 
   int errors = 0;
   bit watching = 0;
