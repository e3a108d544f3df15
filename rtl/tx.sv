module tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        res_push,
  input  logic [31:0] res_word,
  output logic        evt_tx_overflow,

  input  logic        res_clk_g,
  input  logic        res_rst_n,
  output logic [15:0] res_d_func,
  output logic        res_valid
);

  localparam int DEPTH = 64;
  localparam logic [5:0] LAST = 6'(DEPTH - 1);

  logic              test_en;
  logic [5:0]        wr_index_q;
  logic              wr_lap_q;
  logic [5:0]        rd_index_q;
  logic              rd_lap_q;
  logic [5:0]        rd_index_seen_q;
  logic              rd_lap_seen_q;
  logic [5:0]        wr_index_seen_q;
  logic              wr_lap_seen_q;
  logic              full;
  logic              empty;
  logic              write;
  logic [15:0]       res_d_q;
  logic              res_valid_q;
  logic [DEPTH-1:0]  entry_clk;
  logic [31:0]       entry [DEPTH];
  logic [31:0]       head_word;
  logic              second_beat_q;

  assign test_en = scan_en;

  // the pointers cross without synchronisers, and each side reads a copy of the other's pointer
  // because clk_res comes from a divider register and a simulation without delays may show
  // either value on the edges that the two clocks share
  assign full = (wr_index_q == rd_index_seen_q) & (wr_lap_q != rd_lap_seen_q);
  assign empty = (wr_index_seen_q == rd_index_q) & (wr_lap_seen_q == rd_lap_q);

  // write side
  assign write = res_push & ~full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_index_seen_q <= 6'd0;
      rd_lap_seen_q <= 1'b0;
    end else begin
      rd_index_seen_q <= rd_index_q;
      rd_lap_seen_q <= rd_lap_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_index_q <= 6'd0;
      wr_lap_q <= 1'b0;
    end else if (write) begin
      if (wr_index_q == LAST) begin
        wr_index_q <= 6'd0;
        wr_lap_q <= ~wr_lap_q;
      end else begin
        wr_index_q <= wr_index_q + 6'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_tx_overflow <= 1'b0;
    end else begin
      evt_tx_overflow <= res_push & full;
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    clock_gate u_gate (
      .clk     (clk),
      .en      (write && (wr_index_q == k)),
      .test_en (test_en),
      .gclk    (entry_clk[k])
    );

    logic [31:0] word_q;

    always_ff @(posedge entry_clk[k]) begin
      word_q <= res_word;
    end

    assign entry[k] = word_q;
  end

  // read side, two beats per result
  always_comb begin
    head_word = 32'd0;
    for (int k = 0; k < DEPTH; k++) begin
      head_word = head_word | (entry[k] & {32{rd_index_q == 6'(k)}});
    end
  end

  always_ff @(posedge res_clk_g or negedge res_rst_n) begin
    if (!res_rst_n) begin
      wr_index_seen_q <= 6'd0;
      wr_lap_seen_q <= 1'b0;
    end else begin
      wr_index_seen_q <= wr_index_q;
      wr_lap_seen_q <= wr_lap_q;
    end
  end

  always_ff @(posedge res_clk_g or negedge res_rst_n) begin
    if (!res_rst_n) begin
      rd_index_q <= 6'd0;
      rd_lap_q <= 1'b0;
      second_beat_q <= 1'b0;
      res_d_q <= 16'd0;
      res_valid_q <= 1'b0;
    end else if (second_beat_q) begin
      res_d_q <= head_word[15:0];
      res_valid_q <= 1'b1;
      second_beat_q <= 1'b0;
      if (rd_index_q == LAST) begin
        rd_index_q <= 6'd0;
        rd_lap_q <= ~rd_lap_q;
      end else begin
        rd_index_q <= rd_index_q + 6'd1;
      end
    end else if (!empty) begin
      res_d_q <= head_word[31:16];
      res_valid_q <= 1'b1;
      second_beat_q <= 1'b1;
    end else begin
      res_d_q <= 16'd0;
      res_valid_q <= 1'b0;
    end
  end

  // outputs held low for the whole reset, also before the registers have taken their reset
  assign res_d_func = res_d_q & {16{res_rst_n}};
  assign res_valid = res_valid_q & res_rst_n;

endmodule
