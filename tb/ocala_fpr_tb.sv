`timescale 1ns/1ps

module ocala_fpr_tb;

  import ocala_model_pkg::*;

  typedef struct {
    logic [15:0] word0;
    logic [15:0] word1;
    int shot;
  } pair_t;

  typedef struct {
    int shot;
    int number;
    int first_pair;
    realtime marker;
  } sent_shot_t;

  typedef struct {
    realtime launch;
    int first;
    int length;
  } row_record_t;

  typedef struct {
    int base;
    int slope_row;
    int slope_column;
    int drift;
    int box_row;
    int box_column;
    int box_size;
    int box_depth;
    int jitter;
    int outlier_permille;
    int miss_permille;
    int dark_permille;
    bit lane1_marker_noise;
  } scene_t;

  localparam int RESULT_STRICT = 0;
  localparam int RESULT_LOSSY = 1;
  localparam int RESULT_IGNORE = 2;
  localparam realtime MARKER_GUARD_NS = 100.0;
  localparam realtime ROW_SEARCH_NS = 2000.0;
  localparam int LATENCY_LIMIT = 28;
  localparam int LATENCY_SPREAD = 3;

  logic clk = 0;
  logic rst_n = 1;
  logic sen_clk = 0;
  logic [7:0] sen_d0 = '0;
  logic [7:0] sen_d1 = '0;
  wire [15:0] res_d;
  wire res_valid;
  wire res_clk;
  logic spi_cs_n = 0;
  logic spi_sclk = 0;
  logic spi_mosi = 0;
  wire spi_miso;
  logic test_mode = 0;
  logic scan_en = 0;
  logic scan_clk0 = 0;
  logic scan_clk1 = 0;
  logic scan_clk2 = 0;
  logic scan_clk3 = 0;

  ocala_fpr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .sen_clk   (sen_clk),
    .sen_d0    (sen_d0),
    .sen_d1    (sen_d1),
    .res_d     (res_d),
    .res_valid (res_valid),
    .res_clk   (res_clk),
    .spi_cs_n  (spi_cs_n),
    .spi_sclk  (spi_sclk),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_clk0 (scan_clk0),
    .scan_clk1 (scan_clk1),
    .scan_clk2 (scan_clk2),
    .scan_clk3 (scan_clk3)
  );

  ocala_model model;
  string test_name = "workload";
  realtime period_ns = 8.333;
  realtime watchdog_ns = 1000000.0;
  int errors = 0;

  // result port state
  realtime res_rise = 0.0;
  realtime res_rise_last = 0.0;
  realtime res_fall = 0.0;
  bit pad_delays = 0;
  realtime duty_tolerance_ns = 0.1;
  bit monitor_on = 0;
  int beat_phase = 0;
  logic [15:0] first_beat = 16'h0;
  realtime first_launch = 0.0;
  int result_mode = RESULT_STRICT;
  int results_checked = 0;
  int results_lost = 0;
  int res_clk_edges = 0;

  // host view: shots as sent, rows as received
  realtime pair_time [$];
  sent_shot_t sent_shots [$];
  row_record_t row_log [$];
  logic [15:0] beat0_log [$];
  logic [15:0] beat1_log [$];
  int host_count = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // core clock
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    pad_delays = $test$plusargs("pad_delays");

    // The output pad rises and falls at different speeds into the board load, which moves the
    // duty cycle of res_clk by about 0.1 ns each way at the slow corner.
    if (pad_delays)
      duty_tolerance_ns = 0.5;

    forever
      #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #2;
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // reset
  realtime release_time = -1.0e9;

  task automatic chip_reset(realtime length = 100.0);
    rst_n = 0;
    model.reset();
    host_count = 0;
    result_mode = RESULT_STRICT;
    #(length - 1.0);
    if (res_valid !== 1'b0 || spi_miso !== 1'b0 || res_d !== 16'h0 || res_clk !== 1'b0)
      fail($sformatf("ports not idle in reset: res_valid %b spi_miso %b res_d %h res_clk %b", res_valid, spi_miso,
                     res_d, res_clk));
    #1.0;
    rst_n = 1;
    release_time = $realtime;
  endtask

  // sensor link
  pair_t sensor_queue [$];
  realtime sensor_period = 20.0;
  bit sensor_stretch = 1;
  int pairs_pushed = 0;
  int pairs_taken = 0;
  int pairs_sent = 0;
  int shot_first [4096];
  int shots_pushed = 0;
  logic [15:0] shot_words [PIXELS];

  initial begin
    forever begin
      pair_t next;
      realtime half;
      realtime delay;
      realtime stretch;

      wait (pairs_pushed != pairs_taken);
      next = sensor_queue.pop_front();
      pairs_taken++;
      half = sensor_period / 2.0;
      delay = 0.8 + $urandom_range(3200) / 1000.0;
      stretch = 0.0;
      if (next.word0[15] && sensor_stretch)
        stretch = $urandom_range(8333) / 1000.0;

      #(delay);
      sen_d0 = next.word0[7:0];
      sen_d1 = next.word1[7:0];
      #(half - delay + stretch);
      sen_clk = 1;
      #(delay);
      sen_d0 = next.word0[15:8];
      sen_d1 = next.word1[15:8];
      #(half - delay);
      sen_clk = 0;
      pair_captured(next);
    end
  end

  function automatic void pair_captured(pair_t captured);
    pairs_sent++;
    pair_time.push_back($realtime);
    if (captured.word0[15]) begin
      sent_shot_t sent;
      sent.shot = captured.shot;
      sent.number = host_count;
      sent.first_pair = pairs_sent - 1;
      sent.marker = $realtime;
      sent_shots.push_back(sent);
      host_count = (host_count + 1) % 65536;
    end
    if (!rst_n)
      return;
    if (captured.word0[15] && $realtime - release_time < MARKER_GUARD_NS)
      fail("bench: marker sent too soon after reset release");
    model.pair(captured.word0, captured.word1, $realtime);
  endfunction

  function automatic int push_shot(int pair_count = PAIRS);
    int first;
    first = pairs_pushed;
    for (int k = 0; k < pair_count; k++) begin
      pair_t next;
      next.shot = (k == 0) ? shots_pushed : -1;
      if (k < PAIRS) begin
        next.word0 = shot_words[2 * k];
        next.word1 = shot_words[2 * k + 1];
      end
      else begin
        next.word0 = {1'b0, 15'($urandom)};
        next.word1 = 16'($urandom);
      end
      sensor_queue.push_back(next);
      pairs_pushed++;
    end
    shot_first[shots_pushed] = first;
    shots_pushed++;
    return first;
  endfunction

  // pairs without a marker, as the tail of an interrupted shot
  function automatic void push_filler(int count);
    for (int k = 0; k < count; k++) begin
      pair_t next;
      next.shot = -1;
      next.word0 = {1'b0, 15'($urandom)};
      next.word1 = 16'($urandom);
      sensor_queue.push_back(next);
      pairs_pushed++;
    end
  endfunction

  function automatic void sensor_flush();
    sensor_queue.delete();
    pairs_pushed = pairs_taken;
  endfunction

  task automatic wait_shot_pair(int shot_number, int pair, bit strict = 0);
    int target;
    wait (shots_pushed > shot_number);
    target = shot_first[shot_number] + pair;
    if (strict && pairs_sent > target)
      fail($sformatf("bench: pair %0d of shot %0d passed before its step", pair, shot_number));
    wait (pairs_sent > target);
  endtask

  task automatic wait_link_idle();
    wait (pairs_sent == pairs_pushed);
  endtask

  // scenes
  function automatic int clamp_time(int t);
    if (t < 0)
      return 0;
    if (t > TIME_MAX)
      return TIME_MAX;
    return t;
  endfunction

  function automatic int jitter(int amount);
    return int'($urandom_range(2 * amount)) - amount;
  endfunction

  function automatic bit chance(int permille);
    return $urandom_range(999) < permille;
  endfunction

  function automatic logic [15:0] hit_word(int t);
    return {2'b00, t[13:0]};
  endfunction

  function automatic logic [15:0] miss_word();
    return {2'b01, 14'($urandom)};
  endfunction

  function automatic scene_t random_scene();
    scene_t scene;
    scene.base = 1500 + $urandom_range(10000);
    scene.slope_row = jitter(40);
    scene.slope_column = jitter(40);
    scene.drift = jitter(12);
    scene.box_row = $urandom_range(20);
    scene.box_column = $urandom_range(20);
    scene.box_size = 4 + $urandom_range(8);
    scene.box_depth = 800 + $urandom_range(14000);
    scene.jitter = 2 + $urandom_range(10);
    scene.outlier_permille = 60 + $urandom_range(100);
    scene.miss_permille = 50 + $urandom_range(150);
    scene.dark_permille = 700 + $urandom_range(250);
    scene.lane1_marker_noise = 1;
    return scene;
  endfunction

  function automatic scene_t workload_scene();
    scene_t scene;
    scene = random_scene();
    scene.base = 5200;
    scene.slope_row = 35;
    scene.slope_column = -20;
    scene.drift = 4;
    scene.box_row = 9;
    scene.box_column = 12;
    scene.box_size = 10;
    scene.box_depth = 2600;
    scene.jitter = 5;
    scene.outlier_permille = 40;
    scene.miss_permille = 0;
    scene.dark_permille = 0;
    scene.lane1_marker_noise = 0;
    return scene;
  endfunction

  function automatic void make_surface_shot(scene_t scene, int index);
    for (int p = 0; p < PIXELS; p++) begin
      int row;
      int column;
      int t;
      bit dark;
      row = p / COLUMNS;
      column = p % COLUMNS;
      t = scene.base + scene.slope_row * row + scene.slope_column * column + scene.drift * index;
      if (row >= scene.box_row && row < scene.box_row + scene.box_size
          && column >= scene.box_column && column < scene.box_column + scene.box_size)
        t = scene.box_depth - scene.drift * index;
      t = clamp_time(t + jitter(scene.jitter));
      if (chance(scene.outlier_permille))
        t = $urandom_range(TIME_MAX);
      dark = row >= 26 && column >= 26;
      if (chance(dark ? scene.dark_permille : scene.miss_permille))
        shot_words[p] = miss_word();
      else
        shot_words[p] = hit_word(t);
      if (column % 2 == 1 && scene.lane1_marker_noise)
        shot_words[p][15] = $urandom_range(1);
    end
    shot_words[0][15] = 1'b1;
  endfunction

  // spi host, mode 0
  bit spi_busy = 0;
  bit spi_early_release = 0;

  task automatic spi_transfer(input bit read, input logic [6:0] addr, input logic [15:0] data,
                              input int edges, input realtime skew,
                              output logic [15:0] value, output logic [15:0] expected_early,
                              output logic [15:0] expected_late, output bit known,
                              input bit keep_selected = 0);
    logic [31:0] bits;
    int frame_edges;
    bit known_late;
    realtime frame_start;

    if (spi_busy)
      fail("bench: overlapping spi frames");
    spi_busy = 1;
    frame_edges = read ? 32 : 24;
    bits = read ? {1'b1, addr, 24'($urandom)} : {1'b0, addr, data, 8'($urandom)};
    value = '0;
    expected_early = '0;
    expected_late = '0;
    known = 0;
    known_late = 0;

    if (skew < 0.0)
      #($urandom_range(8000) / 1000.0);
    else
      #(skew);
    frame_start = $realtime;
    spi_cs_n = 0;
    spi_mosi = bits[31];
    #20.0;
    for (int e = 1; e <= edges; e++) begin
      if (e <= 32) begin
        if (spi_miso !== 1'b0 && spi_miso !== 1'b1)
          fail($sformatf("spi_miso unknown at edge %0d of a frame to 0x%02h", e, addr));
        if (read && e > 16)
          value = {value[14:0], spi_miso};
        else if (spi_miso !== 1'b0 && read)
          fail($sformatf("spi_miso high at edge %0d of a read frame to 0x%02h", e, addr));
        else if (spi_miso !== 1'b0)
          fail($sformatf("spi_miso high at edge %0d of a write frame to 0x%02h", e, addr));
      end
      spi_sclk = 1;
      if (!read && e == frame_edges && rst_n && release_time <= frame_start)
        model.write_register(addr, data);
      if (read && e == 8)
        model.read_register(addr, expected_early, known);
      if (read && e == 10)
        model.read_register(addr, expected_late, known_late);
      #20.0;
      spi_sclk = 0;
      if (spi_early_release && e == edges && !keep_selected) begin
        spi_cs_n = 1;
        break;
      end
      spi_mosi = (e < 32) ? bits[31 - e] : $urandom_range(1);
      #20.0;
    end
    known = known && known_late && edges >= frame_edges;
    if (keep_selected) begin
      spi_busy = 0;
      return;
    end
    spi_cs_n = 1;
    #40.0;
    if (spi_miso !== 1'b0)
      fail("spi_miso not low between frames");
    spi_busy = 0;
  endtask

  task automatic spi_write(logic [6:0] addr, logic [15:0] data, int edges = 24, realtime skew = -1.0);
    logic [15:0] value;
    logic [15:0] early;
    logic [15:0] late;
    bit known;
    spi_transfer(0, addr, data, edges, skew, value, early, late, known);
  endtask

  task automatic spi_read(logic [6:0] addr, output logic [15:0] value, input int edges = 32, input realtime skew = -1.0);
    logic [15:0] early;
    logic [15:0] late;
    bit known;
    spi_transfer(1, addr, 16'h0, edges, skew, value, early, late, known);
  endtask

  // read and compare with the model at the fetch, allowing an update in the fetch window
  task automatic spi_check(logic [6:0] addr, int edges = 32, realtime skew = -1.0);
    logic [15:0] value;
    logic [15:0] early;
    logic [15:0] late;
    bit known;
    spi_transfer(1, addr, 16'h0, edges, skew, value, early, late, known);
    if (!known)
      return;
    if (value !== early && value !== late)
      fail($sformatf("register 0x%02h read %h, expected %h", addr, value, early));
  endtask

  task automatic spi_expect(logic [6:0] addr, logic [15:0] expected, logic [15:0] mask = 16'hFFFF);
    logic [15:0] value;
    spi_read(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register 0x%02h read %h, expected %h under mask %h", addr, value, expected, mask));
  endtask

  function automatic void check_res_clk_level(string level, realtime length);
    if (length < period_ns - duty_tolerance_ns || length > period_ns + duty_tolerance_ns)
      fail($sformatf("res_clk %s for %0.3f ns, expected %0.3f", level, length, period_ns));
  endfunction

  // The host takes a beat on the res_clk rising edge 12.5 ns after the clk_res edge that
  // launched it, so the beat in hand left half a core cycle after the previous rising edge.
  always @(posedge res_clk) begin
    if (monitor_on && rst_n && $realtime - release_time > 100.0 && res_rise_last > release_time) begin
      realtime interval;
      interval = $realtime - res_rise;
      if (interval < 2.0 * period_ns - 0.1 || interval > 2.0 * period_ns + 0.1)
        fail($sformatf("res_clk period %0.3f ns", interval));
    end
    if (monitor_on && rst_n && res_rise > release_time && res_fall > res_rise)
      check_res_clk_level("low", $realtime - res_fall);
    if (monitor_on && rst_n)
      sample_beat(res_rise + period_ns / 2.0);
    res_rise_last = res_rise;
    res_rise = $realtime;
    res_clk_edges++;
  end

  always @(negedge res_clk) begin
    if (monitor_on && rst_n && res_rise > release_time)
      check_res_clk_level("high", $realtime - res_rise);
    res_fall = $realtime;
  end

  // data leaves on clk_res, half a core cycle after a res_clk rising edge
  // With pad delays the offset differs from bit to bit, so the host monitor of the netlist
  // run judges it against the port budgets instead.
  always @(res_d or res_valid) begin
    if (monitor_on && rst_n === 1'b1 && !pad_delays) begin
      realtime lag;
      lag = $realtime - res_rise;
      if (res_rise <= release_time)
        fail($sformatf("result port changed to %b %h before the first res_clk edge after reset", res_valid, res_d));
      else if (lag < period_ns / 2.0 - 0.1 || lag > period_ns / 2.0 + 0.1)
        fail($sformatf("result port changed to %b %h %0.3f ns after the res_clk rising edge, expected %0.3f",
                       res_valid, res_d, lag, period_ns / 2.0));
    end
  end

  always @(negedge rst_n)
    beat_phase = 0;

  function automatic void sample_beat(realtime launch);
    if (res_valid === 1'b0) begin
      if (res_d !== 16'h0)
        fail($sformatf("res_d %h while res_valid is low", res_d));
      if (beat_phase == 1)
        fail("result with a single beat");
      beat_phase = 0;
      return;
    end
    if (res_valid !== 1'b1 || $isunknown(res_d)) begin
      fail($sformatf("unknown on the result port: res_valid %b res_d %h", res_valid, res_d));
      beat_phase = 0;
      return;
    end
    if (beat_phase == 0) begin
      first_beat = res_d;
      first_launch = launch;
      beat_phase = 1;
      return;
    end
    beat_phase = 0;
    log_result(first_beat, res_d, first_launch);
    check_result(first_beat, res_d);
  endfunction

  // a row starts at its row_start beat and takes the results that follow
  function automatic void log_result(logic [15:0] beat0, logic [15:0] beat1, realtime launch);
    int last;
    beat0_log.push_back(beat0);
    beat1_log.push_back(beat1);
    if (beat0[15]) begin
      row_record_t record;
      record.launch = launch;
      record.first = beat0_log.size() - 1;
      record.length = 0;
      row_log.push_back(record);
    end
    last = row_log.size() - 1;
    if (last >= 0 && row_log[last].length < COLUMNS)
      row_log[last].length++;
  endfunction

  function automatic logic [15:0] row_beat0(int record, int column);
    return beat0_log[row_log[record].first + column];
  endfunction

  function automatic logic [15:0] row_beat1(int record, int column);
    return beat1_log[row_log[record].first + column];
  endfunction

  function automatic void check_result(logic [15:0] beat0, logic [15:0] beat1);
    result_t expected;
    int index;

    if (result_mode == RESULT_IGNORE)
      return;
    if (model.results.size() == 0) begin
      fail($sformatf("unexpected result %h %h", beat0, beat1));
      return;
    end

    // in lossy mode, skip the results that a full result fifo dropped
    if (result_mode == RESULT_LOSSY) begin
      index = -1;
      for (int i = 0; i < model.results.size(); i++)
        if (model.results[i].beat0 == beat0 && model.results[i].beat1 == beat1) begin
          index = i;
          break;
        end
      if (index < 0) begin
        fail($sformatf("result %h %h matches no expected result", beat0, beat1));
        return;
      end
      results_lost += index;
      repeat (index)
        void'(model.results.pop_front());
    end

    expected = model.results.pop_front();
    results_checked++;
    if (beat0 !== expected.beat0 || beat1 !== expected.beat1)
      fail($sformatf("shot %0d pixel (%0d, %0d): result %h %h, expected %h %h",
                     expected.shot, expected.row, expected.column, beat0, beat1, expected.beat0, expected.beat1));
  endfunction

  // every expected result must leave within the timeout
  task automatic drain_results(realtime timeout = 4000.0);
    realtime deadline;
    wait_link_idle();
    deadline = $realtime + timeout;
    while ((model.results.size() != 0 || beat_phase != 0) && $realtime < deadline)
      #50.0;
    if (model.results.size() != 0) begin
      if (result_mode == RESULT_LOSSY) begin
        results_lost += model.results.size();
        model.results.delete();
      end
      else begin
        fail($sformatf("%0d results missing, first shot %0d pixel (%0d, %0d)", model.results.size(),
                       model.results[0].shot, model.results[0].row, model.results[0].column));
        model.results.delete();
      end
    end
  endtask

  // rows as the host expects them
  function automatic int row_closed_by(int number);
    return ROWS - 1 - number % ROWS;
  endfunction

  function automatic int sent_of(int shot);
    for (int i = sent_shots.size() - 1; i >= 0; i--)
      if (sent_shots[i].shot == shot)
        return i;
    return -1;
  endfunction

  // first row start after the edge that carried the row's column 0
  function automatic int find_row(int sent, int row, output realtime offset);
    int pair;
    realtime edge_time;
    offset = 0.0;
    if (sent < 0)
      return -1;
    pair = sent_shots[sent].first_pair + row * COLUMNS / 2;
    if (pair >= pair_time.size())
      return -1;
    edge_time = pair_time[pair];
    foreach (row_log[i])
      if (row_log[i].launch > edge_time && row_log[i].launch < edge_time + ROW_SEARCH_NS) begin
        offset = row_log[i].launch - edge_time;
        return i;
      end
    return -1;
  endfunction

  function automatic int first_row_after(realtime from);
    foreach (row_log[i])
      if (row_log[i].launch > from)
        return i;
    return -1;
  endfunction

  function automatic int row_length(int shot);
    int sent;
    int found;
    realtime offset;
    sent = sent_of(shot);
    if (sent < 0)
      return -1;
    found = find_row(sent, row_closed_by(sent_shots[sent].number), offset);
    return (found < 0) ? 0 : row_log[found].length;
  endfunction

  task automatic set_shot_count(int number);
    spi_write(ADDR_SHOT_COUNT, 16'(number));
    host_count = number;
  endtask

  // the next shot closes the given row
  task automatic align_rows(int row);
    int number;
    number = host_count;
    while (row_closed_by(number) != row)
      number++;
    set_shot_count(number);
  endtask

  // every pixel of row r at 1,000 + 100 r
  function automatic int row_range(int row);
    return 1000 + 100 * row;
  endfunction

  function automatic void make_row_shot();
    for (int p = 0; p < PIXELS; p++)
      shot_words[p] = hit_word(row_range(p / COLUMNS));
    shot_words[0][15] = 1'b1;
  endfunction

  function automatic int decode_row(logic [15:0] beat0);
    int range_bins;
    range_bins = beat0[13:0];
    if (range_bins < row_range(0) || range_bins > row_range(ROWS - 1) || range_bins % 100 != 0)
      return -1;
    return (range_bins - row_range(0)) / 100;
  endfunction

  // row sent for a host shot, told by its ranges
  function automatic void expect_row_sent(int shot);
    int sent;
    int row;
    int found;
    int seen;
    realtime offset;

    sent = sent_of(shot);
    if (sent < 0) begin
      fail($sformatf("bench: host shot %0d was not sent", shot));
      return;
    end
    row = row_closed_by(sent_shots[sent].number);
    found = find_row(sent, row, offset);
    if (found < 0)
      found = first_row_after(sent_shots[sent].marker);
    if (found < 0) begin
      fail($sformatf("host shot %0d: no row received, expected row %0d", shot, row));
      return;
    end
    seen = decode_row(row_beat0(found, 0));
    if (seen != row) begin
      fail($sformatf("host shot %0d: expected row %0d, the chip sent row %0d", shot, row, seen));
      return;
    end
    if (row_log[found].length != COLUMNS) begin
      fail($sformatf("host shot %0d: row %0d has %0d results", shot, row, row_log[found].length));
      return;
    end
    for (int c = 0; c < COLUMNS; c++)
      if (row_beat0(found, c) !== {c == 0, 1'b1, 14'(row_range(row))}) begin
        fail($sformatf("host shot %0d row %0d column %0d: beat %h, expected range %0d", shot, row, c,
                       row_beat0(found, c), row_range(row)));
        return;
      end
  endfunction

  task automatic stream_shots(scene_t scene, int count, int first_index = 0);
    for (int s = 0; s < count; s++) begin
      make_surface_shot(scene, first_index + s);
      void'(push_shot());
      wait (pairs_pushed - pairs_sent < 300);
    end
  endtask

  task automatic expect_status(logic [15:0] expected, logic [15:0] mask = 16'h003F);
    spi_expect(ADDR_STATUS, expected, mask);
  endtask

  task automatic check_shot_count();
    spi_check(ADDR_SHOT_COUNT);
  endtask

  // From a random start state a reset net may already be low, with no edge for the registers
  // behind it. spi_cs_n therefore starts low and rises, and the sensor clock runs during the
  // power-on reset, so that every register takes its reset before it is judged.
  task automatic power_on();
    #1.0;
    spi_cs_n = 1;
    #2.0;
    fork
      chip_reset(200.0);
      repeat (4) begin
        #25.0 sen_clk = 1;
        #25.0 sen_clk = 0;
      end
    join
    monitor_on = 1;
    #100.0;
  endtask

  task automatic push_next_shot(scene_t scene, int index, int pair_count = PAIRS);
    make_surface_shot(scene, index);
    void'(push_shot(pair_count));
  endtask

  function automatic realtime phase_offset(int step, realtime spacing);
    realtime offset;
    offset = step * spacing;
    while (offset >= period_ns)
      offset -= period_ns;
    return offset;
  endfunction

  task automatic read_shot_cycles(output int cycles);
    logic [15:0] value;
    spi_read(ADDR_SHOT_CYCLES, value);
    cycles = value;
  endtask

  task automatic check_histogram(int first_bin = 0, int last_bin = HIST_BINS - 1);
    spi_write(ADDR_CONTROL, 16'h0004);
    for (int b = first_bin; b <= last_bin; b++)
      spi_check(ADDR_HIST + b);
    spi_write(ADDR_CONTROL, 16'h0000);
  endtask

  // column 0 latency of every closing row
  function automatic void check_row_latency(int first_shot, int count, output int latency_max);
    int latency_min;
    realtime offset;
    realtime offset_min;
    realtime offset_max;

    latency_max = 0;
    latency_min = 1000;
    offset_min = 1.0e9;
    offset_max = 0.0;
    for (int shot = first_shot; shot < first_shot + count; shot++) begin
      int sent;
      int row;
      int cycles;

      sent = sent_of(shot);
      if (sent < 0) begin
        fail($sformatf("bench: shot %0d was not sent", shot));
        continue;
      end
      row = row_closed_by(sent_shots[sent].number);
      if (find_row(sent, row, offset) < 0) begin
        fail($sformatf("shot %0d: row %0d not received within %0.0f ns of its pixels", shot, row, ROW_SEARCH_NS));
        continue;
      end
      cycles = int'($ceil(offset / period_ns - 1.0e-6));
      if (cycles > LATENCY_LIMIT)
        fail($sformatf("shot %0d row %0d: latency %0d core cycles, limit %0d", shot, row, cycles, LATENCY_LIMIT));
      latency_max = (cycles > latency_max) ? cycles : latency_max;
      latency_min = (cycles < latency_min) ? cycles : latency_min;
      offset_max = (offset > offset_max) ? offset : offset_max;
      offset_min = (offset < offset_min) ? offset : offset_min;
    end
    if (latency_max - latency_min > LATENCY_SPREAD)
      fail($sformatf("row offsets spread over %0d to %0d core cycles, more than %0d", latency_min, latency_max,
                     LATENCY_SPREAD));
    $display("INFO latency %0d to %0d core cycles (%0.1f to %0.1f ns) over %0d rows", latency_min, latency_max,
             offset_min, offset_max, count);
  endfunction

  task automatic test_workload();
    scene_t scene;
    int checkpoints [5];
    int shot_cycles_max = 0;
    int latency_max;
    realtime from_ns;
    realtime to_ns;

    scene = workload_scene();
    checkpoints = '{2, 9, 17, 25, 32};
    push_filler(5);
    fork
      stream_shots(scene, 34);
      begin
        int cycles;

        wait_shot_pair(1, 0);
        from_ns = $realtime;

        for (int i = 0; i < 5; i++) begin
          wait_shot_pair(checkpoints[i], 120);
          read_shot_cycles(cycles);
          if (cycles != PIXELS)
            fail($sformatf("SHOT_CYCLES %0d for a complete shot at 50 MHz, expected %0d", cycles, PIXELS));
          if (cycles > shot_cycles_max)
            shot_cycles_max = cycles;
          if (i == 0)
            check_histogram();
        end

        check_shot_count();
        expect_status(16'h0);
      end
    join

    wait_link_idle();
    to_ns = $realtime;
    drain_results();
    expect_status(16'h0);

    check_row_latency(0, 34, latency_max);
    $display("FIGURE shot_cycles %0d", shot_cycles_max);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE power_from_ns %0d", int'(from_ns));
    $display("FIGURE power_to_ns %0d", int'(to_ns));
  endtask

  task automatic test_random();
    scene_t first;
    scene_t second;

    first = random_scene();
    second = random_scene();
    spi_write(ADDR_WINDOW_MIN, 16'd12);
    spi_write(ADDR_WINDOW_MAX, 16'd220);
    spi_write(ADDR_WINDOW_STEP, 16'd40);
    spi_write(ADDR_REJECT_LIMIT, 16'd2);
    push_filler(3);
    fork
      for (int s = 0; s < 10; s++) begin
        push_next_shot(s < 5 ? first : second, s);
        wait (pairs_pushed - pairs_sent < 300);
      end
      begin
        wait_shot_pair(2, 150);
        spi_write(ADDR_WINDOW_MIN, 16'd60);
        spi_write(ADDR_WINDOW_MAX, 16'hFFFF);
        spi_write(ADDR_WINDOW_STEP, 16'd5);
        wait_shot_pair(4, 250);
        spi_write(ADDR_WINDOW_STEP, 16'hFFFF);
        spi_write(ADDR_REJECT_LIMIT, 16'hFFF9);
        wait_shot_pair(5, 60);
        check_histogram();
        wait_shot_pair(9, 100);
        for (int b = 0; b < 3; b++)
          spi_check(ADDR_HIST + 7'(b));
        check_shot_count();
        spi_check(ADDR_WINDOW_MIN);
        spi_check(ADDR_WINDOW_MAX);
        spi_check(ADDR_WINDOW_STEP);
        spi_check(ADDR_REJECT_LIMIT);
        wait_shot_pair(7, 200);
        spi_write(ADDR_REJECT_LIMIT, 16'd0);
        expect_status(16'h0);
      end
    join
  endtask

  // spi_cs_n rises at the falling edge after the last rising edge, the earliest allowed, when
  // the core may not have taken the write yet. The frames step through 16 core clock phases.
  task automatic sweep_frames();
    logic [6:0] registers [5];
    logic [15:0] masks [5];
    logic [15:0] held [5];
    logic [15:0] data;
    logic [15:0] value;

    registers = '{ADDR_WINDOW_MIN, ADDR_WINDOW_MAX, ADDR_WINDOW_STEP, ADDR_REJECT_LIMIT, ADDR_SHOT_COUNT};
    masks = '{16'h3FFF, 16'h3FFF, 16'h00FF, 16'h000F, 16'hFFFF};
    foreach (registers[i])
      spi_read(registers[i], held[i]);
    spi_early_release = 1;
    for (int phase = 0; phase < 16; phase++) begin
      int index;
      index = phase % 5;
      data = 16'(16'h1357 * (phase + 1) + 16'h0A5C);
      if ((data & masks[index]) == held[index])
        data = data ^ masks[index];
      @(posedge clk);
      #(phase * period_ns / 16.0);
      spi_write(registers[index], data, 24, 0.0);
      held[index] = data & masks[index];
      spi_read(registers[index], value, 32, 0.0);
      if (value !== held[index])
        fail($sformatf("phase %0d/16: register 0x%02h read %h after a write of %h with spi_cs_n raised early",
                       phase, registers[index], value, data));
    end
    spi_early_release = 0;
  endtask

  task automatic test_spi();
    logic [6:0] unlisted [16];
    logic [6:0] read_only [9];
    logic [15:0] patterns [3];
    scene_t scene;

    // first frame after the reset release
    chip_reset(100.0);
    spi_write(ADDR_WINDOW_MAX, 16'hEABC, 24, 0.0);
    spi_check(ADDR_WINDOW_MAX);

    // every readable register at its reset value
    spi_expect(ADDR_ID, model.design_id);
    spi_expect(ADDR_SHOT_COUNT, 16'h0000);
    spi_expect(ADDR_REJECT_LIMIT, 16'h0004);
    for (int a = ADDR_CONTROL; a <= ADDR_REJECT_LIMIT; a++)
      if (a == ADDR_SHOT_CYCLES)
        spi_expect(ADDR_SHOT_CYCLES, 16'h0);
      else
        spi_check(7'(a));
    for (int b = 0; b < HIST_BINS; b++)
      spi_check(ADDR_HIST + 7'(b));
    unlisted = '{7'h0A, 7'h0B, 7'h0C, 7'h0D, 7'h0E, 7'h0F, 7'h20, 7'h21,
                 7'h2F, 7'h30, 7'h3F, 7'h40, 7'h55, 7'h60, 7'h7E, 7'h7F};
    foreach (unlisted[i])
      spi_check(unlisted[i]);

    // read-write registers
    patterns = '{16'hFFFF, 16'h5A5A, 16'hA5A5};
    foreach (patterns[i]) begin
      spi_write(ADDR_WINDOW_MIN, patterns[i]);
      spi_write(ADDR_WINDOW_MAX, ~patterns[i]);
      spi_write(ADDR_WINDOW_STEP, patterns[i] ^ 16'h00F0);
      spi_write(ADDR_REJECT_LIMIT, patterns[i] ^ 16'h0003);
      spi_write(ADDR_SHOT_COUNT, ~patterns[i] ^ 16'h0100);
      spi_check(ADDR_WINDOW_MIN);
      spi_check(ADDR_WINDOW_MAX);
      spi_check(ADDR_WINDOW_STEP);
      spi_expect(ADDR_REJECT_LIMIT, (patterns[i] ^ 16'h0003) & 16'h000F);
      spi_expect(ADDR_SHOT_COUNT, ~patterns[i] ^ 16'h0100);
    end
    sweep_frames();
    spi_write(ADDR_CONTROL, 16'hFFF8);
    spi_check(ADDR_CONTROL);
    spi_write(ADDR_CONTROL, 16'h0004);
    spi_check(ADDR_CONTROL);
    spi_write(ADDR_CONTROL, 16'h0001);
    spi_check(ADDR_CONTROL);
    spi_write(ADDR_CONTROL, 16'h0000);
    spi_check(ADDR_CONTROL);

    // writes to read-only and unlisted addresses
    read_only = '{ADDR_ID, ADDR_SHOT_CYCLES, ADDR_BIST_FAIL, ADDR_HIST, ADDR_HIST + 7'd15, 7'h0A,
                  7'h0F, 7'h20, 7'h7F};
    foreach (read_only[i])
      spi_write(read_only[i], 16'hFFFF);
    foreach (read_only[i])
      if (read_only[i] == ADDR_SHOT_CYCLES)
        spi_expect(ADDR_SHOT_CYCLES, 16'h0);
      else
        spi_check(read_only[i]);
    for (int a = ADDR_CONTROL; a <= ADDR_REJECT_LIMIT; a++)
      spi_check(7'(a));

    // traffic with short and long shots, across the wrap of the shot count
    spi_write(ADDR_WINDOW_MIN, 16'h0020);
    spi_write(ADDR_WINDOW_MAX, 16'h0400);
    spi_write(ADDR_WINDOW_STEP, 16'h0008);
    spi_write(ADDR_REJECT_LIMIT, 16'h0004);
    spi_write(ADDR_SHOT_COUNT, 16'hFFFE);
    scene = random_scene();
    push_filler(3);
    fork
      begin
        push_next_shot(scene, 0);
        wait (pairs_pushed - pairs_sent < 300);
        push_next_shot(scene, 1, 300);
        push_next_shot(scene, 2, PAIRS + 18);
        wait (pairs_pushed - pairs_sent < 300);
        push_next_shot(scene, 3);
        wait (pairs_pushed - pairs_sent < 300);
        push_next_shot(scene, 4);
      end
      begin
        int cycles;

        wait_shot_pair(1, 20);
        expect_status(16'h0);
        read_shot_cycles(cycles);
        if (cycles != PIXELS)
          fail($sformatf("SHOT_CYCLES %0d after a complete shot, expected %0d", cycles, PIXELS));
        wait_shot_pair(3, 40);
        spi_check(ADDR_STATUS);
        spi_write(ADDR_STATUS, 16'h0001);
        spi_check(ADDR_STATUS);
        spi_write(ADDR_STATUS, 16'h0002);
        spi_check(ADDR_STATUS);
        spi_write(ADDR_STATUS, 16'hFFFF);
        spi_check(ADDR_STATUS);
        wait_shot_pair(4, 40);
        read_shot_cycles(cycles);
        if (cycles != PIXELS)
          fail($sformatf("SHOT_CYCLES %0d after a complete shot, expected %0d", cycles, PIXELS));
        check_shot_count();
        spi_expect(ADDR_SHOT_COUNT, 16'h0003);
        spi_expect(ADDR_ID, model.design_id);
        check_histogram(0, 3);
      end
    join
  endtask

  // poll for the end of a run, with the link stopped
  task automatic bist_wait(realtime start, output bit done);
    logic [15:0] value;
    realtime finish;

    wait_link_idle();
    done = 0;
    while (!done && $realtime < start + 55000.0) begin
      spi_read(ADDR_STATUS, value);
      done = value[STATUS_BIST_DONE];
    end
    finish = $realtime;
    if (!done) begin
      fail("bist_done not set 55 us after bist_start");
      return;
    end
    $display("INFO bist run done within %0.1f us", (finish - start) / 1000.0);
    model.bist_finished();
    spi_check(ADDR_STATUS);
    spi_check(ADDR_BIST_FAIL);
    spi_check(ADDR_CONTROL);
    spi_write(ADDR_STATUS, 16'h0010);
    spi_check(ADDR_STATUS);
  endtask

  task automatic test_bist();
    scene_t scene;
    realtime start;
    bit done;

    scene = random_scene();
    push_filler(3);
    fork
      for (int s = 0; s < 5; s++) begin
        push_next_shot(scene, s);
        wait (pairs_pushed - pairs_sent < 300);
      end
      begin
        // start inside shot 2 while its closing row is still queued
        wait_shot_pair(2, 10, 1);
        spi_write(ADDR_CONTROL, 16'h0002);
        start = $realtime;
        #10000.0;
        spi_check(ADDR_CONTROL);
        spi_write(ADDR_CONTROL, 16'h0002);
        spi_check(ADDR_CONTROL);
        #(start + 42000.0 - $realtime);
        spi_expect(ADDR_STATUS, 16'h0, 16'h0030);
      end
    join
    bist_wait(start, done);
    if (!done)
      return;

    // traffic resumes at the next marker, from an empty row map
    push_filler(4);
    fork
      for (int s = 5; s < 8; s++) begin
        push_next_shot(scene, s);
        wait (pairs_pushed - pairs_sent < 300);
      end
      begin
        wait_shot_pair(6, 60);
        spi_check(ADDR_STATUS);
        check_shot_count();
      end
    join

    // a second run without rst_n, over the words that this traffic wrote, started just
    // after the closing row so that its results are still queued
    fork
      for (int s = 8; s < 11; s++) begin
        push_next_shot(scene, s);
        wait (pairs_pushed - pairs_sent < 300);
      end
      begin
        wait_shot_pair(8, 0);
        wait_shot_pair(8, 16 * closing_row(model.shot) + 18, 1);
        spi_write(ADDR_CONTROL, 16'h0002, 24, 0.0);
        start = $realtime;
        #10000.0;
        spi_check(ADDR_CONTROL);
        #(start + 42000.0 - $realtime);
        spi_expect(ADDR_STATUS, 16'h0, 16'h0030);
      end
    join
    bist_wait(start, done);
    if (!done)
      return;
    push_filler(4);
    push_next_shot(scene, 11);
    wait_shot_pair(11, 60);
    check_shot_count();
  endtask

  task automatic test_reset_rst();
    scene_t scene;

    scene = random_scene();
    push_filler(3);
    for (int s = 0; s < 3; s++) begin
      push_next_shot(scene, s);
      wait (pairs_pushed - pairs_sent < 300);
    end

    // reset late in shot 2, the sensor carries on with its tail
    wait_shot_pair(2, 220);
    chip_reset(100.0);
    spi_write(ADDR_WINDOW_STEP, 16'h0033, 24, 0.0);
    spi_check(ADDR_WINDOW_STEP);
    push_next_shot(scene, 3);
    wait (pairs_pushed - pairs_sent < 300);
    push_next_shot(scene, 4);
    wait_shot_pair(3, 100);
    expect_status(16'h0);
    check_shot_count();

    // reset with a marker soon after the release
    wait_shot_pair(4, 100);
    chip_reset(100.0);
    sensor_flush();
    push_filler(6);
    push_next_shot(scene, 5);
    spi_check(ADDR_ID, 32, 0.0);
    spi_check(ADDR_WINDOW_STEP);

    // reset with the sensor clock stopped
    wait_shot_pair(5, 200);
    sensor_flush();
    wait_link_idle();
    #200.0;
    chip_reset(100.0);
    spi_write(ADDR_WINDOW_MIN, 16'h0044, 24, 0.0);
    #300.0;
    push_filler(4);
    push_next_shot(scene, 6);
    spi_check(ADDR_WINDOW_MIN);
    wait (pairs_pushed - pairs_sent < 300);
    push_next_shot(scene, 7);
    wait_shot_pair(7, 100);
    expect_status(16'h0);
    check_shot_count();

    // a frame and a marker while rst_n is low are ignored
    fork
      chip_reset(2500.0);
      begin
        sensor_flush();
        push_next_shot(scene, 8);
        #300.0;
        spi_write(ADDR_WINDOW_MIN, 16'h0777);
      end
    join
    sensor_flush();
    push_filler(6);
    push_next_shot(scene, 9);
    spi_check(ADDR_WINDOW_MIN);
    wait_shot_pair(9, 100);
    check_shot_count();
  endtask

  task automatic test_reset_rx();
    scene_t scene;

    scene = random_scene();
    scene.miss_permille = 30;
    push_filler(3);
    push_next_shot(scene, 0);

    // receiver reset in a row that has no row-map bit yet, so a partly issued row leaves no trace
    for (int trial = 0; trial < 6; trial++) begin
      int row;
      int shot_number;
      row = 3 + 3 * trial;
      shot_number = shots_pushed - 1;
      wait_shot_pair(shot_number, 16 * row + 8 - 49, 1);
      spi_write(ADDR_CONTROL, 16'h0001, 24, 0.2 + 1.37 * trial);
      if (trial == 1)
        spi_check(ADDR_CONTROL);
      spi_write(ADDR_CONTROL, 16'h0000, 24, phase_offset(trial, 2.9));
      #100.0;
      sensor_flush();
      push_filler(24);
      push_next_shot(scene, trial + 1);
      if (trial == 0)
        expect_status(16'h0);
    end

    wait (pairs_pushed - pairs_sent < 300);
    push_next_shot(scene, 7);
    wait_shot_pair(7, 20);
    spi_check(ADDR_STATUS);
    spi_write(ADDR_STATUS, 16'h003F);
    spi_check(ADDR_STATUS);
    check_shot_count();
    wait (pairs_pushed - pairs_sent < 300);
    push_next_shot(scene, 8, PAIRS + 30);
    push_next_shot(scene, 9);
    wait_shot_pair(8, 100);
    expect_status(16'h0);
    wait_shot_pair(9, 100);
    spi_check(ADDR_STATUS);
    check_shot_count();
  endtask

  task automatic test_reset_spi();
    int cuts [7];
    int read_cuts [6];
    scene_t scene;
    logic [15:0] value;

    spi_write(ADDR_WINDOW_MIN, 16'h0100);
    spi_check(ADDR_WINDOW_MIN);
    scene = random_scene();
    push_filler(3);
    push_next_shot(scene, 0);
    push_next_shot(scene, 1);

    // aborted writes leave no trace, and the next frame follows at once
    cuts = '{1, 7, 8, 9, 16, 17, 23};
    foreach (cuts[i]) begin
      spi_write(ADDR_WINDOW_MIN, 16'h0ABC, cuts[i]);
      spi_check(ADDR_WINDOW_MIN, 32, 0.0);
    end
    spi_write(ADDR_CONTROL, 16'h0005, 23);
    spi_check(ADDR_CONTROL, 32, 0.0);
    spi_write(ADDR_WINDOW_STEP, 16'h00FF, 12);
    spi_write(ADDR_WINDOW_STEP, 16'h0011, 24, 0.0);
    spi_check(ADDR_WINDOW_STEP);

    // aborted reads
    read_cuts = '{4, 8, 12, 17, 24, 31};
    foreach (read_cuts[i]) begin
      spi_read(ADDR_ID, value, read_cuts[i]);
      spi_check(ADDR_WINDOW_MIN, 32, 0.0);
    end

    // edges past the end of a frame are ignored
    spi_write(ADDR_WINDOW_MAX, 16'h0321, 30);
    spi_check(ADDR_WINDOW_MAX, 40, 0.0);
    spi_check(ADDR_WINDOW_STEP, 36, 0.0);
    wait_shot_pair(1, 100);
    check_shot_count();
  endtask

  task automatic test_reset_all();
    scene_t scene;
    int edges_before;

    scene = random_scene();
    scene.miss_permille = 40;
    push_filler(3);
    push_next_shot(scene, 0);
    wait (pairs_pushed - pairs_sent < 300);
    push_next_shot(scene, 1);

    for (int it = 0; it < 6; it++) begin
      int point;
      int row;
      int shot_number;
      logic [15:0] value;
      logic [15:0] early;
      logic [15:0] late;
      bit known;

      // receiver reset, a frame cut by spi_cs_n and one cut by rst_n, from a random point of the shot
      sensor_stretch = $urandom_range(1);
      point = 90 + $urandom_range(150);
      shot_number = shots_pushed - 1;
      wait_shot_pair(shot_number, point);
      spi_write(ADDR_CONTROL, 16'h0001);
      spi_transfer(0, ADDR_WINDOW_MIN, 16'h0555, 11, -1.0, value, early, late, known, 1);
      spi_cs_n = 1;
      #40.0;
      spi_transfer(0, ADDR_WINDOW_STEP, 16'h00AA, 9, 0.0, value, early, late, known, 1);
      @(posedge clk);
      #(phase_offset(it, 3.1));
      fork
        chip_reset(100.0);
        #30.0 spi_cs_n = 1;
      join

      // first frame and data right after the release
      sensor_flush();
      push_filler(6);
      push_next_shot(scene, 10 * it + 2);
      spi_write(ADDR_WINDOW_MAX, 16'(1000 + 77 * it), 24, 0.0);
      spi_check(ADDR_WINDOW_MAX);
      spi_check(ADDR_WINDOW_MIN);
      spi_check(ADDR_WINDOW_STEP);

      // receiver reset in shot 0 of the new epoch
      row = 19 + it % 3;
      shot_number = shots_pushed - 1;
      wait_shot_pair(shot_number, 16 * row + 8 - 49, 1);
      spi_write(ADDR_CONTROL, 16'h0001, 24, phase_offset(it, 1.7));
      spi_write(ADDR_CONTROL, 16'h0000, 24, phase_offset(it, 3.3));
      #100.0;
      sensor_flush();
      push_filler(20);
      push_next_shot(scene, 10 * it + 3);
      wait_shot_pair(shots_pushed - 1, 30);
      spi_check(ADDR_STATUS);
      spi_write(ADDR_STATUS, 16'h003F);
      spi_check(ADDR_CONTROL);
    end

    wait (pairs_pushed - pairs_sent < 300);
    push_next_shot(scene, 70);
    wait_shot_pair(shots_pushed - 1, 100);
    check_shot_count();
    expect_status(16'h0);
    drain_results();

    // test mode is entered and left under rst_n, and res_clk then follows scan_clk2
    monitor_on = 0;
    rst_n = 0;
    model.reset();
    #50.0;
    test_mode = 1;
    #100.0;
    edges_before = res_clk_edges;
    fork
      repeat (10) begin
        scan_clk0 = 1;
        #20.0 scan_clk0 = 0;
        #20.0;
      end
      begin
        #10.0;
        repeat (10) begin
          scan_clk1 = 1;
          #20.0 scan_clk1 = 0;
          #20.0;
        end
      end
      begin
        #20.0;
        repeat (10) begin
          scan_clk2 = 1;
          #20.0 scan_clk2 = 0;
          #20.0;
        end
      end
      begin
        #30.0;
        repeat (10) begin
          scan_clk3 = 1;
          #20.0 scan_clk3 = 0;
          #20.0;
        end
      end
    join
    if (res_clk_edges - edges_before < 9 || res_clk_edges - edges_before > 11)
      fail($sformatf("%0d res_clk edges for 10 scan_clk2 pulses in test mode", res_clk_edges - edges_before));
    #100.0;
    test_mode = 0;
    #100.0;
    rst_n = 1;
    release_time = $realtime;
    monitor_on = 1;
    push_filler(6);
    push_next_shot(scene, 71);
    spi_write(ADDR_WINDOW_MIN, 16'h0030, 24, 0.0);
    spi_check(ADDR_WINDOW_MIN);
    wait_shot_pair(shots_pushed - 1, 100);
    check_shot_count();

    // rst_n falls with test_mode in the closing row, so the core sees no clock edge after the
    // reset and only the reset itself can stop the pair in flight
    for (int attempt = 0; attempt < 10; attempt++) begin
      realtime offset;

      push_filler(6);
      push_next_shot(scene, 80 + attempt, 16);
      wait_shot_pair(shots_pushed - 1, 3 + attempt);
      offset = 7.3 * attempt;
      while (offset >= sensor_period)
        offset -= sensor_period;
      #(offset);
      rst_n = 0;
      test_mode = 1;
      model.reset();
      monitor_on = 0;

      sensor_flush();
      wait_link_idle();
      sen_d0 = '0;
      sen_d1 = '0;
      spi_mosi = 0;
      #100.0;
      rst_n = 1;
      scan_capture(40);

      rst_n = 0;
      #50.0;
      test_mode = 0;
      #100.0;
      rst_n = 1;
      release_time = $realtime;
      monitor_on = 1;
    end
    push_filler(6);
    push_next_shot(scene, 90);
    wait_shot_pair(shots_pushed - 1, 100);
    check_shot_count();
  endtask

  // scan clocks rise 10 ns apart in a 40 ns cycle, with scan_en low
  task automatic scan_capture(int cycles);
    for (int i = 0; i < cycles; i++) begin
      scan_clk0 = 1;
      scan_clk2 = 0;
      #10.0;
      scan_clk1 = 1;
      scan_clk3 = 0;
      #10.0;
      scan_clk2 = 1;
      scan_clk0 = 0;
      #10.0;
      scan_clk3 = 1;
      scan_clk1 = 0;
      if (res_valid !== 1'b0)
        fail($sformatf("res_valid %b in capture cycle %0d after a reset", res_valid, i));
      #10.0;
    end
    scan_clk2 = 0;
    #10.0;
    scan_clk3 = 0;
  endtask

  task automatic test_stress();
    scene_t scene;
    int cycles;
    int cycles_max = 0;

    scene = workload_scene();
    scene.miss_permille = 20;
    sensor_period = 1000.0 / 57.0;
    push_filler(3);
    fork
      stream_shots(scene, 5);
      for (int s = 2; s <= 4; s++) begin
        wait_shot_pair(s, 100);
        read_shot_cycles(cycles);
        if (cycles < PIXELS || cycles > 1100)
          fail($sformatf("SHOT_CYCLES %0d at 57 MHz, expected %0d to 1100", cycles, PIXELS));
        if (cycles > cycles_max)
          cycles_max = cycles;
      end
    join
    expect_status(16'h0);

    // the fastest sensor clock allowed, over rows 1, 0, 31 and 30
    wait_link_idle();
    set_shot_count(30);
    #1000.0;
    sensor_period = 1000.0 / 60.0;
    stream_shots(scene, 4, 5);
    wait_shot_pair(7, 100);
    read_shot_cycles(cycles);
    if (cycles < PIXELS || cycles > 1100)
      fail($sformatf("SHOT_CYCLES %0d at 60 MHz, expected %0d to 1100", cycles, PIXELS));
    if (cycles > cycles_max)
      cycles_max = cycles;
    drain_results();
    expect_status(16'h0);
    for (int shot = 5; shot < 9; shot++)
      if (row_length(shot) != COLUMNS)
        fail($sformatf("60 MHz shot %0d: %0d results of its closing row", shot, row_length(shot)));
    $display("FIGURE stress_shot_cycles %0d", cycles_max);

    // overload the receive fifo, then let rst_n clear the damage
    result_mode = RESULT_IGNORE;
    sensor_period = 13.3;
    push_next_shot(scene, 9);
    push_next_shot(scene, 10, 40);
    wait_link_idle();
    #1000.0;
    expect_status(16'h0004, 16'h0004);
    spi_write(ADDR_STATUS, 16'h0004);
    expect_status(16'h0000, 16'h0004);
    chip_reset(100.0);
    sensor_period = 20.0;
    push_filler(6);
    push_next_shot(scene, 11);
    wait_shot_pair(shots_pushed - 1, 100);
    expect_status(16'h0);
  endtask

  task automatic test_memstart();
    scene_t stale;
    scene_t fresh;

    // fill rows 0 and 1 of every ring, then the whole array once
    stale = workload_scene();
    stale.base = 11500;
    stale.miss_permille = 350;
    stale.dark_permille = 350;
    push_filler(3);
    for (int s = 0; s < 16; s++)
      push_next_shot(stale, s, 32);
    push_next_shot(stale, 16);
    wait_shot_pair(16, 300);
    chip_reset(100.0);

    // a scene that moves half the array far away and leaves the rest inside the old windows
    fresh = stale;
    fresh.base = 11510;
    fresh.box_row = 0;
    fresh.box_column = 0;
    fresh.box_size = 16;
    fresh.box_depth = 2500;
    fresh.miss_permille = 100;
    sensor_flush();
    push_filler(6);
    for (int s = 0; s < 3; s++)
      push_next_shot(fresh, s, 64);
    push_next_shot(fresh, 3);
    wait_shot_pair(shots_pushed - 1, 100);
    spi_check(ADDR_STATUS);
    check_shot_count();
  endtask

  function automatic void make_extreme_shot(int index);
    for (int p = 0; p < PIXELS; p++) begin
      int row;
      int column;
      int t;
      row = p / COLUMNS;
      column = p % COLUMNS;
      if (row < 16)
        t = 40 + 6 * column + jitter(50);
      else
        t = TIME_MAX - 40 - 6 * column + jitter(50);
      if (chance(80))
        t = (row < 16) ? 0 : TIME_MAX;
      if (chance(100))
        t = $urandom_range(TIME_MAX);
      shot_words[p] = chance(80) ? miss_word() : hit_word(clamp_time(t));
    end
    shot_words[0][15] = 1'b1;
  endfunction

  // only row 0, whose columns 24 to 31 stay dark long enough to saturate gap
  function automatic void make_gap_shot(int shot, int first_shot, int last_shot);
    for (int p = 0; p < PIXELS; p++) begin
      int column;
      bit hit;
      column = p % COLUMNS;
      if (p >= COLUMNS)
        hit = 1;
      else if (column < 8)
        hit = 1;
      else if (column < 16)
        hit = shot % 3 == 0;
      else if (column < 24)
        hit = shot % 64 == 0 || shot == last_shot + 2;
      else
        hit = shot == first_shot || shot == last_shot;
      shot_words[p] = hit ? hit_word(5000 + 10 * column + jitter(3)) : miss_word();
    end
    shot_words[0][15] = 1'b1;
  endfunction

  // in the target shot column c of row 0 lands in bin c and columns 16 to 23 add uneven
  // counts, while columns 24 to 31 hit for the first time since their saturated gap
  function automatic void make_bin_shot(int shot, int target);
    int extra_bins [8];
    extra_bins = '{12, 12, 12, 5, 9, 9, 14, 1};
    for (int p = 0; p < PIXELS; p++) begin
      int column;
      int bin;
      bit hit;
      column = p % COLUMNS;
      if (column < 16)
        bin = column;
      else if (column < 24)
        bin = extra_bins[column - 16];
      else
        bin = -1;
      hit = shot == target || (bin >= 0 && shot < target - bin);
      shot_words[p] = hit ? hit_word(5000 + 10 * column + jitter(3)) : miss_word();
    end
    shot_words[0][15] = 1'b1;
  endfunction

  task automatic test_edges();
    int first_gap_shot;
    int shot;
    int target;

    // wide windows at both ends of the time range
    spi_write(ADDR_WINDOW_MIN, 16'd400);
    spi_write(ADDR_WINDOW_MAX, 16'h3FFF);
    spi_write(ADDR_WINDOW_STEP, 16'h0020);
    push_filler(3);
    for (int s = 0; s < 2; s++) begin
      make_extreme_shot(s);
      void'(push_shot());
      wait (pairs_pushed - pairs_sent < 300);
    end

    // narrow windows written before the closing row of shot 2 apply from shot 3
    wait_shot_pair(1, PAIRS - 29, 1);
    make_extreme_shot(2);
    void'(push_shot());
    spi_write(ADDR_WINDOW_MIN, 16'd3);
    spi_write(ADDR_WINDOW_MAX, 16'd10);
    make_extreme_shot(3);
    void'(push_shot());

    // this one lands about 80 ns ahead of the next marker, so shot 3 takes it
    wait_shot_pair(2, PAIRS - 51, 1);
    spi_write(ADDR_WINDOW_STEP, 16'd1, 24, 0.0);
    wait (pairs_pushed - pairs_sent < 300);

    // short shot ending inside its closing row, then a long shot
    make_extreme_shot(4);
    void'(push_shot(16 * row_closed_by(4) + 8));
    make_extreme_shot(5);
    void'(push_shot(PAIRS + 24));
    wait_shot_pair(5, 100);
    spi_check(ADDR_STATUS);
    spi_write(ADDR_WINDOW_MIN, 16'd16);
    spi_write(ADDR_WINDOW_MAX, 16'h0200);
    spi_write(ADDR_WINDOW_STEP, 16'h0010);
    wait (pairs_pushed - pairs_sent < 300);

    // Gap saturation in one-row shots. Then a two-row shot that closes row 1 and a one-row
    // shot that closes row 0 put 64 results into 640 ns, which the result fifo must hold.
    first_gap_shot = model.shot_count;
    for (shot = first_gap_shot; shot < 157; shot++) begin
      make_gap_shot(shot, first_gap_shot, 159);
      void'(push_shot(16));
      wait (pairs_pushed - pairs_sent < 300);
    end
    make_gap_shot(157, first_gap_shot, 159);
    void'(push_shot());
    wait_shot_pair(shots_pushed - 1, 60);
    spi_check(ADDR_STATUS);
    spi_write(ADDR_STATUS, 16'h0003);
    spi_check(ADDR_STATUS);
    wait (pairs_pushed - pairs_sent < 300);
    make_gap_shot(158, first_gap_shot, 159);
    void'(push_shot(32));
    make_gap_shot(159, first_gap_shot, 159);
    void'(push_shot(16));
    wait_shot_pair(shots_pushed - 2, 15);
    make_gap_shot(160, first_gap_shot, 159);
    void'(push_shot(48));
    make_gap_shot(161, first_gap_shot, 159);
    void'(push_shot());
    drain_results();
    if (results_lost != 0)
      fail($sformatf("%0d results of rows 1 and 0 were lost", results_lost));
    spi_check(ADDR_STATUS);
    spi_write(ADDR_STATUS, 16'h003F);
    check_histogram();
    check_shot_count();

    // every bin filled in the next shot that closes row 0, where the saturated pixels
    // read back a mean gap above 16 shots from their state words
    wait_link_idle();
    target = model.shot_count + HIST_BINS;
    while (closing_row(target) != 0)
      target++;
    for (shot = model.shot_count; shot <= target + 1; shot++) begin
      make_bin_shot(shot, target);
      void'(push_shot(16));
      wait (pairs_pushed - pairs_sent < 300);
    end
    wait_shot_pair(shots_pushed - 1, 12);
    check_histogram();
    check_shot_count();
  endtask

  // The host resets the receiver in its shot 10 and releases it in shot 13, then runs BIST
  // from shot 18. Each time it writes the number of its next shot into SHOT_COUNT. Shots 0 to
  // 9 carry row 0 alone, so the reset lands in row 14 while its row-map bit is still clear.
  task automatic review_realign();
    realtime start;
    bit done;

    push_filler(3);
    fork
      for (int shot = 0; shot < 18; shot++) begin
        make_row_shot();
        void'(push_shot(shot < 10 ? COLUMNS / 2 : PAIRS));
        wait (pairs_pushed - pairs_sent < 300);
      end
      begin
        wait_shot_pair(10, 16 * 14 + 8 - 49, 1);
        spi_write(ADDR_CONTROL, 16'h0001, 24, 0.0);
        wait_shot_pair(13, 100);
        set_shot_count(14);
        spi_write(ADDR_CONTROL, 16'h0000);
        wait_shot_pair(15, 200);
        spi_expect(ADDR_SHOT_COUNT, 16'd16);
      end
    join

    // bist from row 28 of shot 18, clear of its closing row, while the host carries on
    make_row_shot();
    void'(push_shot());
    wait_shot_pair(18, 16 * 28 - 49);
    spi_write(ADDR_CONTROL, 16'h0002);
    start = $realtime;
    make_row_shot();
    void'(push_shot());
    bist_wait(start, done);
    set_shot_count(20);
    spi_expect(ADDR_SHOT_COUNT, 16'd20);
    #1000.0;
    push_filler(4);
    for (int shot = 20; shot < 23; shot++) begin
      make_row_shot();
      void'(push_shot());
    end
    drain_results();

    for (int shot = 14; shot < 18; shot++)
      expect_row_sent(shot);
    for (int shot = 20; shot < 23; shot++)
      expect_row_sent(shot);
  endtask

  function automatic bit in_region(int row, int column);
    return row >= 8 && row < 24 && column >= 8 && column < 24;
  endfunction

  function automatic void make_region_shot(int region_bins, int rest_bins);
    for (int p = 0; p < PIXELS; p++)
      shot_words[p] = hit_word(in_region(p / COLUMNS, p % COLUMNS) ? region_bins : rest_bins);
    shot_words[0][15] = 1'b1;
  endfunction

  function automatic void check_region_row(int shot, int region_bins, int rest_bins);
    int sent;
    int row;
    int found;
    int wrong;
    int first_wrong;
    logic [15:0] beat;
    logic [15:0] first_beat;
    realtime offset;

    sent = sent_of(shot);
    if (sent < 0) begin
      fail($sformatf("bench: review shot %0d was not sent", shot));
      return;
    end
    row = row_closed_by(sent_shots[sent].number);
    found = find_row(sent, row, offset);
    if (found < 0 || row_log[found].length != COLUMNS) begin
      fail($sformatf("review shot %0d: row %0d not received in full", shot, row));
      return;
    end
    wrong = 0;
    first_wrong = -1;
    for (int c = 0; c < COLUMNS; c++) begin
      beat = row_beat0(found, c);
      if (beat[14:0] !== {1'b1, 14'(in_region(row, c) ? region_bins : rest_bins)}) begin
        wrong++;
        if (first_wrong < 0) begin
          first_wrong = c;
          first_beat = beat;
        end
      end
    end
    if (wrong != 0)
      fail($sformatf("review shot %0d row %0d: %0d ranges wrong, column %0d reads %0d, expected %0d", shot, row,
                     wrong, first_wrong, first_beat[13:0], in_region(row, first_wrong) ? region_bins : rest_bins));
  endfunction

  // A region clear of row 0 and column 0 moves from 4,000 to 6,000 in shot 1. Its pixels reject
  // four hits and keep the fifth. With REJECT_LIMIT at 0 the next move to 5,000 is kept at once,
  // and a move of the whole array reaches every pixel in one shot.
  task automatic review_reacquire();
    int region_scene [13];
    int rest_scene [13];
    int region_expected [13];
    int pushed [13];

    region_scene = '{4000, 6000, 6000, 6000, 6000, 6000, 6000, 6000, 5000, 5000, 6000, 6000, 6000};
    rest_scene = '{4000, 4000, 4000, 4000, 4000, 4000, 4000, 4000, 4000, 4000, 6000, 6000, 6000};
    region_expected = '{4000, 4000, 4000, 4000, 4000, 6000, 6000, 6000, 5000, 5000, 6000, 6000, 6000};

    // WINDOW_STEP stays at 8, so WINDOW_MAX clamps every window to 300
    chip_reset(100.0);
    spi_write(ADDR_WINDOW_MIN, 16'd300);
    spi_write(ADDR_WINDOW_MAX, 16'd300);
    push_filler(6);
    align_rows(17);
    #1000.0;
    for (int k = 0; k < 13; k++) begin
      make_region_shot(region_scene[k], rest_scene[k]);
      void'(push_shot());
      pushed[k] = shots_pushed - 1;
      wait_shot_pair(pushed[k], 200);
      case (k)
        7: spi_write(ADDR_REJECT_LIMIT, 16'd0);
        9: begin
          spi_write(ADDR_REJECT_LIMIT, 16'd4);
          align_rows(20);
        end
        10: align_rows(0);
        default: ;
      endcase
    end
    drain_results();
    for (int k = 0; k < 13; k++)
      check_region_row(pushed[k], region_expected[k], rest_scene[k]);
  endtask

  // rows 0 to 4 of column 0 at above, pixel (5, 0) at own, the rest of rows 0 to 5 dark
  function automatic void make_column_shot(int above, int own);
    for (int p = 0; p < 6 * COLUMNS; p++)
      shot_words[p] = miss_word();
    for (int row = 0; row < 5; row++)
      shot_words[row * COLUMNS] = hit_word(above);
    shot_words[5 * COLUMNS] = hit_word(own);
    shot_words[0][15] = 1'b1;
  endfunction

  // Pixel (5, 0) with own 4,000, up 6,000 and a window of 300 keeps a time within 300 of
  // 4,000 to 6,000. Each time comes after two shots that leave two survivors at 4,000.
  task automatic review_two_estimates();
    int times [5];
    int counts [5];
    int ranges [5];
    int tested [5];

    times = '{6400, 6000, 3600, 5000, 4000};
    counts = '{2, 1, 2, 1, 3};
    ranges = '{4000, 6000, 4000, 5000, 4000};
    spi_write(ADDR_WINDOW_MIN, 16'd300);
    spi_write(ADDR_WINDOW_MAX, 16'd300);
    spi_write(ADDR_WINDOW_STEP, 16'd0);
    for (int i = 0; i < 5; i++) begin
      make_column_shot(4000, 4000);
      void'(push_shot(6 * COLUMNS / 2));
      make_column_shot(6000, 4000);
      void'(push_shot(6 * COLUMNS / 2));
      wait_link_idle();
      align_rows(5);
      #1000.0;
      make_column_shot(6000, times[i]);
      void'(push_shot(6 * COLUMNS / 2));
      tested[i] = shots_pushed - 1;
    end
    drain_results();

    for (int i = 0; i < 5; i++) begin
      int found;
      logic [15:0] beat0;
      logic [15:0] beat1;
      realtime offset;
      found = find_row(sent_of(tested[i]), 5, offset);
      if (found < 0) begin
        fail($sformatf("pixel (5, 0) at %0d: row 5 not received", times[i]));
        continue;
      end
      beat0 = row_beat0(found, 0);
      beat1 = row_beat1(found, 0);
      if (beat0 !== {2'b11, 14'(ranges[i])} || beat1[15:11] !== 5'(counts[i]))
        fail($sformatf("pixel (5, 0) at %0d: range %0d from %0d survivors, expected %0d from %0d (%s)", times[i],
                       beat0[13:0], beat1[15:11], ranges[i], counts[i], counts[i] == 2 ? "rejected" : "kept"));
    end
  endtask

  // a short run for the netlist with delays: reset, registers, three shots back to back at the
  // full link rate, rows 1, 0 and 31
  task automatic test_host();
    scene_t scene;
    logic [15:0] id;
    int latency_max;

    chip_reset(100.0);
    spi_read(ADDR_ID, id);
    $display("INFO ID %04h, expected %04h", id, model.design_id);
    if (id !== model.design_id)
      fail($sformatf("ID reads %04h, expected %04h", id, model.design_id));
    spi_write(ADDR_WINDOW_MIN, 16'd24);
    spi_write(ADDR_WINDOW_MAX, 16'd600);
    spi_write(ADDR_WINDOW_STEP, 16'd12);
    spi_write(ADDR_REJECT_LIMIT, 16'd3);
    set_shot_count(30);
    spi_check(ADDR_WINDOW_MIN);
    spi_check(ADDR_REJECT_LIMIT);

    scene = workload_scene();
    scene.miss_permille = 30;
    sensor_stretch = 0;
    push_filler(3);
    for (int s = 0; s < 3; s++)
      push_next_shot(scene, s);
    wait_shot_pair(2, 200);
    check_shot_count();
    drain_results();
    expect_status(16'h0);

    for (int shot = 0; shot < 3; shot++)
      if (row_length(shot) != COLUMNS)
        fail($sformatf("host shot %0d: %0d results of its closing row", shot, row_length(shot)));
    check_row_latency(0, 3, latency_max);
  endtask

  task automatic test_review();
    review_realign();
    review_reacquire();
    review_two_estimates();
  endtask

  // SHOT_COUNT write against a shot start
  // Step k lands the write k core cycles after the cycle in which issue takes the marker pair of
  // shot A. SHOT_COUNT first holds the written number less 30, so shots A and B close rows 2
  // and 1 when A takes the written number, and rows 0 and 2 when the write numbers B.
  localparam int SWEEP_STEPS = 6;
  localparam int SWEEP_PAIRS = 64;
  localparam realtime SWEEP_PHASE_NS = 5.6;
  localparam realtime SWEEP_MARKER_NS = 1000.0;
  localparam realtime SWEEP_WINDOW_NS = 600.0;

  // The write lands in the register file in the start cycle when the 24th rising edge of its frame
  // follows the marker edge by this many core periods. Measured with the core probe below, which
  // fails a step that lands elsewhere.
  localparam int SWEEP_LEAD_CYCLES = 2;

  int clk_count = 0;
  int sweep_release = 0;

  always @(posedge clk)
    clk_count++;

`ifdef CORE_PROBE
  // Kept out of sign-off's builds, which may not reach inside the design.
  int landed_cycle = -1;
  int loaded_cycle = -1;
  int started_cycle = -1;
  bit probe_armed = 0;

  always @(negedge clk)
    if (probe_armed) begin
      if (landed_cycle < 0 && dut.u_core.u_regs.write && dut.u_core.u_regs.req_addr == ADDR_SHOT_COUNT)
        landed_cycle = clk_count;
      if (loaded_cycle < 0 && dut.u_core.u_issue.shot_count_load)
        loaded_cycle = clk_count;
      if (started_cycle < 0 && dut.u_core.u_issue.start)
        started_cycle = clk_count;
    end
`endif

  // row that a host shot sent, told by its ranges; -1 for none
  function automatic int sweep_row(int shot);
    int sent;
    int found;
    sent = sent_of(shot);
    found = -1;
    if (sent < 0) begin
      fail($sformatf("bench: sweep shot %0d was not sent", shot));
      return -1;
    end
    for (int row = 0; row < SWEEP_PAIRS * 2 / COLUMNS; row++) begin
      realtime edge_time;
      edge_time = pair_time[sent_shots[sent].first_pair + row * COLUMNS / 2];
      foreach (row_log[i]) begin
        if (row_log[i].launch <= edge_time || row_log[i].launch >= edge_time + SWEEP_WINDOW_NS
            || decode_row(row_beat0(i, 0)) != row)
          continue;
        if (found >= 0)
          fail($sformatf("sweep shot %0d sent rows %0d and %0d", shot, found, row));
        found = row;
        if (row_log[i].length != COLUMNS)
          fail($sformatf("sweep shot %0d: row %0d has %0d results", shot, row, row_log[i].length));
        for (int c = 0; c < row_log[i].length; c++)
          if (row_beat0(i, c) !== {c == 0, 1'b1, 14'(row_range(row))})
            fail($sformatf("sweep shot %0d row %0d column %0d: beat %h, expected range %0d", shot, row, c,
                           row_beat0(i, c), row_range(row)));
      end
    end
    return found;
  endfunction

  function automatic string signed_text(int value);
    return (value < 0) ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  function automatic string row_text(int row);
    return (row < 0) ? "none" : $sformatf("%0d", row);
  endfunction

  task automatic sweep_step(int step, int number, output int offset);
    int earlier;
    int shot_a;
    int rows_before;
    int row_a;
    int row_b;
    int taken;
    int due;
    int next;
    logic [15:0] during;
    logic [15:0] after;
    string place;
    bit good;
    int errors_before;

    errors_before = errors;
    earlier = (number + 65536 - 30) % 65536;
    offset = step;
    place = {"step ", signed_text(step)};
    wait_link_idle();
    spi_write(ADDR_SHOT_COUNT, 16'(earlier));
    #1000.0;

`ifdef CORE_PROBE
    landed_cycle = -1;
    loaded_cycle = -1;
    started_cycle = -1;
    probe_armed = 1;
`endif
    rows_before = row_log.size();
    shot_a = shots_pushed;

    // The phase bit of issue runs free from reset, so every step starts on an even core cycle
    // from the release. The marker edge and the write's 24th rising edge, 940 ns into its frame,
    // then sit at the same point of a core cycle.
    @(posedge clk);
    if ((clk_count - sweep_release) % 2 != 0)
      @(posedge clk);
    #(SWEEP_PHASE_NS);
    fork
      begin
        #(SWEEP_MARKER_NS + (SWEEP_LEAD_CYCLES + step) * period_ns - 940.0);
        spi_write(ADDR_SHOT_COUNT, 16'(number), 24, 0.0);
      end
      begin
        #(SWEEP_MARKER_NS - 5 * sensor_period);
        push_filler(4);
        make_row_shot();
        void'(push_shot(SWEEP_PAIRS));
        void'(push_shot(SWEEP_PAIRS));
      end
    join
    spi_read(ADDR_SHOT_COUNT, during, 32, 0.0);
    wait_shot_pair(shot_a + 1, 8);
    spi_read(ADDR_SHOT_COUNT, after, 32, 0.0);
    wait_link_idle();
    #1200.0;

`ifdef CORE_PROBE
    probe_armed = 0;
    if (landed_cycle < 0 || started_cycle < 0) begin
      fail({"sweep step ", signed_text(step), ": write or shot start not seen in the core"});
    end
    else begin
      offset = landed_cycle - started_cycle;
      place = {"offset ", signed_text(offset), " (load ", signed_text(loaded_cycle - started_cycle), ")"};
      if (offset != step)
        fail({"sweep step ", signed_text(step), " landed at offset ", signed_text(offset), ", so SWEEP_LEAD_CYCLES is stale"});
    end
`endif

    // judged at the ports
    row_a = sweep_row(shot_a);
    row_b = sweep_row(shot_a + 1);
    if (row_log.size() - rows_before != 2)
      fail($sformatf("sweep %s: %0d rows received, expected 2", place, row_log.size() - rows_before));
    due = (offset <= 0) ? number : earlier;
    next = (offset <= 0) ? number + 1 : number;
    good = row_a == closing_row(due) && row_b == closing_row(next) && during == 16'(next) && after == 16'(next + 1);
    taken = (row_a == closing_row(number)) ? number : (row_a == closing_row(earlier)) ? earlier : -1;

    $display("SWEEP %s written %04h took %s row %s then %s read %04h then %04h %s", place, 16'(number),
             (taken < 0) ? "none" : $sformatf("%04h", 16'(taken)), row_text(row_a), row_text(row_b), during, after,
             (good && errors == errors_before) ? "pass" : "FAIL");
    if (!good)
      fail($sformatf("SHOT_COUNT write %04h at %s: rows %s and %s, reads %04h and %04h, expected rows %0d and %0d, reads %04h and %04h",
                     16'(number), place, row_text(row_a), row_text(row_b), during, after, closing_row(due),
                     closing_row(next), 16'(next), 16'(next + 1)));
  endtask

  task automatic test_shot_count();
    int offset;
    bit seen [int];

    chip_reset(100.0);
    sweep_release = clk_count;
    sensor_stretch = 0;
    result_mode = RESULT_IGNORE;
    for (int step = -SWEEP_STEPS; step <= SWEEP_STEPS; step++) begin
      sweep_step(step, 32 * (17 * (step + SWEEP_STEPS) + 5) + 29, offset);
      seen[offset] = 1;
    end
    for (int target = -SWEEP_STEPS; target <= SWEEP_STEPS; target++)
      if (!seen.exists(target))
        fail({"sweep: offset ", signed_text(target), " not reached"});

    // strict results again, from a count that the model shares
    model.results.delete();
    result_mode = RESULT_STRICT;
    sensor_stretch = 1;
    set_shot_count(29);
    #1000.0;
    push_filler(4);
    make_row_shot();
    void'(push_shot(SWEEP_PAIRS));
    wait_shot_pair(shots_pushed - 1, 20);
    check_shot_count();
    spi_check(ADDR_STATUS);
  endtask

  // run selection
  function automatic realtime watchdog_for(string name);
    case (name)
      "workload": return 420000.0;
      "edges": return 260000.0;
      "bist": return 240000.0;
      "spi": return 300000.0;
      "reset_all": return 220000.0;
      "review": return 600000.0;
      "shot_count": return 200000.0;
      default: return 160000.0;
    endcase
  endfunction

  // a run may name several tests, separated by commas
  string tests [$];

  function automatic void split_tests(string names);
    int first;
    first = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names.getc(i) == ",") begin
        tests.push_back(names.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  initial begin
    realtime start;
    logic [15:0] expected_id;
    model = new();
    if ($value$plusargs("expect_id=%h", expected_id))
      model.design_id = expected_id;
    #1;
    split_tests(test_name);
    watchdog_ns = 0.0;
    foreach (tests[i])
      watchdog_ns += watchdog_for(tests[i]);
    power_on();
    start = $realtime;
    foreach (tests[i]) begin
      if (i > 0)
        drain_results();
      case (tests[i])
        "workload": test_workload();
        "random": test_random();
        "spi": test_spi();
        "bist": test_bist();
        "reset_rst": test_reset_rst();
        "reset_rx": test_reset_rx();
        "reset_spi": test_reset_spi();
        "reset_all": test_reset_all();
        "stress": test_stress();
        "memstart": test_memstart();
        "edges": test_edges();
        "review": test_review();
        "shot_count": test_shot_count();
        "host": test_host();
        default: fail($sformatf("unknown test %s", tests[i]));
      endcase
    end
    drain_results();
    if (results_checked == 0)
      fail("no result was checked");
    $display("INFO %0d results checked, %0d hits kept (%0d forced), %0d rejected, %0d misses", results_checked,
             model.kept, model.forced, model.rejected, model.misses);
    $display("FIGURE cycles %0d", int'(($realtime - start) / period_ns));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
