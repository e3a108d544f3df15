module issue (
  input  logic        clk,
  input  logic        test_en,
  input  logic        rst_n,
  input  logic        rx_clear,

  input  logic        pair_valid,
  input  logic        pair_start,
  input  logic [14:0] pair_even,
  input  logic [14:0] pair_odd,
  output logic        pair_ready,

  input  logic        row_map_clear,
  input  logic        row_done,
  input  logic [4:0]  row_done_index,

  output logic        state_read_a,
  output logic        state_read_b,
  output logic [8:0]  state_read_addr,

  output logic        ring_read_next_a,
  output logic        ring_read_next_b,
  output logic [8:0]  ring_read_next_addr_a,
  output logic [8:0]  ring_read_next_addr_b,

  output logic        pixel_valid,
  output logic [13:0] pixel_time,
  output logic        pixel_hit,
  output logic [4:0]  pixel_row,
  output logic [4:0]  pixel_column,
  output logic        pixel_closing,
  output logic        pixel_fresh,

  output logic        evt_short_shot,
  output logic        evt_long_shot,
  output logic [15:0] shot_cycles,
  output logic [15:0] shot_count,
  input  logic        shot_count_load,
  input  logic [15:0] shot_count_value
);

  localparam logic [8:0] LAST_PAIR = 9'd511;
  localparam logic [2:0] QUIET_CYCLES = 3'd7;

  logic        phase_q;
  logic        open_q;
  logic        start_q;
  logic        long_seen_q;
  logic        odd_dropped_q;
  logic [8:0]  pair_index_q;
  logic [4:0]  closing_row_q;
  logic [31:0] row_map_q;
  logic        odd_valid_q;
  logic [14:0] odd_word_q;
  logic [3:0]  pixel_pair_q;
  logic [2:0]  quiet_q;
  logic        held_q;
  logic [3:0]  hold_cycles_q;
  logic [10:0] busy_q;
  logic [10:0] shot_cycles_q;

  // a pair moves in at the end of a phase 1 cycle, so its even pixel issues in phase 0
  // and its odd pixel in the phase 1 cycle after
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  // a ring bank is written seven cycles after its read, so pixel p of a new shot must
  // not issue within seven cycles of pixel p of the shot before; after a shot of k < 8
  // pixels that holds once the last pixel is 8 - k cycles old
  logic guard;
  logic take;
  logic start;
  logic accept;
  logic odd_issue;
  logic [8:0] pair_addr;
  logic [4:0] pair_row;
  logic [15:0] shot_number;
  logic late_load;
  logic [4:0] closing_row;

  assign guard = pair_start && open_q && (10'(quiet_q) >= {pair_index_q, 1'b0});
  assign pair_ready = phase_q && !rx_clear && !guard;
  assign take = pair_valid && pair_ready;
  assign start = take && pair_start;
  assign accept = take && (pair_start || open_q);
  assign odd_issue = odd_valid_q && !rx_clear;

  assign pair_addr = pair_start ? 9'd0 : pair_index_q;
  assign pair_row = pair_addr[8:4];

  // a SHOT_COUNT write numbers the next shot, also one that starts in the cycle the write
  // lands in regs, and since its load pulse comes one cycle later, a load just after a start
  // renumbers that shot while its first pixel is still in issue
  assign shot_number = shot_count_load ? shot_count_value : shot_count;
  assign late_load = shot_count_load && start_q;
  assign closing_row = late_load ? ~shot_count_value[4:0] : closing_row_q;

  // shot and pair counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      long_seen_q <= 1'b0;
      pair_index_q <= 9'd0;
    end else if (start) begin
      open_q <= 1'b1;
      long_seen_q <= 1'b0;
      pair_index_q <= 9'd1;
    end else if (accept) begin
      open_q <= (pair_index_q != LAST_PAIR);
      pair_index_q <= pair_index_q + 9'd1;
    end else if (take) begin
      long_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      closing_row_q <= 5'd0;
    end else begin
      start_q <= start;
      closing_row_q <= start ? ~shot_number[4:0] : closing_row;
    end
  end

  // an odd pixel that rx_clear drops cuts the shot too, also the last one, after which
  // open_q is already low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_dropped_q <= 1'b0;
    end else if (start) begin
      odd_dropped_q <= 1'b0;
    end else if (odd_valid_q && rx_clear) begin
      odd_dropped_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_short_shot <= 1'b0;
      evt_long_shot <= 1'b0;
    end else begin
      evt_short_shot <= start && (open_q || odd_dropped_q);
      evt_long_shot <= take && !pair_start && !open_q && !long_seen_q;
    end
  end

  // odd pixel of the pair in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_valid_q <= 1'b0;
    end else begin
      odd_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      odd_word_q <= pair_odd;
    end
  end

  // issued pixel and state read request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_read_a <= 1'b0;
      state_read_b <= 1'b0;
    end else begin
      state_read_a <= accept;
      state_read_b <= odd_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pixel_time <= pair_even[13:0];
      pixel_hit <= !pair_even[14];
      pixel_row <= pair_row;
      pixel_pair_q <= pair_addr[3:0];
      pixel_fresh <= !row_map_q[pair_row];
    end else if (odd_issue) begin
      pixel_time <= odd_word_q[13:0];
      pixel_hit <= !odd_word_q[14];
    end
  end

  assign state_read_addr = {pixel_row, pixel_pair_q};
  assign pixel_closing = (pixel_row == closing_row);
  assign pixel_valid = state_read_a || state_read_b;
  assign pixel_column = {pixel_pair_q, state_read_b};

  // ring banks register the same request next to their macros
  assign ring_read_next_a = accept;
  assign ring_read_next_b = odd_issue;
  assign ring_read_next_addr_a = pair_addr;
  assign ring_read_next_addr_b = state_read_addr;

  // quiet count since the last issued pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_q <= 3'd0;
    end else if (accept || odd_issue) begin
      quiet_q <= QUIET_CYCLES;
    end else if (quiet_q != 3'd0) begin
      quiet_q <= quiet_q - 3'd1;
    end
  end

  // busy count: issue cycles, and cycles in which the core holds a waiting pair back;
  // a phase wait after an empty fifo is not counted
  logic held;
  logic last_pixel;

  assign held = pair_valid && pair_start && !take && (guard || held_q);
  assign last_pixel = state_read_b && (state_read_addr == LAST_PAIR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= 1'b0;
    end else begin
      held_q <= held;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 11'd0;
    end else if (start) begin
      busy_q <= {7'd0, hold_cycles_q};
    end else if (pixel_valid) begin
      busy_q <= busy_q + 11'd1;
    end
  end

  assign shot_cycles = {5'd0, shot_cycles_q};

  // shot registers
  // they load only on a row's end, a row map clear, a shot start, a SHOT_COUNT load, the last
  // pixel or a held pair, so one gate serves them all
  logic shot_event;
  logic shot_clk;

  // the gate also opens while the reset is asserted, so that a reset held from the start, with
  // no falling edge to act on, still clears the gated registers at the first clock
  assign shot_event = row_map_clear || row_done || start || shot_count_load || last_pixel || held;

  clock_gate u_shot_gate (
    .clk     (clk),
    .en      (shot_event || !rst_n),
    .test_en (test_en),
    .gclk    (shot_clk)
  );

  always_ff @(posedge shot_clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_count <= 16'd0;
    end else if (start || shot_count_load) begin
      shot_count <= shot_number + {15'd0, start || start_q};
    end
  end

  // rows written since reset or bist
  always_ff @(posedge shot_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_map_q <= 32'd0;
    end else if (row_map_clear) begin
      row_map_q <= 32'd0;
    end else if (row_done) begin
      row_map_q[row_done_index] <= 1'b1;
    end
  end

  always_ff @(posedge shot_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_cycles_q <= 4'd0;
    end else if (start) begin
      hold_cycles_q <= 4'd0;
    end else if (held) begin
      hold_cycles_q <= hold_cycles_q + 4'd1;
    end
  end

  always_ff @(posedge shot_clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_cycles_q <= 11'd0;
    end else if (start || last_pixel) begin
      shot_cycles_q <= busy_q + {10'd0, pixel_valid};
    end
  end

  // group a issues in phase 0 only, group b in phase 1 only
  assert property (@(posedge clk) disable iff (!rst_n) state_read_a |-> !phase_q);
  assert property (@(posedge clk) disable iff (!rst_n) state_read_b |-> phase_q);

endmodule
