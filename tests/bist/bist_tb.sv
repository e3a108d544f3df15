`timescale 1ns/1ps

module bist_tb;

  logic clk = 0;
  logic rst_n = 0;
  logic spi_cs_n = 1;
  logic spi_sclk = 0;
  logic spi_mosi = 0;
  wire spi_miso;
  wire [15:0] res_d;
  wire res_valid;
  wire res_clk;

  ocala_fpr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .sen_clk   (1'b0),
    .sen_d0    (8'h00),
    .sen_d1    (8'h00),
    .res_d     (res_d),
    .res_valid (res_valid),
    .res_clk   (res_clk),
    .spi_cs_n  (spi_cs_n),
    .spi_sclk  (spi_sclk),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_clk0 (1'b0),
    .scan_clk1 (1'b0),
    .scan_clk2 (1'b0),
    .scan_clk3 (1'b0)
  );

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_BIST_FAIL = 7'h08;
  localparam logic [15:0] DESIGN_ID = 16'h0F40;
  localparam logic [15:0] BIST_START = 16'h0002;
  localparam int BIST_DONE = 4;
  localparam int BIST_FAILED = 5;
  localparam int FETCH_CYCLES = 6;

  // about 5,300 cycles are expected, so four times that is a hang
  localparam int TIMEOUT_CYCLES = 20000;

  localparam string MEMORIES [12] = '{
    "ring_a0", "ring_a1", "ring_a2", "ring_a3",
    "ring_b0", "ring_b1", "ring_b2", "ring_b3",
    "state_a_lo", "state_a_hi", "state_b_lo", "state_b_hi"
  };

  int cycle = 0;
  real period_ns = 8.333;

  // core clock, 120 MHz unless +core_period_ns says otherwise, started once
  // the reset has reached every register
  initial begin
    void'($value$plusargs("core_period_ns=%f", period_ns));
    #100.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle++;

  // spi_miso delay after the rising edge, as seen at the pads
  realtime sclk_rise = 0.0;
  realtime miso_delay = 0.0;

  always @(posedge spi_sclk)
    sclk_rise = $realtime;

  always @(spi_miso)
    if (!spi_cs_n && $realtime - sclk_rise > miso_delay)
      miso_delay = $realtime - sclk_rise;

  task automatic abort(string reason);
    $display("ERROR %0.3f ns: %s", $realtime, reason);
    $display("BIST FAIL: %s", reason);
    $fatal(1, reason);
  endtask

  // spi frames, mode 0 at 25 MHz
  // MOSI changes on the falling edge, and MISO is strobed just before each
  // rising edge, as the host samples it.
  task automatic spi_frame(input logic [31:0] bits, input int edges, input string name,
                           output logic [15:0] data, output int fetch_cycle,
                           output int last_edge_cycle);
    spi_cs_n = 0;
    #40.0;
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      spi_mosi = bits[32 - edge_number];
      #20.0;
      if ($isunknown(spi_miso))
        abort($sformatf("spi_miso is %b at edge %0d of %s", spi_miso, edge_number, name));
      if (edge_number >= 17)
        data = {data[14:0], spi_miso};
      spi_sclk = 1;
      if (edge_number == 8)
        fetch_cycle = cycle;
      last_edge_cycle = cycle;
      #20.0 spi_sclk = 0;
    end
    #20.0 spi_cs_n = 1;
    spi_mosi = 0;
    #60.0;
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] value,
                          output int fetch_cycle);
    int last_edge_cycle;
    spi_frame({1'b1, address, 24'h0}, 32, $sformatf("the read of 0x%02h", address), value,
              fetch_cycle, last_edge_cycle);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] value,
                           output int last_edge_cycle);
    logic [15:0] unused;
    int fetch_cycle;
    spi_frame({1'b0, address, value, 8'h0}, 24, $sformatf("the write of 0x%02h", address), unused,
              fetch_cycle, last_edge_cycle);
  endtask

  initial begin
    logic [15:0] value;
    logic [15:0] status;
    logic [15:0] fail_map;
    int start_cycle;
    int fetch_cycle;
    int busy_cycle;
    int done_cycle;
    string failed;

    // power-on reset, released between two clock edges
    #300.0;
    @(negedge clk) rst_n = 1;
    repeat (20) @(posedge clk);

    spi_read(ADDR_ID, value, fetch_cycle);
    if (value !== DESIGN_ID)
      abort($sformatf("ID reads %h, expected %h", value, DESIGN_ID));
    spi_read(ADDR_STATUS, status, fetch_cycle);
    if (status !== 16'h0000)
      abort($sformatf("STATUS reads %h after reset", status));

    // start, then poll STATUS until bist_done
    spi_write(ADDR_CONTROL, BIST_START, start_cycle);
    busy_cycle = start_cycle;
    do begin
      spi_read(ADDR_STATUS, status, fetch_cycle);
      if (!status[BIST_DONE])
        busy_cycle = fetch_cycle;
      if (fetch_cycle - start_cycle > TIMEOUT_CYCLES)
        abort($sformatf("time-out: no bist_done %0d core cycles after the start",
                        fetch_cycle - start_cycle));
    end while (!status[BIST_DONE]);
    done_cycle = fetch_cycle;

    // results
    spi_read(ADDR_CONTROL, value, fetch_cycle);
    if (value[1] !== 1'b0)
      abort($sformatf("CONTROL reads %h after bist_done, bist_start still set", value));
    spi_read(ADDR_BIST_FAIL, fail_map, fetch_cycle);
    if (fail_map[15:12] !== 4'h0)
      abort($sformatf("BIST_FAIL reads %h, bits 15:12 set", fail_map));
    if (status[BIST_FAILED] !== (|fail_map[11:0]))
      abort($sformatf("STATUS %h does not match BIST_FAIL %h", status, fail_map));

    failed = "";
    for (int index = 0; index < 12; index++) begin
      $display("memory %s %s", MEMORIES[index], fail_map[index] ? "fail" : "pass");
      if (fail_map[index])
        failed = {failed, failed == "" ? "" : " ", MEMORIES[index]};
    end
    $display("bist run: STATUS %h, BIST_FAIL %h", status, fail_map);
    $display("spi_miso: latest change %0.3f ns after spi_sclk rises", miso_delay);
    $display("bist cycles: bist_done set %0d to %0d core cycles after the start write",
             busy_cycle - start_cycle, done_cycle + FETCH_CYCLES - start_cycle);

    if (failed == "")
      $display("BIST PASS");
    else begin
      $display("BIST FAIL: %s", failed);
      $error("memories failed: %s", failed);
    end
    $finish;
  end

endmodule
