module rx_fifo (
  input  logic        sen_rise_clk,
  input  logic        sen_fall_clk,
  input  logic        sen_rst_n,
  input  logic [15:0] word_even,
  input  logic [15:0] word_odd,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_clear,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        rd_valid,
  output logic [15:0] rd_even,
  output logic [15:0] rd_odd,
  input  logic        rd_pop,
  output logic        rx_overflow
);

  localparam int DEPTH = 8;

  logic              test_en;
  logic              armed_q;
  logic [3:0]        wr_bin_q;
  logic [3:0]        wr_bin_next;
  logic [3:0]        wr_gray_q;
  logic [3:0]        rd_gray_seen;
  logic              full;
  logic              write;
  logic              overflow_toggle_q;
  logic [DEPTH-1:0]  entry_clk;
  logic [31:0]       entry [DEPTH];

  logic [3:0]        rd_bin_q;
  logic [3:0]        rd_bin_next;
  logic [3:0]        rd_gray_q;
  logic [3:0]        wr_gray_sync;
  logic              empty;
  logic              overflow_sync;
  logic              overflow_seen_q;

  assign test_en = scan_en;

  // write side on the sen_clk falling edge
  // nothing is written before armed_q, because the first falling edge after reset has no low byte
  always_ff @(posedge sen_fall_clk or negedge sen_rst_n) begin
    if (!sen_rst_n) begin
      armed_q <= 1'b0;
    end else begin
      armed_q <= 1'b1;
    end
  end

  // read pointer seen by the write side
  // It is sampled on the rising edge that takes a pair's low byte and read on the falling edge
  // that writes the pair, so that a pair after a stopped sen_clk sees the pointer of that moment.
  for (genvar i = 0; i < 4; i++) begin : g_rd_gray_seen
    sync_half_cycle u_sample (.clk(sen_rise_clk), .rst_n(sen_rst_n), .d(rd_gray_q[i]), .q(rd_gray_seen[i]));
  end

  assign full = (wr_gray_q == {~rd_gray_seen[3:2], rd_gray_seen[1:0]});
  assign write = armed_q & ~full;
  assign wr_bin_next = wr_bin_q + 4'd1;

  always_ff @(posedge sen_fall_clk or negedge sen_rst_n) begin
    if (!sen_rst_n) begin
      wr_bin_q <= 4'd0;
      wr_gray_q <= 4'd0;
    end else if (write) begin
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge sen_fall_clk or negedge sen_rst_n) begin
    if (!sen_rst_n) begin
      overflow_toggle_q <= 1'b0;
    end else if (armed_q && full) begin
      overflow_toggle_q <= ~overflow_toggle_q;
    end
  end

  // entries
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    clock_gate u_gate (
      .clk     (sen_fall_clk),
      .en      (write && (wr_bin_q[2:0] == k)),
      .test_en (test_en),
      .gclk    (entry_clk[k])
    );

    logic [31:0] pair_q;

    always_ff @(posedge entry_clk[k]) begin
      pair_q <= {word_odd, word_even};
    end

    assign entry[k] = pair_q;
  end

  // read side, in clk_core
  for (genvar i = 0; i < 4; i++) begin : g_wr_gray_sync
    sync_cell u_sync (.clk(clk), .rst_n(rst_n), .d(wr_gray_q[i]), .q(wr_gray_sync[i]));
  end

  assign empty = (rd_gray_q == wr_gray_sync);
  assign rd_valid = ~empty & ~rx_clear;
  assign rd_bin_next = rd_bin_q + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin_q <= 4'd0;
      rd_gray_q <= 4'd0;
    end else if (rx_clear) begin
      rd_bin_q <= 4'd0;
      rd_gray_q <= 4'd0;
    end else if (rd_pop && rd_valid) begin
      rd_bin_q <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  assign rd_even = entry[rd_bin_q[2:0]][15:0];
  assign rd_odd = entry[rd_bin_q[2:0]][31:16];

  // overflow event
  // the receiver reset also clears the toggle, and that change is ignored while rx_clear is high
  sync_cell u_overflow_sync (.clk(clk), .rst_n(rst_n), .d(overflow_toggle_q), .q(overflow_sync));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_seen_q <= 1'b0;
      rx_overflow <= 1'b0;
    end else begin
      overflow_seen_q <= overflow_sync;
      rx_overflow <= (overflow_sync ^ overflow_seen_q) & ~rx_clear;
    end
  end

endmodule
