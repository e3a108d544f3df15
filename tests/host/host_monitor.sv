`timescale 1ns/1ps

module host_monitor;

  localparam realtime SETUP_NS = 7.5;
  localparam realtime HOLD_NS = 2.0;
  localparam int BITS = 17;

  wire [BITS-1:0] port = {ocala_fpr_tb.res_valid, ocala_fpr_tb.res_d};
  wire watching = ocala_fpr_tb.monitor_on && ocala_fpr_tb.rst_n === 1'b1 && ocala_fpr_tb.test_mode === 1'b0;

  logic [BITS-1:0] previous = '0;
  realtime changed [BITS];
  realtime capture = -1.0e9;
  int setup_violations [BITS];
  int hold_violations [BITS];
  int captures = 0;
  int changes = 0;
  realtime setup_worst = 1.0e9;
  realtime hold_worst = 1.0e9;
  realtime lag_min = 1.0e9;
  realtime lag_max = -1.0e9;

  function automatic string bit_name(int index);
    return (index == BITS - 1) ? "res_valid" : $sformatf("res_d[%0d]", index);
  endfunction

  initial
    for (int b = 0; b < BITS; b++) begin
      changed[b] = -1.0e9;
      setup_violations[b] = 0;
      hold_violations[b] = 0;
    end

  // setup at the capturing edge, over the bits that moved since the edge before
  always @(posedge ocala_fpr_tb.res_clk) begin
    if (watching && capture > 0.0) begin
      captures++;
      for (int b = 0; b < BITS; b++)
        if (changed[b] > capture) begin
          realtime margin;
          margin = $realtime - changed[b] - SETUP_NS;
          if (margin < setup_worst)
            setup_worst = margin;
          if (margin < 0.0) begin
            setup_violations[b]++;
            if (setup_violations[b] <= 3)
              $display("HOST setup %0.3f ns: %s changed %0.3f ns before the res_clk edge", $realtime, bit_name(b),
                       $realtime - changed[b]);
          end
        end
    end
    capture = $realtime;
  end

  // hold against the last capturing edge, for every transition a bit makes, glitches and X included
  always @(port) begin
    for (int b = 0; b < BITS; b++)
      if (port[b] !== previous[b]) begin
        changed[b] = $realtime;
        if (watching && capture > 0.0) begin
          realtime lag;
          lag = $realtime - capture;
          changes++;
          lag_min = (lag < lag_min) ? lag : lag_min;
          lag_max = (lag > lag_max) ? lag : lag_max;
          if (lag - HOLD_NS < hold_worst)
            hold_worst = lag - HOLD_NS;
          if (lag < HOLD_NS) begin
            hold_violations[b]++;
            if (hold_violations[b] <= 3)
              $display("HOST hold %0.3f ns: %s changed %0.3f ns after the res_clk edge", $realtime, bit_name(b), lag);
          end
        end
      end
    previous = port;
  end

  final begin
    int setup_total;
    int hold_total;

    setup_total = 0;
    hold_total = 0;
    for (int b = 0; b < BITS; b++) begin
      setup_total += setup_violations[b];
      hold_total += hold_violations[b];
      if (setup_violations[b] != 0 || hold_violations[b] != 0)
        $display("HOST bit %s: %0d setup, %0d hold violations", bit_name(b), setup_violations[b],
                 hold_violations[b]);
    end
    $display("HOST %0d captures, %0d transitions, data moved %0.3f to %0.3f ns after the res_clk edge", captures,
             changes, lag_min, lag_max);
    $display("HOST worst margins: setup %0.3f ns, hold %0.3f ns", setup_worst, hold_worst);
    $display("HOST %0d rows and %0d results compared with the model", ocala_fpr_tb.row_log.size(),
             ocala_fpr_tb.results_checked);
    $display("HOST violations: %0d setup, %0d hold", setup_total, hold_total);
    if (setup_total == 0 && hold_total == 0 && captures > 0 && changes > 0 && ocala_fpr_tb.results_checked > 0)
      $display("HOST PASS");
    else
      $display("HOST FAIL");
  end

endmodule
