--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -5,7 +5,9 @@
 # clk_res is created on the buffer behind the divider register, not on the register itself,
 # because the tree builder fails on a generated clock at a register output.
 create_generated_clock -name clk_res -source [get_ports clk] -divide_by 2 [get_pins u_core.u_clk_rst.u_res_buf/X]
-create_generated_clock -name res_clk -source [get_pins u_core.u_clk_rst.u_res_buf/X] -master_clock clk_res -divide_by 1 [get_ports res_clk]
+# res_clk leaves the phase register, which takes the divider on the falling edge of clk_core,
+# so it rises on the falling edge half a core cycle before each rising edge of clk_res.
+create_generated_clock -name res_clk -source [get_ports clk] -master_clock clk_core -edges {4 6 8} [get_ports res_clk]
 
 # sensor clock
 create_clock -name sen_clk -period 20.0 [get_ports sen_clk]
@@ -59,7 +61,8 @@
 # result port
 set result_port [get_ports {res_d[*] res_valid}]
 set_output_delay -clock res_clk -max 7.5 $result_port
-set_output_delay -clock res_clk -min 0.0 $result_port
+# the host needs 2.0 ns of hold after the res_clk edge that takes the previous beat
+set_output_delay -clock res_clk -min -2.0 $result_port
 
 # spi
 set spi_inputs [get_ports {spi_mosi spi_cs_n}]
--- a/rtl/clk_rst.sv
+++ b/rtl/clk_rst.sv
@@ -12,6 +12,7 @@
   output logic       sen_rise_clk,
   output logic       sen_fall_clk,
   output logic       res_clk_g,
+  output logic       res_fwd_clk,
   output logic       spi_clk,
 
   output logic       core_rst_n,
@@ -24,6 +25,9 @@
   logic sen_clk_n;
   logic res_div_q;
   logic res_div_clk;
+  logic core_clk2_n;
+  logic res_phase_clk;
+  logic res_phase_q;
   logic core_rst_sync_n;
   logic sen_hold_rst_n;
   logic sen_rst_sync_n;
@@ -58,6 +62,25 @@
   // the test mux sits after the divider so that the result registers see every scan pulse
   clock_mux u_res_mux (.clk_func(res_div_clk), .clk_test(scan_clk[2]), .test_mode(test_mode), .clk_out(res_clk_g));
 
+  // forwarded result clock, a quarter period of clk_res ahead of the result data
+  // The phase register takes the divider on the falling edge of the core clock, so res_clk
+  // rises half a core cycle before clk_res and the host's capture edge falls in the middle of
+  // each beat. In test mode the register shifts on the rising edge like the rest of group 2.
+  sg13g2_inv_1 u_res_phase_inv (.A(clk_g[2]), .Y(core_clk2_n));
+
+  clock_mux u_res_phase_mux (.clk_func(core_clk2_n), .clk_test(clk_g[2]), .test_mode(test_mode), .clk_out(res_phase_clk));
+
+  always_ff @(posedge res_phase_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      res_phase_q <= 1'b0;
+    end else begin
+      res_phase_q <= ~res_div_q;
+    end
+  end
+
+  // the res_clk pad carries scan_clk2 in test mode, as the result registers see it
+  clock_mux u_res_fwd_mux (.clk_func(res_phase_q), .clk_test(res_clk_g), .test_mode(test_mode), .clk_out(res_fwd_clk));
+
   // spi clock
   clock_mux u_spi_mux (.clk_func(spi_sclk), .clk_test(scan_clk[3]), .test_mode(test_mode), .clk_out(spi_clk));
 
--- a/rtl/ocala_core.sv
+++ b/rtl/ocala_core.sv
@@ -23,6 +23,7 @@
   logic        sen_rise_clk;
   logic        sen_fall_clk;
   logic        res_clk_g;
+  logic        res_fwd_clk;
   logic        spi_clk;
   logic        core_rst_n;
   logic        sen_rst_n;
@@ -45,6 +46,7 @@
     .sen_rise_clk (sen_rise_clk),
     .sen_fall_clk (sen_fall_clk),
     .res_clk_g    (res_clk_g),
+    .res_fwd_clk  (res_fwd_clk),
     .spi_clk      (spi_clk),
     .core_rst_n   (core_rst_n),
     .sen_rst_n    (sen_rst_n),
@@ -53,7 +55,7 @@
     .rx_clear     (rx_clear)
   );
 
-  assign res_clk = res_clk_g;
+  assign res_clk = res_fwd_clk;
   assign gate_test = scan_en | test_mode;
 
   // receiver
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -44,7 +44,7 @@
   localparam logic [6:0] ADDR_SHOT_COUNT   = 7'h07;
   localparam logic [6:0] ADDR_BIST_FAIL    = 7'h08;
   localparam logic [6:0] ADDR_REJECT_LIMIT = 7'h09;
-  localparam logic [15:0] DESIGN_ID        = 16'h0F02;
+  localparam logic [15:0] DESIGN_ID        = 16'h0F03;
 
   logic        req_sync;
   logic        req_seen_q;
