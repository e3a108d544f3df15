`timescale 1ns/1ps

module stuck_fault_tb #(parameter int LOADS = 32);

  logic clk = 0;
  logic rst_n = 0;
  logic sen_clk = 0;
  logic [7:0] sen_d0 = '0;
  logic [7:0] sen_d1 = '0;
  wire [15:0] res_d;
  wire res_valid;
  wire res_clk;
  logic spi_cs_n = 1;
  logic spi_sclk = 0;
  logic spi_mosi = 0;
  wire spi_miso;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [3:0] scan_clk = '0;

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
    .scan_clk0 (scan_clk[0]),
    .scan_clk1 (scan_clk[1]),
    .scan_clk2 (scan_clk[2]),
    .scan_clk3 (scan_clk[3])
  );

  int shut_registers = 0;
  int unknown_gate_registers = 0;

  `include "chains.svh"
  `include "loads.svh"
  `include "faults.svh"

  logic captured [8][LONGEST + 1];

  typedef enum {SHIFT, ENTER_CAPTURE, CAPTURE, LEAVE_CAPTURE} step_t;

  localparam int CHAIN_CYCLES = 2 * LONGEST;

  logic [LONGEST-1:0] loads [LOADS * 8];
  logic [7:0] shifted [CHAIN_CYCLES];
  logic [7:0] chain_out [CHAIN_CYCLES];
  logic [7:0] reference_chain [CHAIN_CYCLES];
  logic [LONGEST-1:0] captures [LOADS * 8];
  logic [LONGEST-1:0] reference_captures [LOADS * 8];

  int errors = 0;

  // the tester cycle of gate_fault_tb
  // With load_next set, the next load is forced behind the scan multiplexers
  // after the strobe, so that it is in place before the next cycle's first
  // pulse and never races it.
  task automatic tester_cycle(input logic [7:0] scan_in, input step_t step, output logic [7:0] scan_out,
                              input bit load_next = 0);
    fork
      if (step == SHIFT || step == CAPTURE) begin
        scan_clk[0] = 1;
        scan_clk[2] = 0;
        #10.0;
        scan_clk[1] = 1;
        scan_clk[3] = 0;
        #10.0;
        scan_clk[2] = 1;
        scan_clk[0] = 0;
        #10.0;
        scan_clk[3] = 1;
        scan_clk[1] = 0;
        #10.0;
      end else begin
        scan_clk[2] = 0;
        #10.0;
        scan_clk[3] = 0;
        #30.0;
      end
      begin
        #4.0 sen_d0 = scan_in;
      end
      begin
        #39.0 scan_out = res_d[7:0];
        if (load_next) begin
          #0.5 start_load();
        end
      end
      if (step == ENTER_CAPTURE) begin
        #4.0 scan_en = 0;
        #35.0 sample_group(0);
      end
      if (step == CAPTURE) begin
        for (int group = 1; group < 4; group++) begin
          #9.0 sample_group(group);
          #1.0;
        end
      end
      if (step == LEAVE_CAPTURE) begin
        #4.0 scan_en = 1;
      end
    join
  endtask

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endtask

  task automatic set_load(input int p);
    for (int k = 0; k < 8; k++)
      for (int position = 1; position <= CHAIN_LENGTH[k]; position++)
        load_bits[k][position] = loads[p * 8 + k][position - 1];
  endtask

  task automatic end_run();
    if (errors == 0)
      $display("STUCK FAULT RUN PASS");
    else
      $error("STUCK FAULT RUN FAIL: %0d errors", errors);
    $finish;
  endtask

  task automatic report_detected(input int fault, input string where);
    $display("fault %0d %s stuck-at-%0d: detected by %s", fault, fault_site, fault_stuck, where);
    end_run();
  endtask

  task automatic check_chain_test();
    for (int k = 0; k < 8; k++) begin
      int bad;
      bad = 0;
      for (int cycle = CHAIN_LENGTH[k] - 1; cycle < CHAIN_CYCLES; cycle++)
        bad += chain_out[cycle][k] !== shifted[cycle - CHAIN_LENGTH[k] + 1][k];
      if (bad > 0)
        fail($sformatf("chain test: chain %0d, %0d of %0d bits differ after %0d registers", k, bad,
                       CHAIN_CYCLES - CHAIN_LENGTH[k] + 1, CHAIN_LENGTH[k]));
    end
  endtask

  // 0011 repeating, a quarter period later in every chain
  function automatic logic [7:0] chain_pattern(int cycle);
    logic [7:0] bits;
    for (int k = 0; k < 8; k++)
      bits[k] = ((cycle + k) >> 1) & 1;
    return bits;
  endfunction

  initial begin
    int fault;
    int power_up;
    int load_errors;
    int capture_errors;
    int detected_at;
    bit unknown_only;
    string path;
    string load_file;
    logic [7:0] scan_out;

    fault = -1;
    void'($value$plusargs("fault=%d", fault));
    power_up = -1;
    if ($value$plusargs("power_up=%d", power_up) && power_up != 0 && power_up != 1)
      $fatal(1, "+power_up=%0d: the power-up value is 0 or 1", power_up);
    if (!$value$plusargs("reference=%s", path))
      $fatal(1, "no +reference=PATH");
    if (!$value$plusargs("loads=%s", load_file))
      $fatal(1, "no +loads=PATH");

    // load set, complete and with nothing beyond the chain ends
    begin
      int file;
      file = $fopen(load_file, "r");
      if (file == 0)
        $fatal(1, "cannot read the load set %s", load_file);
      $fclose(file);
    end
    $readmemb(load_file, loads);
    for (int line = 0; line < LOADS * 8; line++) begin
      int k;
      k = line % 8;
      if ($isunknown(loads[line]))
        $fatal(1, "load set %s: line %0d of %0d missing or not binary", load_file, line + 1, LOADS * 8);
      if (CHAIN_LENGTH[k] < LONGEST && loads[line] >> CHAIN_LENGTH[k] != 0)
        $fatal(1, "load set %s: load %0d sets bits beyond the %0d registers of chain %0d", load_file, line / 8,
               CHAIN_LENGTH[k], k);
    end

    // A faulty run reads the reference first and ends at the first known
    // difference, in the chain test or in a capture. A run with a power-up
    // value ends with the chain test, and its reference has no captures.
    if (fault >= 0) begin
      string parts [$];
      parts = '{".chain"};
      if (power_up < 0)
        parts.push_back(".capture");
      foreach (parts[i]) begin
        int file;
        file = $fopen({path, parts[i]}, "r");
        if (file == 0)
          $fatal(1, "no reference %s%s", path, parts[i]);
        $fclose(file);
      end
      $readmemb({path, ".chain"}, reference_chain);
      if (power_up < 0)
        $readmemb({path, ".capture"}, reference_captures);
    end
    unknown_only = 0;
    detected_at = -1;

    // The power-up value is set once time zero has settled, so that a reset
    // already asserted ends it and no start-up edge of a clock does.
    if (power_up >= 0) begin
      #0;
      set_power_up(power_up[0]);
    end

    #20.0 rst_n = 1;
    #20.0;
    if (fault >= 0)
      force_fault(fault);

    // chain test
    set_load(0);
    for (int cycle = 0; cycle < CHAIN_CYCLES; cycle++) begin
      shifted[cycle] = chain_pattern(cycle);
      tester_cycle(shifted[cycle], SHIFT, scan_out, cycle == CHAIN_CYCLES - 1);
      chain_out[cycle] = scan_out;
    end
    if (fault >= 0) begin
      for (int cycle = 0; cycle < CHAIN_CYCLES; cycle++)
        for (int k = 0; k < 8; k++) begin
          logic faulty;
          logic good;
          faulty = chain_out[cycle][k];
          good = reference_chain[cycle][k];
          if (!$isunknown({faulty, good}) && faulty != good)
            detected_at = 0;
          else if (faulty !== good)
            unknown_only = 1;
        end
      if (detected_at == 0)
        report_detected(fault, "the chain test");
    end

    if (power_up >= 0) begin
      if (fault >= 0) begin
        $display("fault %0d %s stuck-at-%0d: %s", fault, fault_site, fault_stuck, unknown_only ? "X only" : "missed");
      end else begin
        check_chain_test();
        $writememb({path, ".chain"}, chain_out);
        $display("fault-free: chain test of %0d cycles from power-up value %0d", CHAIN_CYCLES, power_up);
      end
      end_run();
    end

    // direct load, one shift cycle, then capture
    load_errors = 0;
    capture_errors = 0;
    for (int p = 0; p < LOADS; p++) begin
      tester_cycle(8'h00, SHIFT, scan_out);
      end_load();
      sample_loaded();
      for (int k = 0; k < 8; k++)
        for (int position = 1; position <= CHAIN_LENGTH[k]; position++)
          load_errors += loaded[k][position] !== load_bits[k][position];

      tester_cycle(8'h00, ENTER_CAPTURE, scan_out);
      tester_cycle(8'h00, CAPTURE, scan_out);
      if (p + 1 < LOADS)
        set_load(p + 1);
      tester_cycle(8'h00, LEAVE_CAPTURE, scan_out, p + 1 < LOADS);
      sample_loaded();
      for (int k = 0; k < 8; k++) begin
        captures[p * 8 + k] = '0;
        for (int position = 1; position <= CHAIN_LENGTH[k]; position++) begin
          captures[p * 8 + k][position - 1] = loaded[k][position];
          capture_errors += loaded[k][position] !== captured[k][position];
        end
      end
      if (fault >= 0) begin
        for (int k = 0; k < 8; k++)
          for (int position = 0; position < CHAIN_LENGTH[k]; position++) begin
            logic faulty;
            logic good;
            faulty = captures[p * 8 + k][position];
            good = reference_captures[p * 8 + k][position];
            if (!$isunknown({faulty, good}) && faulty != good)
              detected_at = p + 1;
            else if (faulty !== good)
              unknown_only = 1;
          end
        if (detected_at > 0)
          report_detected(fault, $sformatf("load %0d of %0d", p + 1, LOADS));
      end
    end

    // fault-free machine: checks, then the reference
    if (fault < 0) begin
      check_chain_test();
      if (load_errors > 0)
        fail($sformatf("%0d register outputs differ from their load bits after the direct loads", load_errors));
      if (capture_errors > 0)
        fail($sformatf("%0d captured bits differ from the sampled register inputs", capture_errors));
      $writememb({path, ".chain"}, chain_out);
      $writememb({path, ".capture"}, captures);
      $display("fault-free: chain test of %0d cycles, %0d loads, %0d registers behind a shut clock gate, %0d behind an unknown one",
               CHAIN_CYCLES, LOADS, shut_registers, unknown_gate_registers);
      end_run();
    end

    // faulty machine: no known difference anywhere
    if (unknown_only)
      $display("fault %0d %s stuck-at-%0d: X only", fault, fault_site, fault_stuck);
    else
      $display("fault %0d %s stuck-at-%0d: missed", fault, fault_site, fault_stuck);
    end_run();
  end

endmodule
