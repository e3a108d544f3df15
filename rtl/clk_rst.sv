module clk_rst (
  input  logic       clk,
  input  logic       sen_clk,
  input  logic       spi_sclk,
  input  logic       rst_n,
  input  logic       spi_cs_n,
  input  logic       test_mode,
  input  logic [3:0] scan_clk,
  input  logic       rx_hold,

  output logic [3:0] clk_g,
  output logic       sen_rise_clk,
  output logic       sen_fall_clk,
  output logic       res_clk_g,
  output logic       res_fwd_clk,
  output logic       spi_clk,

  output logic       core_rst_n,
  output logic       sen_rst_n,
  output logic       res_rst_n,
  output logic       spi_rst_n,
  output logic       rx_clear
);

  logic sen_clk_n;
  logic res_div_q;
  logic res_div_clk;
  logic core_clk2_n;
  logic res_phase_clk;
  logic res_phase_q;
  logic res_phase_rst_n;
  logic core_rst_sync_n;
  logic sen_hold_rst_n;
  logic sen_rst_sync_n;
  logic res_rst_sync_n;
  logic spi_frame_rst_n;
  logic rx_hold_func;

  // core clock roots
  clock_mux u_core_mux0 (.clk_func(clk), .clk_test(scan_clk[0]), .test_mode(test_mode), .clk_out(clk_g[0]));
  clock_mux u_core_mux1 (.clk_func(clk), .clk_test(scan_clk[1]), .test_mode(test_mode), .clk_out(clk_g[1]));
  clock_mux u_core_mux2 (.clk_func(clk), .clk_test(scan_clk[2]), .test_mode(test_mode), .clk_out(clk_g[2]));
  clock_mux u_core_mux3 (.clk_func(clk), .clk_test(scan_clk[3]), .test_mode(test_mode), .clk_out(clk_g[3]));

  // sensor clock, both edges
  clock_mux u_sen_rise_mux (.clk_func(sen_clk), .clk_test(scan_clk[0]), .test_mode(test_mode), .clk_out(sen_rise_clk));

  sg13g2_inv_1 u_sen_inv (.A(sen_clk), .Y(sen_clk_n));

  clock_mux u_sen_fall_mux (.clk_func(sen_clk_n), .clk_test(scan_clk[0]), .test_mode(test_mode), .clk_out(sen_fall_clk));

  // result clock, divided by two
  always_ff @(posedge clk_g[2] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      res_div_q <= 1'b0;
    end else begin
      res_div_q <= ~res_div_q;
    end
  end

  sg13g2_buf_2 u_res_buf (.A(res_div_q), .X(res_div_clk));

  // the test mux sits after the divider so that the result registers see every scan pulse
  clock_mux u_res_mux (.clk_func(res_div_clk), .clk_test(scan_clk[2]), .test_mode(test_mode), .clk_out(res_clk_g));

  // forwarded result clock, a quarter period of clk_res ahead of the result data
  // The phase register takes the divider on the falling edge of the core clock, so res_clk
  // rises half a core cycle before clk_res and the host's capture edge falls in the middle of
  // each beat. In test mode the register shifts on the rising edge like the rest of group 2.
  sg13g2_inv_1 u_res_phase_inv (.A(clk_g[2]), .Y(core_clk2_n));

  clock_mux u_res_phase_mux (.clk_func(core_clk2_n), .clk_test(clk_g[2]), .test_mode(test_mode), .clk_out(res_phase_clk));

  // The phase register's reset recovery has half a core cycle, so its reset comes from a
  // multiplexer of its own beside the synchroniser rather than from the core reset tree.
  sg13g2_mux2_1 u_res_phase_rst_mux (.A0(core_rst_sync_n), .A1(rst_n), .S(test_mode), .X(res_phase_rst_n));

  always_ff @(posedge res_phase_clk or negedge res_phase_rst_n) begin
    if (!res_phase_rst_n) begin
      res_phase_q <= 1'b0;
    end else begin
      res_phase_q <= ~res_div_q;
    end
  end

  // the res_clk pad carries scan_clk2 in test mode, as the result registers see it
  clock_mux u_res_fwd_mux (.clk_func(res_phase_q), .clk_test(res_clk_g), .test_mode(test_mode), .clk_out(res_fwd_clk));

  // spi clock
  clock_mux u_spi_mux (.clk_func(spi_sclk), .clk_test(scan_clk[3]), .test_mode(test_mode), .clk_out(spi_clk));

  // core reset
  sync_cell u_core_rst_sync (.clk(clk_g[3]), .rst_n(rst_n), .d(1'b1), .q(core_rst_sync_n));

  sg13g2_mux2_1 u_core_rst_mux (.A0(core_rst_sync_n), .A1(rst_n), .S(test_mode), .X(core_rst_n));

  // receiver reset
  assign rx_hold_func = rx_hold & ~test_mode;
  assign sen_hold_rst_n = rst_n & ~rx_hold_func;

  sync_cell u_sen_rst_sync (.clk(sen_rise_clk), .rst_n(sen_hold_rst_n), .d(1'b1), .q(sen_rst_sync_n));

  sg13g2_mux2_1 u_sen_rst_mux (.A0(sen_rst_sync_n), .A1(rst_n), .S(test_mode), .X(sen_rst_n));

  assign rx_clear = rx_hold_func;

  // result port reset
  sync_cell u_res_rst_sync (.clk(res_clk_g), .rst_n(rst_n), .d(1'b1), .q(res_rst_sync_n));

  sg13g2_mux2_1 u_res_rst_mux (.A0(res_rst_sync_n), .A1(rst_n), .S(test_mode), .X(res_rst_n));

  // spi frame reset: no synchroniser, because spi_sclk runs only while spi_cs_n is low
  assign spi_frame_rst_n = rst_n & ~spi_cs_n;

  sg13g2_mux2_1 u_spi_rst_mux (.A0(spi_frame_rst_n), .A1(rst_n), .S(test_mode), .X(spi_rst_n));

endmodule
