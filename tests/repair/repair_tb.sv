`timescale 1ns/1ps

module repair_tb;

  import ocala_model_pkg::*;

  typedef struct {
    logic [15:0] word0;
    logic [15:0] word1;
    realtime stamp;
  } pair_t;

  typedef struct {
    logic [15:0] beat0;
    logic [15:0] beat1;
    realtime launch;
  } beats_t;

  // 28 core cycles of latency for a result that waits for none, plus 63 results ahead of it that
  // leave one every 4 core cycles, counted from the sen_clk edge of the pixel's last beat
  localparam int QUEUED_LATENCY_LIMIT = 28 + 63 * 4;

  localparam realtime WRITE_EDGE_NS = 940.0;
  localparam realtime FETCH_EDGE_NS = 300.0;
  localparam int CUT_STEPS = 8;
  localparam int RUN_SHOT = 4096;
  localparam int RESTART_SHOT = 4106;
  localparam int BACKLOG_RUN = 12;
  localparam int GAP_SHOT = 16;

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
  string test_name = "";
  realtime period_ns = 8.333;
  realtime watchdog_ns = 100000.0;
  int errors = 0;
  string first_error = "";
  int clk_count = 0;

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    $error("%0.3f ns: %s", $realtime, message);
  endfunction

  // core clock
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    forever
      #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    clk_count++;

  initial begin
    #2;
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL: watchdog, %0d errors", errors);
    $finish;
  end

  // reset
  realtime release_time = 0.0;
  int release_cycle = 0;

  task automatic chip_reset();
    rst_n = 0;
    model.reset();
    #100.0;
    rst_n = 1;
    release_time = $realtime;
    release_cycle = clk_count;
  endtask

  // sensor link
  pair_t sensor_queue [$];
  realtime sensor_period = 20.0;
  bit sensor_stretch = 1;
  int pairs_pushed = 0;
  int pairs_taken = 0;
  int pairs_sent = 0;
  realtime pair_time [$];
  int shot_first [$];
  bit model_held = 0;
  pair_t held_pairs [$];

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
      next.stamp = $realtime;
      pair_captured(next);
    end
  end

  function automatic void pair_captured(pair_t captured);
    pairs_sent++;
    pair_time.push_back(captured.stamp);
    if (!rst_n)
      return;
    if (model_held)
      held_pairs.push_back(captured);
    else
      model.pair(captured.word0, captured.word1, captured.stamp);
  endfunction

  function automatic void push_pair(logic [15:0] word0, logic [15:0] word1);
    pair_t next;
    next.word0 = word0;
    next.word1 = word1;
    next.stamp = 0.0;
    sensor_queue.push_back(next);
    pairs_pushed++;
  endfunction

  // every pixel hits, each at a time of its own
  function automatic logic [15:0] scene_word(int pixel);
    return {2'b00, 14'(3000 + 50 * (pixel / COLUMNS) + 7 * (pixel % COLUMNS))};
  endfunction

  // the first pair_count pairs of a shot, marker first
  function automatic int push_shot(int pair_count = PAIRS);
    shot_first.push_back(pairs_pushed);
    for (int k = 0; k < pair_count; k++)
      push_pair(scene_word(2 * k) | ((k == 0) ? 16'h8000 : 16'h0000), scene_word(2 * k + 1));
    return shot_first.size() - 1;
  endfunction

  function automatic void push_filler(int count);
    for (int k = 0; k < count; k++)
      push_pair({1'b0, 15'($urandom)}, 16'($urandom));
  endfunction

  function automatic void push_marker_run(int count);
    for (int k = 0; k < count; k++)
      push_pair(scene_word(0) | 16'h8000, scene_word(1));
  endfunction

  function automatic void sensor_flush();
    sensor_queue.delete();
    pairs_pushed = pairs_taken;
  endfunction

  task automatic wait_shot_pair(int shot, int pair);
    wait (pairs_sent > shot_first[shot] + pair);
  endtask

  task automatic wait_link_idle();
    wait (pairs_sent == pairs_pushed);
  endtask

  // spi host, mode 0
  task automatic spi_frame(input bit read, input logic [6:0] address, input logic [15:0] data,
                           output logic [15:0] value, output logic [15:0] early, output logic [15:0] late);
    logic [31:0] bits;
    int edges;
    bit known;

    edges = read ? 32 : 24;
    bits = read ? {1'b1, address, 24'h0} : {1'b0, address, data, 8'h0};
    value = '0;
    early = '0;
    late = '0;
    spi_cs_n = 0;
    spi_mosi = bits[31];
    #20.0;
    for (int e = 1; e <= edges; e++) begin
      if (read && e > 16)
        value = {value[14:0], spi_miso};
      spi_sclk = 1;
      if (!read && e == 24 && rst_n)
        model.write_register(address, data);
      if (read && e == 8)
        model.read_register(address, early, known);
      if (read && e == 10)
        model.read_register(address, late, known);
      #20.0;
      spi_sclk = 0;
      spi_mosi = (e < 32) ? bits[31 - e] : 1'b0;
      #20.0;
    end
    spi_cs_n = 1;
    #40.0;
  endtask

  task automatic spi_write(logic [6:0] address, logic [15:0] data);
    logic [15:0] value;
    logic [15:0] early;
    logic [15:0] late;
    spi_frame(0, address, data, value, early, late);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    logic [15:0] early;
    logic [15:0] late;
    spi_frame(1, address, 16'h0, value, early, late);
  endtask

  // against the model at the fetch, either side of an update in the fetch window
  task automatic check_register(logic [6:0] address, string name);
    logic [15:0] value;
    logic [15:0] early;
    logic [15:0] late;
    spi_frame(1, address, 16'h0, value, early, late);
    if (value !== early && value !== late)
      fail($sformatf("%s: register 0x%02h reads %0d, expected %0d", name, address, value, early));
  endtask

  function automatic string status_text(logic [15:0] value);
    string names [6];
    string text;
    names = '{"short_shot", "long_shot", "rx_overflow", "tx_overflow", "bist_done", "bist_fail"};
    text = "";
    for (int b = 0; b < 6; b++)
      if (value[b])
        text = (text == "") ? names[b] : {text, ", ", names[b]};
    return (text == "") ? "clear" : text;
  endfunction

  task automatic check_status(string name);
    logic [15:0] value;
    logic [15:0] expected;
    spi_read(ADDR_STATUS, value);
    expected = {10'd0, model.status};
    $display("INFO %s: STATUS %04h (%s)", name, value, status_text(value));
    if ((value & 16'h003F) !== expected)
      fail($sformatf("%s: STATUS reads %04h (%s), expected %04h (%s)", name, value, status_text(value), expected,
                     status_text(expected)));
  endtask

  // result port
  // The host takes a beat on the res_clk rising edge after the clk_res edge that launched it,
  // so the beat in hand left half a core cycle after the previous rising edge.
  bit monitor_on = 0;
  realtime res_rise = 0.0;
  int beat_phase = 0;
  logic [15:0] first_beat = '0;
  realtime first_launch = 0.0;
  beats_t received [$];

  always @(posedge res_clk) begin
    if (monitor_on && rst_n === 1'b1)
      sample_beat(res_rise + period_ns / 2.0);
    res_rise = $realtime;
  end

  always @(negedge rst_n)
    beat_phase = 0;

  function automatic void sample_beat(realtime launch);
    beats_t result;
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
    result.beat0 = first_beat;
    result.beat1 = res_d;
    result.launch = first_launch;
    received.push_back(result);
  endfunction

  function automatic int latency_cycles(realtime latency);
    return int'($ceil(latency / period_ns - 1.0e-6));
  endfunction

  // the last result leaves within the queued bound after the link stops
  task automatic drain_results();
    wait_link_idle();
    #(2.0 * QUEUED_LATENCY_LIMIT * period_ns);
  endtask

  // Results taken at the port since 'from' against those the model owes, in order. A result
  // that the chip never sent shows as a gap in the match.
  function automatic void check_results(string name, realtime from);
    beats_t port [$];
    realtime stamps [$];
    realtime launches [$];
    int owed;
    int next;
    int sent;
    int lost;
    int first_lost;
    int stray;
    int first_stray;
    int queued_max;
    int waiting_max;
    realtime unqueued;
    string rows;

    foreach (received[i])
      if (received[i].launch >= from)
        port.push_back(received[i]);
    owed = model.results.size();
    next = 0;
    sent = 0;
    lost = 0;
    first_lost = -1;
    stray = 0;
    first_stray = -1;
    queued_max = 0;
    rows = "";

    foreach (port[i]) begin
      int found;
      found = -1;
      for (int k = next; k < owed; k++)
        if (model.results[k].beat0 == port[i].beat0 && model.results[k].beat1 == port[i].beat1) begin
          found = k;
          break;
        end
      if (found < 0) begin
        if (stray == 0)
          first_stray = i;
        stray++;
        continue;
      end
      if (found > next && first_lost < 0)
        first_lost = next;
      lost += found - next;
      next = found + 1;
      sent++;
      stamps.push_back(model.results[found].stamp);
      launches.push_back(port[i].launch);

      if (model.results[found].column == 0) begin
        int cycles;
        cycles = latency_cycles(port[i].launch - model.results[found].stamp);
        rows = {rows, $sformatf(" row %0d: %0d,", model.results[found].row, cycles)};
        if (cycles > queued_max)
          queued_max = cycles;
        if (cycles > QUEUED_LATENCY_LIMIT)
          fail($sformatf("%s: shot %0d row %0d column 0 left %0d core cycles after its pixel, limit %0d", name,
                         model.results[found].shot, model.results[found].row, cycles, QUEUED_LATENCY_LIMIT));
      end
    end
    if (next < owed && first_lost < 0)
      first_lost = next;
    lost += owed - next;

    $display("INFO %s: %0d results owed, %0d sent, %0d lost, %0d others", name, owed, sent, lost, stray);
    if (owed == 0)
      fail($sformatf("%s: no result owed, so the case tests nothing", name));
    if (lost > 0)
      fail($sformatf("%s: %0d of %0d results were never sent, the first of shot %0d pixel (%0d, %0d)", name, lost,
                     owed, model.results[first_lost].shot, model.results[first_lost].row,
                     model.results[first_lost].column));
    if (stray > 0)
      fail($sformatf("%s: %0d results match none owed, the first %h %h launched at %0.1f ns", name, stray,
                     port[first_stray].beat0, port[first_stray].beat1, port[first_stray].launch));

    // A result that left as soon as it could shows the unqueued latency. One that left later
    // waited behind those still ahead of it at that time.
    if (rows != "") begin
      unqueued = 1.0e9;
      foreach (stamps[i])
        if (launches[i] - stamps[i] < unqueued)
          unqueued = launches[i] - stamps[i];
      waiting_max = 0;
      foreach (stamps[i]) begin
        int waiting;
        waiting = 0;
        for (int j = 0; j <= i; j++)
          if (launches[j] >= stamps[i] + unqueued - 0.01)
            waiting++;
        if (waiting > waiting_max)
          waiting_max = waiting;
      end
      $display("INFO %s: column 0 latency in core cycles by row:%s", name, rows.substr(0, rows.len() - 2));
      $display("INFO %s: largest queued latency %0d core cycles (unqueued %0d), about %0d results waiting at most",
               name, queued_max, latency_cycles(unqueued), waiting_max);
    end

    model.results.delete();
    received.delete();
  endfunction

  // gap bins
  // Column c below 16 misses the c shots before GAP_SHOT and lands in bin c. Columns 16 to 18
  // add three more to bin 12, so that bins 12 and 13 hold different counts.
  function automatic int gap_bin(int column);
    if (column < HIST_BINS)
      return column;
    if (column < HIST_BINS + 3)
      return 12;
    return 0;
  endfunction

  function automatic void push_gap_shot(int shot);
    logic [15:0] words [COLUMNS];
    for (int column = 0; column < COLUMNS; column++) begin
      bit hit;
      hit = shot >= GAP_SHOT || shot < GAP_SHOT - gap_bin(column);
      words[column] = hit ? scene_word(column) : 16'h4000;
    end
    words[0][15] = 1'b1;
    shot_first.push_back(pairs_pushed);
    for (int k = 0; k < COLUMNS / 2; k++)
      push_pair(words[2 * k], words[2 * k + 1]);
  endfunction

  task automatic check_histogram(string name);
    string counts;
    counts = "";
    spi_write(ADDR_CONTROL, 16'h0004);
    for (int b = 0; b < HIST_BINS; b++) begin
      check_register(ADDR_HIST + 7'(b), $sformatf("%s HIST_%0d", name, b));
      counts = {counts, $sformatf(" %0d", model.hist_snapshot[b])};
    end
    spi_write(ADDR_CONTROL, 16'h0000);
    if (model.shot == 0)
      $display("INFO %s: gap histogram before the first shot ends, bins 0 to 15:%s", name, counts);
    else
      $display("INFO %s: gap histogram of shot %0d, bins 0 to 15:%s", name, model.shot - 1, counts);
  endtask

  // rows that meet
  task automatic finish_case(string name, realtime from);
    drain_results();
    check_results(name, from);
    check_status(name);
    check_register(ADDR_SHOT_COUNT, name);
  endtask

  task automatic test_rows_meet();
    realtime from;
    int shot;

    // A: a write at pair 100 makes the next shot close row 1, and a marker after its row 1
    // starts shot 1311, which closes row 0
    chip_reset();
    #1000.0;
    spi_write(ADDR_SHOT_COUNT, 16'd1200);
    #1000.0;
    from = $realtime;
    push_filler(4);
    shot = push_shot();
    void'(push_shot(32));
    void'(push_shot());
    wait_shot_pair(shot, 100 - int'(WRITE_EDGE_NS / sensor_period));
    spi_write(ADDR_SHOT_COUNT, 16'd1310);
    finish_case("rows_meet A", from);

    // B: a write during a shot that closes row 31 makes the next shot close row 0
    chip_reset();
    #1000.0;
    spi_write(ADDR_SHOT_COUNT, 16'd2048);
    #1000.0;
    from = $realtime;
    push_filler(4);
    shot = push_shot();
    void'(push_shot());
    wait_shot_pair(shot, 200);
    spi_write(ADDR_SHOT_COUNT, 16'd2079);
    finish_case("rows_meet B", from);

    // C: short shots that close rows 3, 2, 1 and 0, each cut right after its closing row
    chip_reset();
    #1000.0;
    spi_write(ADDR_SHOT_COUNT, 16'd3100);
    #1000.0;
    from = $realtime;
    push_filler(4);
    for (int row = 3; row >= 0; row--)
      void'(push_shot((row + 1) * COLUMNS / 2));
    void'(push_shot());
    finish_case("rows_meet C", from);

    // D: one-row shots up to GAP_SHOT, numbered 3103 and closing row 0, and one more that
    // takes the histogram snapshot
    chip_reset();
    #1000.0;
    spi_write(ADDR_SHOT_COUNT, 16'(3103 - GAP_SHOT));
    #1000.0;
    gap_run("rows_meet D");
  endtask

  task automatic gap_run(string name);
    realtime from;
    from = $realtime;
    push_filler(4);
    push_gap_shot(0);

    // Row 0's map bit is set when column 31 is written back, some cycles after it issues, so
    // the next shot waits for it. Pixels that read row 0 before then would lose their survivor.
    wait_link_idle();
    #500.0;
    for (int shot = 1; shot <= GAP_SHOT + 1; shot++)
      push_gap_shot(shot);
    finish_case(name, from);
    check_histogram(name);
  endtask

  // reset during a shot
  // A run leaves a count in every bin of the snapshot, and hist_hold keeps it through the next
  // marker. The reset lands in the middle of the whole shot that follows. The frames after its
  // release read every bin as 0, with hist_hold set again in the first. The chip then takes
  // two whole shots and renews the snapshot.
  task automatic test_reset_snapshot();
    realtime from;
    int shot;

    chip_reset();
    #1000.0;
    spi_write(ADDR_SHOT_COUNT, 16'(3103 - GAP_SHOT));
    #1000.0;
    gap_run("reset_snapshot, shots before the reset");

    spi_write(ADDR_CONTROL, 16'h0004);
    shot = push_shot();
    wait_shot_pair(shot, 200);
    chip_reset();
    check_histogram("reset_snapshot, first frames after the reset");

    wait_link_idle();
    #1000.0;
    from = $realtime;
    void'(push_shot());
    void'(push_shot());
    finish_case("reset_snapshot, shots after the reset", from);
    check_histogram("reset_snapshot, shots after the reset");
  endtask

  // receive restart
  // A SHOT_COUNT write keeps 1 us from the last marker that the core takes from the FIFO and
  // from the restart's marker, which a stop under 2.8 us cannot hold after the STATUS clear.
  // A shorter stop reads the count once the FIFO has drained, and the model takes it. The
  // pairs that arrive meanwhile reach the model afterwards, with their own times.
  task automatic align_count(realtime stop_at, realtime restart_at);
    logic [15:0] count;

    if (restart_at - stop_at >= 2800.0) begin
      #(stop_at + 1850.0 - WRITE_EDGE_NS - $realtime);
      spi_write(ADDR_SHOT_COUNT, 16'(RESTART_SHOT));
      return;
    end

    model_held = 1;
    #(stop_at + 900.0 - FETCH_EDGE_NS - $realtime);
    spi_read(ADDR_SHOT_COUNT, count);
    $display("INFO SHOT_COUNT %0d after the marker run, so %0d of its markers started a shot", count,
             count - RUN_SHOT);
    model.write_register(ADDR_SHOT_COUNT, count);
    model_held = 0;
    while (held_pairs.size() > 0) begin
      pair_t held;
      held = held_pairs.pop_front();
      model.pair(held.word0, held.word1, held.stamp);
    end
  endtask

  task automatic restart_step(int runs, realtime stop_ns);
    string name;
    realtime lead;
    realtime stop_at;
    realtime restart_at;
    int first;
    logic [15:0] value;

    name = $sformatf("rx_restart %0d one-pair shots, %0.0f us stop", runs, stop_ns / 1000.0);
    chip_reset();
    sensor_stretch = 0;
    #1000.0;

    // the run starts at a shot that closes row 31 and ends before the chip reaches row 0
    spi_write(ADDR_SHOT_COUNT, 16'(RUN_SHOT));
    #1000.0;

    // the clear lands 100 ns after the last falling edge of the run, once its last drop is in STATUS
    lead = WRITE_EDGE_NS - 100.0 - runs * sensor_period;
    fork
      begin
        if (lead > 0.0)
          #(lead);
        push_marker_run(runs);
      end
      begin
        if (lead < 0.0)
          #(-lead);
        spi_write(ADDR_STATUS, 16'h003F);
      end
    join

    // sen_clk stays low from the last falling edge to the marker's rising edge
    wait_link_idle();
    stop_at = pair_time[pair_time.size() - 1];
    restart_at = stop_at + stop_ns;
    fork
      align_count(stop_at, restart_at);
      begin
        #(restart_at - sensor_period / 2.0 - $realtime);
        model.results.delete();
        received.delete();
        first = push_shot();
        void'(push_shot());
      end
    join

    wait_shot_pair(first, 200);
    check_register(ADDR_SHOT_COUNT, {name, ", first whole shot"});
    wait_shot_pair(first + 1, 200);
    spi_read(ADDR_SHOT_CYCLES, value);
    if (value != PIXELS)
      fail($sformatf("%s: SHOT_CYCLES reads %0d after the first whole shot, expected %0d", name, value, PIXELS));
    check_register(ADDR_SHOT_COUNT, {name, ", second whole shot"});
    drain_results();
    check_status(name);
    spi_read(ADDR_SHOT_CYCLES, value);
    if (value != PIXELS)
      fail($sformatf("%s: SHOT_CYCLES reads %0d after the second whole shot, expected %0d", name, value, PIXELS));
    check_results(name, restart_at);
  endtask

  // receive backlog
  // Every marker after a one-pair shot is held, so the run fills the receive FIFO. Its twelfth
  // pair arrives with seven pairs waiting, one short of a drop, and a longer run can drop a
  // pair at some phases of sen_clk. Each further filler pair moves the read position at that
  // moment on by one, so the four steps meet every position modulo 4.
  task automatic backlog_step(int filler);
    string name;
    realtime from;

    name = $sformatf("rx_restart %0d one-pair shots after %0d filler pairs", BACKLOG_RUN, filler);
    chip_reset();
    sensor_stretch = 0;
    #1000.0;
    spi_write(ADDR_SHOT_COUNT, 16'(RUN_SHOT + 31 - BACKLOG_RUN));
    #1000.0;

    from = $realtime;
    push_filler(filler);
    for (int k = 0; k < BACKLOG_RUN; k++)
      void'(push_shot(1));

    // row 0 once the FIFO has drained
    wait_link_idle();
    #1000.0;
    void'(push_shot(COLUMNS / 2));
    finish_case(name, from);
  endtask

  task automatic test_rx_restart();
    int runs [3];
    realtime stops [3];
    runs = '{8, 20, 60};
    stops = '{1000.0, 3000.0, 6000.0};
    foreach (stops[s])
      foreach (runs[r])
        restart_step(runs[r], stops[s]);
    for (int filler = 4; filler < 8; filler++)
      backlog_step(filler);
  endtask

  // shot cut at its last pixel
  task automatic wait_bist_done(string name);
    logic [15:0] value;
    realtime deadline;
    deadline = $realtime + 60000.0;
    value = '0;
    while (!value[STATUS_BIST_DONE] && $realtime < deadline)
      spi_read(ADDR_STATUS, value);
    if (!value[STATUS_BIST_DONE])
      fail($sformatf("%s: bist_done not set 60 us after the start", name));
  endtask

  function automatic string signed_text(int value);
    return (value < 0) ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  // The write's 24th rising edge comes step core cycles after the falling edge of pair 511.
  // Every step starts its shot at the same phase of clk and of the issue phase bit, so the
  // steps move the write's landing one core cycle at a time.
  task automatic cut_step(logic [15:0] control, int step, inout int hits);
    string name;
    realtime start;
    realtime edge_at;
    int shot;
    logic [15:0] cycles;
    logic [15:0] status;

    name = {"cut_last ", control[CONTROL_RX_RESET] ? "rx_reset" : "bist", " step ", signed_text(step)};
    sensor_flush();
    wait_link_idle();
    @(posedge clk);
    #2.0;
    chip_reset();
    received.delete();
    sensor_stretch = 0;
    #1000.0;

    @(posedge clk);
    if ((clk_count - release_cycle) % 2 != 0)
      @(posedge clk);
    #2.0;
    start = $realtime;
    push_filler(4);
    void'(push_shot());
    edge_at = start + (4 + PAIRS) * sensor_period + step * period_ns;
    #(edge_at - WRITE_EDGE_NS - $realtime);
    spi_write(ADDR_CONTROL, control);

    if (control[CONTROL_RX_RESET]) begin
      #1500.0;
      spi_write(ADDR_CONTROL, 16'h0000);
    end
    else
      wait_bist_done(name);

    wait_link_idle();
    push_filler(150);
    shot = push_shot();
    wait_shot_pair(shot, 100);
    spi_read(ADDR_SHOT_CYCLES, cycles);
    spi_read(ADDR_STATUS, status);
    $display("INFO %s: SHOT_CYCLES %0d, STATUS %04h (%s)", name, cycles, status, status_text(status));
    if (cycles == PIXELS - 1)
      hits++;
    if (cycles < PIXELS && !status[STATUS_SHORT_SHOT])
      fail($sformatf("%s: SHOT_CYCLES reads %0d at the next marker, but STATUS %04h has short_shot clear", name,
                     cycles, status));
  endtask

  task automatic test_cut_last();
    logic [15:0] controls [2];
    controls = '{16'h0001, 16'h0002};
    foreach (controls[i]) begin
      int hits;
      hits = 0;
      for (int step = -CUT_STEPS; step <= CUT_STEPS; step++)
        cut_step(controls[i], step, hits);
      if (hits == 0)
        fail($sformatf("cut_last: no step of CONTROL %04h gave SHOT_CYCLES %0d, so the sweep missed pair 511",
                       controls[i], PIXELS - 1));
    end
    sensor_flush();
  endtask

  // From a random start state a reset net may already be low, with no edge for the registers
  // behind it, so spi_cs_n starts low and rises and sen_clk runs during the power-on reset.
  task automatic power_on();
    #1.0;
    spi_cs_n = 1;
    #2.0;
    fork
      chip_reset();
      repeat (4) begin
        #12.5 sen_clk = 1;
        #12.5 sen_clk = 0;
      end
    join
    monitor_on = 1;
    #100.0;
  endtask

  initial begin
    model = new();
    #1;
    case (test_name)
      "rows_meet": watchdog_ns = 200000.0;
      "rx_restart": watchdog_ns = 600000.0;
      "cut_last": watchdog_ns = 3000000.0;
      "reset_snapshot": watchdog_ns = 300000.0;
      default: ;
    endcase
    power_on();
    case (test_name)
      "rows_meet": test_rows_meet();
      "rx_restart": test_rx_restart();
      "cut_last": test_cut_last();
      "reset_snapshot": test_reset_snapshot();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, the first: %s", errors, first_error);
    $finish;
  end

endmodule
