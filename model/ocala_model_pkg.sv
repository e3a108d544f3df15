`timescale 1ns/1ps

package ocala_model_pkg;

  localparam int ROWS = 32;
  localparam int COLUMNS = 32;
  localparam int PIXELS = ROWS * COLUMNS;
  localparam int PAIRS = PIXELS / 2;
  localparam int TIME_MAX = 16383;
  localparam int GAP_MAX = 126;
  localparam int MEAN_GAP_EMPTY = 16;
  localparam int HIST_BINS = 16;
  localparam int RING_SLOTS = 16;

  // register map
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_WINDOW_MIN = 7'h03;
  localparam logic [6:0] ADDR_WINDOW_MAX = 7'h04;
  localparam logic [6:0] ADDR_WINDOW_STEP = 7'h05;
  localparam logic [6:0] ADDR_SHOT_CYCLES = 7'h06;
  localparam logic [6:0] ADDR_SHOT_COUNT = 7'h07;
  localparam logic [6:0] ADDR_BIST_FAIL = 7'h08;
  localparam logic [6:0] ADDR_REJECT_LIMIT = 7'h09;
  localparam logic [6:0] ADDR_HIST = 7'h10;

  localparam logic [15:0] ID_VALUE = 16'h0F40;
  localparam int WINDOW_MIN_RESET = 'h0020;
  localparam int WINDOW_MAX_RESET = 'h0400;
  localparam int WINDOW_STEP_RESET = 'h0008;
  localparam int REJECT_LIMIT_RESET = 4;
  localparam int REJECTS_MAX = 15;

  // status and control bits
  localparam int STATUS_SHORT_SHOT = 0;
  localparam int STATUS_LONG_SHOT = 1;
  localparam int STATUS_RX_OVERFLOW = 2;
  localparam int STATUS_TX_OVERFLOW = 3;
  localparam int STATUS_BIST_DONE = 4;
  localparam int STATUS_BIST_FAIL = 5;
  localparam int CONTROL_RX_RESET = 0;
  localparam int CONTROL_BIST_START = 1;
  localparam int CONTROL_HIST_HOLD = 2;

  typedef struct {
    int est;
    bit est_valid;
    int head;
    int gap;
    int rejects;
    int mean_gap;
  } pixel_state_t;

  typedef struct {
    int time_bins;
    bit valid;
  } ring_entry_t;

  typedef struct {
    int shot;
    int row;
    int column;
    logic [15:0] beat0;
    logic [15:0] beat1;
    realtime stamp;
  } result_t;

  function automatic int median3(int a, int b, int c);
    if ((a <= b && b <= c) || (c <= b && b <= a))
      return b;
    if ((b <= a && a <= c) || (c <= a && a <= b))
      return a;
    return c;
  endfunction

  // rows close in descending order
  function automatic int closing_row(int shot);
    return ROWS - 1 - shot % ROWS;
  endfunction

  function automatic pixel_state_t empty_state();
    pixel_state_t state;
    state.est = 0;
    state.est_valid = 0;
    state.head = 0;
    state.gap = 0;
    state.rejects = 0;
    state.mean_gap = MEAN_GAP_EMPTY;
    return state;
  endfunction

  class ocala_model;

    int ring_depth;

    // register file
    logic [15:0] design_id;
    int window_min;
    int window_max;
    int window_step;
    int reject_limit;
    bit rx_reset_held;
    bit bist_running;
    bit hist_hold;
    logic [5:0] status;
    logic [11:0] bist_fail;

    // working set, copied at pixel 0
    int work_min;
    int work_max;
    int work_step;
    int work_limit;

    // sram contents and row map
    pixel_state_t state_mem [PIXELS];
    ring_entry_t ring_mem [PIXELS][RING_SLOTS];
    bit row_map [ROWS];

    // shot tracking
    bit shot_open;
    bit accepting;
    int shot_count;
    int shot;
    int pair_index;
    bit shot_clean;

    // new estimates of this shot, read as up and left inputs
    int new_est [ROWS][COLUMNS];
    bit new_valid [ROWS][COLUMNS];

    // gap histogram
    int hist_count [HIST_BINS];
    int hist_snapshot [HIST_BINS];
    bit snapshot_known;

    result_t results [$];

    // statistics
    int hits;
    int misses;
    int kept;
    int forced;
    int rejected;
    int dropped_pairs;

    function new(int depth = RING_SLOTS);
      ring_depth = depth;
      design_id = ID_VALUE;
      hits = 0;
      misses = 0;
      kept = 0;
      forced = 0;
      rejected = 0;
      dropped_pairs = 0;
      power_up();
      reset();
    endfunction

    // sram contents at power-up are arbitrary
    function void power_up();
      for (int p = 0; p < PIXELS; p++) begin
        state_mem[p].est = $urandom_range(TIME_MAX);
        state_mem[p].est_valid = $urandom_range(1);
        state_mem[p].head = $urandom_range(RING_SLOTS - 1);
        state_mem[p].gap = $urandom_range(127);
        state_mem[p].rejects = $urandom_range(REJECTS_MAX);
        state_mem[p].mean_gap = $urandom_range(2047);
        for (int j = 0; j < RING_SLOTS; j++) begin
          ring_mem[p][j].time_bins = $urandom_range(TIME_MAX);
          ring_mem[p][j].valid = $urandom_range(1);
        end
      end
    endfunction

    function void reset();
      window_min = WINDOW_MIN_RESET;
      window_max = WINDOW_MAX_RESET;
      window_step = WINDOW_STEP_RESET;
      reject_limit = REJECT_LIMIT_RESET;
      work_min = window_min;
      work_max = window_max;
      work_step = window_step;
      work_limit = reject_limit;
      rx_reset_held = 0;
      bist_running = 0;
      hist_hold = 0;
      status = '0;
      bist_fail = '0;
      foreach (row_map[r])
        row_map[r] = 0;
      shot_open = 0;
      accepting = 0;
      shot_count = 0;
      shot = 0;
      pair_index = 0;
      shot_clean = 0;
      foreach (hist_count[b]) begin
        hist_count[b] = 0;
        hist_snapshot[b] = 0;
      end
      snapshot_known = 1;
      results.delete();
    endfunction

    // receiver reset and bist drop pairs until the next marker
    function void receiver_reset();
      accepting = 0;
      shot_clean = 0;
    endfunction

    function void bist_start();
      bist_running = 1;
      receiver_reset();
      foreach (row_map[r])
        row_map[r] = 0;
    endfunction

    function void bist_finished(logic [11:0] fail_bits = '0);
      bist_running = 0;
      bist_fail = fail_bits;
      status[STATUS_BIST_DONE] = 1;
      status[STATUS_BIST_FAIL] = |fail_bits;
      foreach (row_map[r])
        row_map[r] = 0;
    endfunction

    function void write_register(logic [6:0] addr, logic [15:0] data);
      case (addr)
        ADDR_CONTROL: begin
          if (data[CONTROL_RX_RESET] && !rx_reset_held)
            receiver_reset();
          rx_reset_held = data[CONTROL_RX_RESET];
          if (data[CONTROL_BIST_START] && !bist_running)
            bist_start();
          hist_hold = data[CONTROL_HIST_HOLD];
        end
        ADDR_STATUS:
          status &= ~data[5:0];
        ADDR_WINDOW_MIN:
          window_min = data[13:0];
        ADDR_WINDOW_MAX:
          window_max = data[13:0];
        ADDR_WINDOW_STEP:
          window_step = data[7:0];
        ADDR_SHOT_COUNT:
          shot_count = data;
        ADDR_REJECT_LIMIT:
          reject_limit = data[3:0];
        default: ;
      endcase
    endfunction

    // known is 0 where the value rests on timing the model does not follow
    function void read_register(logic [6:0] addr, output logic [15:0] value, output bit known);
      known = 1;
      value = '0;
      case (addr)
        ADDR_ID:
          value = design_id;
        ADDR_CONTROL:
          value = {13'd0, hist_hold, bist_running, rx_reset_held};
        ADDR_STATUS:
          value = {10'd0, status};
        ADDR_WINDOW_MIN:
          value = window_min[15:0];
        ADDR_WINDOW_MAX:
          value = window_max[15:0];
        ADDR_WINDOW_STEP:
          value = window_step[15:0];
        ADDR_SHOT_CYCLES:
          known = 0;
        ADDR_SHOT_COUNT:
          value = shot_count[15:0];
        ADDR_BIST_FAIL:
          value = {4'd0, bist_fail};
        ADDR_REJECT_LIMIT:
          value = reject_limit[15:0];
        default:
          if (addr >= ADDR_HIST && addr < ADDR_HIST + HIST_BINS) begin
            value = hist_snapshot[addr - ADDR_HIST][15:0];
            known = snapshot_known;
          end
      endcase
    endfunction

    // one word pair, taken at the falling edge that completes it
    function void pair(logic [15:0] word0, logic [15:0] word1, realtime stamp);
      if (rx_reset_held || bist_running) begin
        dropped_pairs++;
        return;
      end

      if (word0[15])
        start_shot();
      else if (!accepting) begin
        dropped_pairs++;
        return;
      end
      else if (pair_index >= PAIRS) begin
        status[STATUS_LONG_SHOT] = 1;
        dropped_pairs++;
        return;
      end

      process_pixel(2 * pair_index, word0, stamp);
      process_pixel(2 * pair_index + 1, word1, stamp);
      pair_index++;
    endfunction

    function void start_shot();
      if (shot_open) begin
        if (pair_index < PAIRS)
          status[STATUS_SHORT_SHOT] = 1;
        close_histogram();
      end

      shot_open = 1;
      accepting = 1;
      shot_clean = 1;
      shot = shot_count;
      shot_count = (shot_count + 1) % 65536;
      pair_index = 0;
      work_min = window_min;
      work_max = window_max;
      work_step = window_step;
      work_limit = reject_limit;
      foreach (new_valid[r, c])
        new_valid[r][c] = 0;
    endfunction

    function void close_histogram();
      if (!hist_hold) begin
        foreach (hist_snapshot[b])
          hist_snapshot[b] = hist_count[b];
        snapshot_known = shot_clean;
      end
      foreach (hist_count[b])
        hist_count[b] = 0;
    endfunction

    function int window_half_width(int mean_gap);
      int width;
      width = work_min + ((mean_gap * work_step) >> 4);
      if (width > work_max)
        width = work_max;
      return width;
    endfunction

    function void process_pixel(int p, logic [15:0] word, realtime stamp);
      int row;
      int column;
      pixel_state_t state;
      ring_entry_t ring [RING_SLOTS];
      bit hit;
      int t;
      bit keep;
      int lo;
      int hi;
      int sum;
      int count;
      int range_bins;
      result_t result;

      row = p / COLUMNS;
      column = p % COLUMNS;
      hit = !word[14];
      t = word[13:0];
      keep = 0;
      lo = 0;
      hi = TIME_MAX;

      // state and ring read, masked by the row map
      state = row_map[row] ? state_mem[p] : empty_state();
      for (int j = 0; j < RING_SLOTS; j++)
        ring[j] = row_map[row] ? ring_mem[p][j] : '{0, 0};

      // censor
      if (hit) begin
        int own;
        int up;
        int left;
        int centre;
        int width;
        int g;

        own = state.est_valid ? state.est : t;
        up = t;
        if (row >= 1 && new_valid[row - 1][column])
          up = new_est[row - 1][column];
        else if (row >= 2 && new_valid[row - 2][column])
          up = new_est[row - 2][column];
        left = (column >= 1 && new_valid[row][column - 1]) ? new_est[row][column - 1] : t;
        centre = median3(own, up, left);

        width = window_half_width(state.mean_gap);
        lo = (t > width) ? t - width : 0;
        hi = (t + width < TIME_MAX) ? t + width : TIME_MAX;
        keep = (lo <= centre) && (centre <= hi);

        // reacquisition
        if (!keep && state.rejects >= work_limit) begin
          keep = 1;
          forced++;
        end
        if (keep)
          state.rejects = 0;
        else if (state.rejects < REJECTS_MAX)
          state.rejects++;

        // gap and rate
        g = state.gap + 1;
        hist_count[(g - 1 > HIST_BINS - 1) ? HIST_BINS - 1 : g - 1]++;
        state.mean_gap = state.mean_gap + ((((g << 4) - state.mean_gap)) >>> 3);
        state.gap = 0;
        hits++;
        if (keep)
          kept++;
        else
          rejected++;
      end
      else begin
        state.gap = (state.gap >= GAP_MAX) ? GAP_MAX : state.gap + 1;
        misses++;
      end

      // ring update
      if (keep) begin
        for (int j = 0; j < ring_depth; j++)
          if (j != state.head && ring[j].valid && (ring[j].time_bins < lo || ring[j].time_bins > hi))
            ring[j] = '{0, 0};
        ring[state.head] = '{t, 1};
        state.head = (state.head + 1) % ring_depth;
        state.est = t;
        state.est_valid = 1;
      end

      new_est[row][column] = state.est;
      new_valid[row][column] = state.est_valid;

      // write back
      if (keep || !row_map[row])
        for (int j = 0; j < RING_SLOTS; j++)
          ring_mem[p][j] = ring[j];
      state_mem[p] = state;
      if (column == COLUMNS - 1)
        row_map[row] = 1;

      // closing row result
      if (row != closing_row(shot))
        return;
      sum = 0;
      count = 0;
      for (int j = 0; j < ring_depth; j++)
        if (ring[j].valid) begin
          sum += ring[j].time_bins;
          count++;
        end
      range_bins = (count == 0) ? 0 : sum / count;
      result.shot = shot;
      result.row = row;
      result.column = column;
      result.beat0 = {column == 0, count != 0, range_bins[13:0]};
      result.beat1 = {count[4:0], state.mean_gap[10:0]};
      result.stamp = stamp;
      results.push_back(result);
    endfunction

  endclass

endpackage
