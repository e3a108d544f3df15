`timescale 1ns/1ps

module scan_tb #(parameter int LOADS = 0);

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

  localparam int MARGIN = 64;
  localparam int WINDOW = 256;

  typedef enum {SHIFT, ENTER_CAPTURE, CAPTURE, LEAVE_CAPTURE} step_t;

  logic [7:0] shifted_in [$];
  logic [7:0] unloaded [$];
  logic captured [8][LONGEST + 1];
  logic expected [8][LONGEST + 1];
  logic [LONGEST - 1:0] loads [LOADS * 8 + 1];
  string unload_bits [8][LONGEST + 1];
  int errors = 0;

  // scan input of chain k in shift cycle c of load p: the register at
  // position LONGEST - c takes it, one place nearer the input where the chain
  // starts in group 0
  function automatic logic load_bit(int p, int k, int cycle);
    int position;
    position = LONGEST - cycle - (CHAIN_FIRST_GROUP[k] == 0);
    if (position < 1 || position > CHAIN_LENGTH[k])
      return 1'b0;
    return loads[p * 8 + k][position - 1];
  endfunction

  // one tester cycle of 40 ns
  // Scan clock k rises at 10 k ns and falls half a period later. Inputs change
  // 4 ns after scan_clk0 rises, and outputs are strobed 1 ns before the next
  // cycle. Group g captures at 10 g ns, so its inputs are sampled 1 ns before.
  // scan_en changes only in a cycle without pulses, since it reaches the scan
  // flops and clock gates up to 8 ns after its pad at the slow corner. Group
  // 0's inputs are sampled at the end of the cycle in which scan_en falls.
  task automatic tester_cycle(input logic [7:0] scan_in, input step_t step, output logic [7:0] scan_out);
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

  initial begin
    int cycles;
    int unknown;
    int registers;
    int sampled_differ;
    logic [7:0] scan_out;
    string vcd;
    string unload_file;
    string loads_file;
    bit timed;

    // chip reset, released for the whole test
    #20.0 rst_n = 1;
    #20.0;

    // shift random data through every chain
    void'($value$plusargs("vcd=%s", vcd));
    cycles = 2 * LONGEST + MARGIN;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [7:0] bits;
      bits = 8'($urandom);
      // An activity run dumps full chains shifting at 25 MHz and ends with
      // the dump, so that the dump's length is the window's.
      if (vcd != "" && cycle == LONGEST) begin
        $dumpfile(vcd);
        $dumpvars(0, dut);
        $display("WINDOW open %0.1f ns", $realtime);
      end
      if (vcd != "" && cycle == LONGEST + WINDOW) begin
        $display("WINDOW closed %0.1f ns", $realtime);
        $finish;
      end
      tester_cycle(bits, SHIFT, scan_out);
      shifted_in.push_back(bits);
      unloaded.push_back(scan_out);
    end

    for (int k = 0; k < 8; k++) begin
      int length;
      int bad;
      length = CHAIN_LENGTH[k];
      bad = 0;
      for (int cycle = length - 1; cycle < cycles; cycle++) begin
        if (unloaded[cycle][k] !== shifted_in[cycle - length + 1][k])
          bad++;
      end
      if (bad > 0)
        fail($sformatf("chain %0d: %0d of %0d bits differ after %0d registers", k, bad,
                       cycles - length + 1, length));
      else
        $display("chain %0d: %0d registers, %0d bits shifted through", k, length,
                 cycles - length + 1);
    end

    // capture the chain test's data, then each load of the pattern set while
    // the capture before it is unloaded
    void'($value$plusargs("loads=%s", loads_file));
    if (LOADS > 0) begin
      if (loads_file == "")
        $fatal(1, "LOADS = %0d and no +loads=FILE", LOADS);
      $readmemb(loads_file, loads);
      for (int index = 0; index < LOADS * 8; index++)
        if ($isunknown(loads[index]))
          $fatal(1, "%s: line %0d of %0d missing or unknown", loads_file, index, LOADS * 8);
    end
    timed = $test$plusargs("timed");
    unknown = 0;
    registers = 0;
    sampled_differ = 0;
    for (int p = 0; p <= LOADS; p++) begin
      tester_cycle(8'h00, ENTER_CAPTURE, scan_out);
      tester_cycle(8'h00, CAPTURE, scan_out);
      tester_cycle(8'h00, LEAVE_CAPTURE, scan_out);
      for (int k = 0; k < 8; k++)
        for (int position = 1; position <= CHAIN_LENGTH[k]; position++)
          expected[k][position] = captured[k][position];
      unloaded = {scan_out};
      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        logic [7:0] bits;
        bits = '0;
        if (p < LOADS)
          for (int k = 0; k < 8; k++)
            bits[k] = load_bit(p, k, cycle);
        tester_cycle(bits, SHIFT, scan_out);
        if (cycle < LONGEST - 1)
          unloaded.push_back(scan_out);
      end

      // the load in place, read at the registers
      if (p < LOADS) begin
        int bad;
        bad = 0;
        sample_loaded();
        for (int k = 0; k < 8; k++)
          for (int position = 1; position <= CHAIN_LENGTH[k]; position++)
            bad += loaded[k][position] !== loads[p * 8 + k][position - 1];
        if (bad > 0)
          fail($sformatf("load %0d: %0d registers do not hold their load bit after the shift", p, bad));
      end

      // The sampled inputs stand for the capture only without delays. With
      // SDF, data launched by an earlier group in the capture cycle reaches a
      // later group after its sample point but before its delayed clock, so a
      // timed run is judged by its unload against the zero-delay run's.
      for (int k = 0; k < 8; k++) begin
        int length;
        int bad;
        length = CHAIN_LENGTH[k];
        bad = 0;
        registers += length;
        for (int cycle = 0; cycle < length; cycle++) begin
          if (expected[k][length - cycle] === 1'bx)
            unknown++;
          if (unloaded[cycle][k] !== expected[k][length - cycle])
            bad++;
          unload_bits[k][length - cycle] = {unload_bits[k][length - cycle], $sformatf("%b", unloaded[cycle][k])};
        end
        if (bad > 0 && !timed)
          fail($sformatf("capture %0d chain %0d: %0d of %0d captured bits differ", p, k, bad, length));
        if (bad > 0 && timed)
          $display("capture %0d: chain %0d, %0d of %0d unloaded bits differ from the sampled inputs", p, k, bad,
                   length);
        sampled_differ += bad;
      end
    end

    // unload for the comparison of timed and zero-delay runs, a line a
    // register with its bit from every capture
    if ($value$plusargs("unload=%s", unload_file)) begin
      int file;
      file = $fopen(unload_file, "w");
      for (int k = 0; k < 8; k++)
        for (int position = CHAIN_LENGTH[k]; position >= 1; position--)
          $fdisplay(file, "%0d %0d %s", k, position, unload_bits[k][position]);
      $fclose(file);
    end
    $display("capture: %0d loads after the chain test, %0d register captures unloaded, %0d took an unknown input",
             LOADS, registers, unknown);
    if (timed)
      $display("capture: %0d unloaded bits differ from the sampled inputs", sampled_differ);
    $display("capture: %0d registers behind a shut clock gate, %0d behind an unknown one", shut_registers,
             unknown_gate_registers);

    if (errors == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
