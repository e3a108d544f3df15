module ocala_core #(
  parameter int RING_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sen_clk,
  input  logic [7:0]  sen_d0,
  input  logic [7:0]  sen_d1,
  output logic [15:0] res_d,
  output logic        res_valid,
  output logic        res_clk,
  input  logic        spi_cs_n,
  input  logic        spi_sclk,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_clk
);

  // clocks and resets
  logic [3:0]  clk_g;
  logic        sen_rise_clk;
  logic        sen_fall_clk;
  logic        res_clk_g;
  logic        res_fwd_clk;
  logic        spi_clk;
  logic        core_rst_n;
  logic        sen_rst_n;
  logic        res_rst_n;
  logic        spi_rst_n;
  logic        rx_clear;
  logic        rx_hold;
  logic        gate_test;

  clk_rst u_clk_rst (
    .clk          (clk),
    .sen_clk      (sen_clk),
    .spi_sclk     (spi_sclk),
    .rst_n        (rst_n),
    .spi_cs_n     (spi_cs_n),
    .test_mode    (test_mode),
    .scan_clk     (scan_clk),
    .rx_hold      (rx_hold),
    .clk_g        (clk_g),
    .sen_rise_clk (sen_rise_clk),
    .sen_fall_clk (sen_fall_clk),
    .res_clk_g    (res_clk_g),
    .res_fwd_clk  (res_fwd_clk),
    .spi_clk      (spi_clk),
    .core_rst_n   (core_rst_n),
    .sen_rst_n    (sen_rst_n),
    .res_rst_n    (res_rst_n),
    .spi_rst_n    (spi_rst_n),
    .rx_clear     (rx_clear)
  );

  assign res_clk = res_fwd_clk;
  assign gate_test = scan_en;

  // receiver
  logic [15:0] word_even;
  logic [15:0] word_odd;
  logic        fifo_valid;
  logic [15:0] fifo_even;
  logic [15:0] fifo_odd;
  logic        fifo_pop;
  logic        evt_rx_overflow;
  logic        pair_valid;
  logic        pair_start;
  logic [15:0] pair_even;
  logic [15:0] pair_odd;
  logic        pair_ready;

  rx_lane u_rx_lane0 (
    .sen_rise_clk (sen_rise_clk),
    .sen_rst_n    (sen_rst_n),
    .sen_d        (sen_d0),
    .word         (word_even)
  );

  rx_lane u_rx_lane1 (
    .sen_rise_clk (sen_rise_clk),
    .sen_rst_n    (sen_rst_n),
    .sen_d        (sen_d1),
    .word         (word_odd)
  );

  rx_fifo u_rx_fifo (
    .sen_rise_clk (sen_rise_clk),
    .sen_fall_clk (sen_fall_clk),
    .sen_rst_n    (sen_rst_n),
    .word_even    (word_even),
    .word_odd     (word_odd),
    .clk          (clk_g[0]),
    .rst_n        (core_rst_n),
    .rx_clear     (rx_clear),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .rd_valid     (fifo_valid),
    .rd_even      (fifo_even),
    .rd_odd       (fifo_odd),
    .rd_pop       (fifo_pop),
    .rx_overflow  (evt_rx_overflow)
  );

  rx_merge u_rx_merge (
    .clk        (clk_g[0]),
    .rst_n      (core_rst_n),
    .rx_clear   (rx_clear),
    .fifo_valid (fifo_valid),
    .fifo_even  (fifo_even),
    .fifo_odd   (fifo_odd),
    .fifo_pop   (fifo_pop),
    .pair_valid (pair_valid),
    .pair_start (pair_start),
    .pair_even  (pair_even),
    .pair_odd   (pair_odd),
    .pair_ready (pair_ready)
  );

  // issue
  logic        row_map_clear;
  logic        row_done;
  logic [4:0]  row_done_index;
  logic        state_read_a;
  logic        state_read_b;
  logic [8:0]  state_read_addr;
  logic        ring_read_next_a;
  logic        ring_read_next_b;
  logic [8:0]  ring_read_next_addr_a;
  logic [8:0]  ring_read_next_addr_b;
  logic        pixel_valid;
  logic [13:0] pixel_time;
  logic        pixel_hit;
  logic [4:0]  pixel_row;
  logic [4:0]  pixel_column;
  logic        pixel_closing;
  logic        pixel_fresh;
  logic        evt_short_shot;
  logic        evt_long_shot;
  logic [15:0] shot_cycles;
  logic [15:0] shot_count;
  logic        shot_count_load;
  logic [15:0] shot_count_value;

  // the marker bits stay in the receiver
  issue u_issue (
    .clk                   (clk_g[0]),
    .test_en               (gate_test),
    .rst_n                 (core_rst_n),
    .rx_clear              (rx_clear),
    .pair_valid            (pair_valid),
    .pair_start            (pair_start),
    .pair_even             (pair_even[14:0]),
    .pair_odd              (pair_odd[14:0]),
    .pair_ready            (pair_ready),
    .row_map_clear         (row_map_clear),
    .row_done              (row_done),
    .row_done_index        (row_done_index),
    .state_read_a          (state_read_a),
    .state_read_b          (state_read_b),
    .state_read_addr       (state_read_addr),
    .ring_read_next_a      (ring_read_next_a),
    .ring_read_next_b      (ring_read_next_b),
    .ring_read_next_addr_a (ring_read_next_addr_a),
    .ring_read_next_addr_b (ring_read_next_addr_b),
    .pixel_valid           (pixel_valid),
    .pixel_time            (pixel_time),
    .pixel_hit             (pixel_hit),
    .pixel_row             (pixel_row),
    .pixel_column          (pixel_column),
    .pixel_closing         (pixel_closing),
    .pixel_fresh           (pixel_fresh),
    .evt_short_shot        (evt_short_shot),
    .evt_long_shot         (evt_long_shot),
    .shot_cycles           (shot_cycles),
    .shot_count            (shot_count),
    .shot_count_load       (shot_count_load),
    .shot_count_value      (shot_count_value)
  );

  // censor and row buffers
  logic [13:0] window_min;
  logic [13:0] window_max;
  logic [7:0]  window_step;
  logic [3:0]  reject_limit;
  logic [31:0] state_a_lo_rdata;
  logic [31:0] state_a_hi_rdata;
  logic [31:0] state_b_lo_rdata;
  logic [31:0] state_b_hi_rdata;
  logic [13:0] up_est;
  logic        up_valid;
  logic        state_write_a;
  logic        state_write_b;
  logic        state_write_hi_a;
  logic        state_write_hi_b;
  logic [8:0]  state_write_addr;
  logic [31:0] state_wdata_lo;
  logic [31:0] state_wdata_hi;
  logic        new_valid;
  logic        new_bank;
  logic [4:0]  new_column;
  logic [13:0] new_est;
  logic        new_est_valid;
  logic [13:0] window_lo;
  logic [13:0] window_hi;
  logic        survivor_keep;
  logic [13:0] survivor_time;
  logic [3:0]  survivor_slot;
  logic        survivor_fresh;
  logic [8:0]  survivor_addr;
  logic        side_valid;
  logic        side_group;
  logic        side_row_start;
  logic [10:0] side_mean_gap;
  logic        hist_hit;
  logic [3:0]  hist_bin;
  logic        hist_shot_end;

  censor #(
    .RING_DEPTH (RING_DEPTH)
  ) u_censor (
    .clk              (clk_g[0]),
    .test_en          (gate_test),
    .rst_n            (core_rst_n),
    .pixel_valid      (pixel_valid),
    .pixel_time       (pixel_time),
    .pixel_hit        (pixel_hit),
    .pixel_row        (pixel_row),
    .pixel_column     (pixel_column),
    .pixel_closing    (pixel_closing),
    .pixel_fresh      (pixel_fresh),
    .window_min       (window_min),
    .window_max       (window_max),
    .window_step      (window_step),
    .reject_limit     (reject_limit),
    .state_a_lo       (state_a_lo_rdata),
    .state_a_hi       (state_a_hi_rdata),
    .state_b_lo       (state_b_lo_rdata),
    .state_b_hi       (state_b_hi_rdata),
    .up_est           (up_est),
    .up_valid         (up_valid),
    .state_write_a    (state_write_a),
    .state_write_b    (state_write_b),
    .state_write_hi_a (state_write_hi_a),
    .state_write_hi_b (state_write_hi_b),
    .state_write_addr (state_write_addr),
    .state_wdata_lo   (state_wdata_lo),
    .state_wdata_hi   (state_wdata_hi),
    .row_done         (row_done),
    .row_done_index   (row_done_index),
    .new_valid        (new_valid),
    .new_bank         (new_bank),
    .new_column       (new_column),
    .new_est          (new_est),
    .new_est_valid    (new_est_valid),
    .window_lo        (window_lo),
    .window_hi        (window_hi),
    .survivor_keep    (survivor_keep),
    .survivor_time    (survivor_time),
    .survivor_slot    (survivor_slot),
    .survivor_fresh   (survivor_fresh),
    .survivor_addr    (survivor_addr),
    .side_valid       (side_valid),
    .side_group       (side_group),
    .side_row_start   (side_row_start),
    .side_mean_gap    (side_mean_gap),
    .hist_hit         (hist_hit),
    .hist_bin         (hist_bin),
    .hist_shot_end    (hist_shot_end)
  );

  rowbuf u_rowbuf (
    .clk             (clk_g[0]),
    .test_en         (gate_test),
    .write_en        (new_valid),
    .write_bank      (new_bank),
    .write_column    (new_column),
    .write_est       (new_est),
    .write_est_valid (new_est_valid),
    .read_row        (pixel_row),
    .read_column     (pixel_column),
    .up_est          (up_est),
    .up_valid        (up_valid)
  );

  // memory bist bus
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [11:0] bist_fail_map;
  logic        bist_en;
  logic        bist_access;
  logic        bist_write;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;
  logic [11:0] bist_fail;

  // state srams

  sram_tp512x32 state_a_lo (
    .clk         (clk_g[0]),
    .test_en     (gate_test),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n),
    .rd_en       (state_read_a),
    .rd_addr     (state_read_addr),
    .rdata       (state_a_lo_rdata),
    .wr_en       (state_write_a),
    .wr_addr     (state_write_addr),
    .wdata       (state_wdata_lo),
    .wmask       ({32{1'b1}}),
    .bist_en     (bist_en),
    .bist_access (bist_access),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[8])
  );

  sram_tp512x32 state_a_hi (
    .clk         (clk_g[0]),
    .test_en     (gate_test),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n),
    .rd_en       (state_read_a),
    .rd_addr     (state_read_addr),
    .rdata       (state_a_hi_rdata),
    .wr_en       (state_write_hi_a),
    .wr_addr     (state_write_addr),
    .wdata       (state_wdata_hi),
    .wmask       ({32{1'b1}}),
    .bist_en     (bist_en),
    .bist_access (bist_access),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[9])
  );

  sram_tp512x32 state_b_lo (
    .clk         (clk_g[0]),
    .test_en     (gate_test),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n),
    .rd_en       (state_read_b),
    .rd_addr     (state_read_addr),
    .rdata       (state_b_lo_rdata),
    .wr_en       (state_write_b),
    .wr_addr     (state_write_addr),
    .wdata       (state_wdata_lo),
    .wmask       ({32{1'b1}}),
    .bist_en     (bist_en),
    .bist_access (bist_access),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[10])
  );

  sram_tp512x32 state_b_hi (
    .clk         (clk_g[0]),
    .test_en     (gate_test),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n),
    .rd_en       (state_read_b),
    .rd_addr     (state_read_addr),
    .rdata       (state_b_hi_rdata),
    .wr_en       (state_write_hi_b),
    .wr_addr     (state_write_addr),
    .wdata       (state_wdata_hi),
    .wmask       ({32{1'b1}}),
    .bist_en     (bist_en),
    .bist_access (bist_access),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[11])
  );


  // ring banks and their slices

  logic [3:0]        ring_en_a;
  logic [3:0]        ring_write_a;
  logic [3:0][8:0]   ring_addr_a;
  logic [3:0][63:0]  ring_wdata_a;
  logic [3:0][63:0]  ring_wmask_a;
  logic [3:0][63:0]  ring_rdata_a;
  logic [3:0][15:0]  partial_sum_a;
  logic [3:0][2:0]   partial_count_a;

  logic [3:0]        ring_en_b;
  logic [3:0]        ring_write_b;
  logic [3:0][8:0]   ring_addr_b;
  logic [3:0][63:0]  ring_wdata_b;
  logic [3:0][63:0]  ring_wmask_b;
  logic [3:0][63:0]  ring_rdata_b;
  logic [3:0][15:0]  partial_sum_b;
  logic [3:0][2:0]   partial_count_b;


  ring_slice #(
    .BANK (0)
  ) u_slice_a0 (
    .clk            (clk_g[1]),
    .test_en        (gate_test),
    .rst_n          (core_rst_n),
    .read_next      (ring_read_next_a),
    .read_next_addr (ring_read_next_addr_a),
    .rdata          (ring_rdata_a[0]),
    .window_lo      (window_lo),
    .window_hi      (window_hi),
    .survivor_keep  (survivor_keep),
    .survivor_time  (survivor_time),
    .survivor_slot  (survivor_slot),
    .survivor_fresh (survivor_fresh),
    .survivor_addr  (survivor_addr),
    .mem_en         (ring_en_a[0]),
    .mem_write      (ring_write_a[0]),
    .mem_addr       (ring_addr_a[0]),
    .mem_wdata      (ring_wdata_a[0]),
    .mem_wmask      (ring_wmask_a[0]),
    .partial_sum    (partial_sum_a[0]),
    .partial_count  (partial_count_a[0])
  );

  sram_sp512x64 ring_a0 (
    .clk         (clk_g[1]),
    .test_en     (gate_test),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n),
    .en          (ring_en_a[0]),
    .write       (ring_write_a[0]),
    .addr        (ring_addr_a[0]),
    .wdata       (ring_wdata_a[0]),
    .wmask       (ring_wmask_a[0]),
    .rdata       (ring_rdata_a[0]),
    .bist_en     (bist_en),
    .bist_access (bist_access),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  ring_slice #(
    .BANK (1)
  ) u_slice_a1 (
    .clk            (clk_g[1]),
    .test_en        (gate_test),
    .rst_n          (core_rst_n),
    .read_next      (ring_read_next_a),
    .read_next_addr (ring_read_next_addr_a),
    .rdata          (ring_rdata_a[1]),
    .window_lo      (window_lo),
    .window_hi      (window_hi),
    .survivor_keep  (survivor_keep),
    .survivor_time  (survivor_time),
    .survivor_slot  (survivor_slot),
    .survivor_fresh (survivor_fresh),
    .survivor_addr  (survivor_addr),
    .mem_en         (ring_en_a[1]),
    .mem_write      (ring_write_a[1]),
    .mem_addr       (ring_addr_a[1]),
    .mem_wdata      (ring_wdata_a[1]),
    .mem_wmask      (ring_wmask_a[1]),
    .partial_sum    (partial_sum_a[1]),
    .partial_count  (partial_count_a[1])
  );

  sram_sp512x64 ring_a1 (
    .clk         (clk_g[1]),
    .test_en     (gate_test),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n),
    .en          (ring_en_a[1]),
    .write       (ring_write_a[1]),
    .addr        (ring_addr_a[1]),
    .wdata       (ring_wdata_a[1]),
    .wmask       (ring_wmask_a[1]),
    .rdata       (ring_rdata_a[1]),
    .bist_en     (bist_en),
    .bist_access (bist_access),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  ring_slice #(
    .BANK (2)
  ) u_slice_a2 (
    .clk            (clk_g[1]),
    .test_en        (gate_test),
    .rst_n          (core_rst_n),
    .read_next      (ring_read_next_a),
    .read_next_addr (ring_read_next_addr_a),
    .rdata          (ring_rdata_a[2]),
    .window_lo      (window_lo),
    .window_hi      (window_hi),
    .survivor_keep  (survivor_keep),
    .survivor_time  (survivor_time),
    .survivor_slot  (survivor_slot),
    .survivor_fresh (survivor_fresh),
    .survivor_addr  (survivor_addr),
    .mem_en         (ring_en_a[2]),
    .mem_write      (ring_write_a[2]),
    .mem_addr       (ring_addr_a[2]),
    .mem_wdata      (ring_wdata_a[2]),
    .mem_wmask      (ring_wmask_a[2]),
    .partial_sum    (partial_sum_a[2]),
    .partial_count  (partial_count_a[2])
  );

  sram_sp512x64 ring_a2 (
    .clk         (clk_g[1]),
    .test_en     (gate_test),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n),
    .en          (ring_en_a[2]),
    .write       (ring_write_a[2]),
    .addr        (ring_addr_a[2]),
    .wdata       (ring_wdata_a[2]),
    .wmask       (ring_wmask_a[2]),
    .rdata       (ring_rdata_a[2]),
    .bist_en     (bist_en),
    .bist_access (bist_access),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2])
  );

  ring_slice #(
    .BANK (3)
  ) u_slice_a3 (
    .clk            (clk_g[1]),
    .test_en        (gate_test),
    .rst_n          (core_rst_n),
    .read_next      (ring_read_next_a),
    .read_next_addr (ring_read_next_addr_a),
    .rdata          (ring_rdata_a[3]),
    .window_lo      (window_lo),
    .window_hi      (window_hi),
    .survivor_keep  (survivor_keep),
    .survivor_time  (survivor_time),
    .survivor_slot  (survivor_slot),
    .survivor_fresh (survivor_fresh),
    .survivor_addr  (survivor_addr),
    .mem_en         (ring_en_a[3]),
    .mem_write      (ring_write_a[3]),
    .mem_addr       (ring_addr_a[3]),
    .mem_wdata      (ring_wdata_a[3]),
    .mem_wmask      (ring_wmask_a[3]),
    .partial_sum    (partial_sum_a[3]),
    .partial_count  (partial_count_a[3])
  );

  sram_sp512x64 ring_a3 (
    .clk         (clk_g[1]),
    .test_en     (gate_test),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n),
    .en          (ring_en_a[3]),
    .write       (ring_write_a[3]),
    .addr        (ring_addr_a[3]),
    .wdata       (ring_wdata_a[3]),
    .wmask       (ring_wmask_a[3]),
    .rdata       (ring_rdata_a[3]),
    .bist_en     (bist_en),
    .bist_access (bist_access),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[3])
  );

  ring_slice #(
    .BANK (0)
  ) u_slice_b0 (
    .clk            (clk_g[1]),
    .test_en        (gate_test),
    .rst_n          (core_rst_n),
    .read_next      (ring_read_next_b),
    .read_next_addr (ring_read_next_addr_b),
    .rdata          (ring_rdata_b[0]),
    .window_lo      (window_lo),
    .window_hi      (window_hi),
    .survivor_keep  (survivor_keep),
    .survivor_time  (survivor_time),
    .survivor_slot  (survivor_slot),
    .survivor_fresh (survivor_fresh),
    .survivor_addr  (survivor_addr),
    .mem_en         (ring_en_b[0]),
    .mem_write      (ring_write_b[0]),
    .mem_addr       (ring_addr_b[0]),
    .mem_wdata      (ring_wdata_b[0]),
    .mem_wmask      (ring_wmask_b[0]),
    .partial_sum    (partial_sum_b[0]),
    .partial_count  (partial_count_b[0])
  );

  sram_sp512x64 ring_b0 (
    .clk         (clk_g[1]),
    .test_en     (gate_test),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n),
    .en          (ring_en_b[0]),
    .write       (ring_write_b[0]),
    .addr        (ring_addr_b[0]),
    .wdata       (ring_wdata_b[0]),
    .wmask       (ring_wmask_b[0]),
    .rdata       (ring_rdata_b[0]),
    .bist_en     (bist_en),
    .bist_access (bist_access),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[4])
  );

  ring_slice #(
    .BANK (1)
  ) u_slice_b1 (
    .clk            (clk_g[1]),
    .test_en        (gate_test),
    .rst_n          (core_rst_n),
    .read_next      (ring_read_next_b),
    .read_next_addr (ring_read_next_addr_b),
    .rdata          (ring_rdata_b[1]),
    .window_lo      (window_lo),
    .window_hi      (window_hi),
    .survivor_keep  (survivor_keep),
    .survivor_time  (survivor_time),
    .survivor_slot  (survivor_slot),
    .survivor_fresh (survivor_fresh),
    .survivor_addr  (survivor_addr),
    .mem_en         (ring_en_b[1]),
    .mem_write      (ring_write_b[1]),
    .mem_addr       (ring_addr_b[1]),
    .mem_wdata      (ring_wdata_b[1]),
    .mem_wmask      (ring_wmask_b[1]),
    .partial_sum    (partial_sum_b[1]),
    .partial_count  (partial_count_b[1])
  );

  sram_sp512x64 ring_b1 (
    .clk         (clk_g[1]),
    .test_en     (gate_test),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n),
    .en          (ring_en_b[1]),
    .write       (ring_write_b[1]),
    .addr        (ring_addr_b[1]),
    .wdata       (ring_wdata_b[1]),
    .wmask       (ring_wmask_b[1]),
    .rdata       (ring_rdata_b[1]),
    .bist_en     (bist_en),
    .bist_access (bist_access),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[5])
  );

  ring_slice #(
    .BANK (2)
  ) u_slice_b2 (
    .clk            (clk_g[1]),
    .test_en        (gate_test),
    .rst_n          (core_rst_n),
    .read_next      (ring_read_next_b),
    .read_next_addr (ring_read_next_addr_b),
    .rdata          (ring_rdata_b[2]),
    .window_lo      (window_lo),
    .window_hi      (window_hi),
    .survivor_keep  (survivor_keep),
    .survivor_time  (survivor_time),
    .survivor_slot  (survivor_slot),
    .survivor_fresh (survivor_fresh),
    .survivor_addr  (survivor_addr),
    .mem_en         (ring_en_b[2]),
    .mem_write      (ring_write_b[2]),
    .mem_addr       (ring_addr_b[2]),
    .mem_wdata      (ring_wdata_b[2]),
    .mem_wmask      (ring_wmask_b[2]),
    .partial_sum    (partial_sum_b[2]),
    .partial_count  (partial_count_b[2])
  );

  sram_sp512x64 ring_b2 (
    .clk         (clk_g[1]),
    .test_en     (gate_test),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n),
    .en          (ring_en_b[2]),
    .write       (ring_write_b[2]),
    .addr        (ring_addr_b[2]),
    .wdata       (ring_wdata_b[2]),
    .wmask       (ring_wmask_b[2]),
    .rdata       (ring_rdata_b[2]),
    .bist_en     (bist_en),
    .bist_access (bist_access),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[6])
  );

  ring_slice #(
    .BANK (3)
  ) u_slice_b3 (
    .clk            (clk_g[1]),
    .test_en        (gate_test),
    .rst_n          (core_rst_n),
    .read_next      (ring_read_next_b),
    .read_next_addr (ring_read_next_addr_b),
    .rdata          (ring_rdata_b[3]),
    .window_lo      (window_lo),
    .window_hi      (window_hi),
    .survivor_keep  (survivor_keep),
    .survivor_time  (survivor_time),
    .survivor_slot  (survivor_slot),
    .survivor_fresh (survivor_fresh),
    .survivor_addr  (survivor_addr),
    .mem_en         (ring_en_b[3]),
    .mem_write      (ring_write_b[3]),
    .mem_addr       (ring_addr_b[3]),
    .mem_wdata      (ring_wdata_b[3]),
    .mem_wmask      (ring_wmask_b[3]),
    .partial_sum    (partial_sum_b[3]),
    .partial_count  (partial_count_b[3])
  );

  sram_sp512x64 ring_b3 (
    .clk         (clk_g[1]),
    .test_en     (gate_test),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n),
    .en          (ring_en_b[3]),
    .write       (ring_write_b[3]),
    .addr        (ring_addr_b[3]),
    .wdata       (ring_wdata_b[3]),
    .wmask       (ring_wmask_b[3]),
    .rdata       (ring_rdata_b[3]),
    .bist_en     (bist_en),
    .bist_access (bist_access),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[7])
  );

  // sums and result
  logic [17:0] sum_a;
  logic [4:0]  count_a;
  logic [17:0] sum_b;
  logic [4:0]  count_b;
  logic        res_push;
  logic [31:0] res_word;

  ring_sum u_ring_sum_a (
    .clk           (clk_g[1]),
    .partial_sum   (partial_sum_a),
    .partial_count (partial_count_a),
    .sum           (sum_a),
    .count         (count_a)
  );

  ring_sum u_ring_sum_b (
    .clk           (clk_g[1]),
    .partial_sum   (partial_sum_b),
    .partial_count (partial_count_b),
    .sum           (sum_b),
    .count         (count_b)
  );

  result u_result (
    .clk            (clk_g[1]),
    .test_en        (gate_test),
    .rst_n          (core_rst_n),
    .side_valid     (side_valid),
    .side_group     (side_group),
    .side_row_start (side_row_start),
    .side_mean_gap  (side_mean_gap),
    .sum_a          (sum_a),
    .count_a        (count_a),
    .sum_b          (sum_b),
    .count_b        (count_b),
    .res_push       (res_push),
    .res_word       (res_word)
  );

  // result port
  logic        evt_tx_overflow;
  logic [15:0] res_d_func;

  tx u_tx (
    .clk             (clk_g[2]),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .res_push        (res_push),
    .res_word        (res_word),
    .evt_tx_overflow (evt_tx_overflow),
    .res_clk_g       (res_clk_g),
    .res_rst_n       (res_rst_n),
    .res_d_func      (res_d_func),
    .res_valid       (res_valid)
  );

  // scan chain outputs share the low result pads; the flow connects scan_out to the chains
  logic [7:0] scan_out;

  assign scan_out = 8'd0;

  sg13g2_mux2_2 u_scan_out_mux0 (.A0(res_d_func[0]), .A1(scan_out[0]), .S(test_mode), .X(res_d[0]));
  sg13g2_mux2_2 u_scan_out_mux1 (.A0(res_d_func[1]), .A1(scan_out[1]), .S(test_mode), .X(res_d[1]));
  sg13g2_mux2_2 u_scan_out_mux2 (.A0(res_d_func[2]), .A1(scan_out[2]), .S(test_mode), .X(res_d[2]));
  sg13g2_mux2_2 u_scan_out_mux3 (.A0(res_d_func[3]), .A1(scan_out[3]), .S(test_mode), .X(res_d[3]));
  sg13g2_mux2_2 u_scan_out_mux4 (.A0(res_d_func[4]), .A1(scan_out[4]), .S(test_mode), .X(res_d[4]));
  sg13g2_mux2_2 u_scan_out_mux5 (.A0(res_d_func[5]), .A1(scan_out[5]), .S(test_mode), .X(res_d[5]));
  sg13g2_mux2_2 u_scan_out_mux6 (.A0(res_d_func[6]), .A1(scan_out[6]), .S(test_mode), .X(res_d[6]));
  sg13g2_mux2_2 u_scan_out_mux7 (.A0(res_d_func[7]), .A1(scan_out[7]), .S(test_mode), .X(res_d[7]));

  assign res_d[15:8] = res_d_func[15:8];

  // gap histogram
  logic        hist_hold;
  logic [3:0]  hist_index;
  logic [15:0] hist_count;

  gaphist u_gaphist (
    .clk           (clk_g[2]),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .hist_hit      (hist_hit),
    .hist_bin      (hist_bin),
    .hist_shot_end (hist_shot_end),
    .hist_hold     (hist_hold),
    .hist_index    (hist_index),
    .hist_count    (hist_count)
  );

  // spi and registers
  logic        req_toggle;
  logic        req_write;
  logic [6:0]  req_addr;
  logic [15:0] req_wdata;
  logic        ack_toggle;
  logic [15:0] ack_rdata;

  spi_slave u_spi (
    .spi_clk    (spi_clk),
    .spi_rst_n  (spi_rst_n),
    .rst_n      (core_rst_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .ack_rdata  (ack_rdata)
  );

  regs u_regs (
    .clk              (clk_g[3]),
    .test_en          (gate_test),
    .rst_n            (core_rst_n),
    .req_toggle       (req_toggle),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .ack_toggle       (ack_toggle),
    .ack_rdata        (ack_rdata),
    .rx_hold          (rx_hold),
    .bist_start       (bist_start),
    .hist_hold        (hist_hold),
    .window_min       (window_min),
    .window_max       (window_max),
    .window_step      (window_step),
    .reject_limit     (reject_limit),
    .evt_short_shot   (evt_short_shot),
    .evt_long_shot    (evt_long_shot),
    .evt_rx_overflow  (evt_rx_overflow),
    .evt_tx_overflow  (evt_tx_overflow),
    .shot_cycles      (shot_cycles),
    .shot_count       (shot_count),
    .shot_count_load  (shot_count_load),
    .shot_count_value (shot_count_value),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail_map    (bist_fail_map),
    .hist_index       (hist_index),
    .hist_count       (hist_count)
  );

  mbist u_mbist (
    .clk           (clk_g[3]),
    .test_en       (gate_test),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail_map (bist_fail_map),
    .row_map_clear (row_map_clear),
    .bist_en       (bist_en),
    .bist_access   (bist_access),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail)
  );

endmodule
