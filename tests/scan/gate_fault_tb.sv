`timescale 1ns/1ps

module gate_fault_tb #(parameter int PATTERNS = 16);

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
  `include "gates.svh"
  `include "loads.svh"

  typedef enum {SHIFT, ENTER_CAPTURE, CAPTURE, LEAVE_CAPTURE} step_t;

  logic captured [8][LONGEST + 1];
  logic [LONGEST - 1:0] loads [PATTERNS * 8];
  logic [7:0] expected [PATTERNS * LONGEST];
  logic [7:0] unloaded [PATTERNS * LONGEST];
  logic [7:0] reference [PATTERNS * LONGEST];

  // {SCE, GATE} of every gate at every capture, and the registers with D != Q
  // summed while the gate was open and while it was shut
  logic [1:0] enables [GATES * PATTERNS];
  logic [1:0] reference_enables [GATES * PATTERNS];
  int changing [GATES * 2];
  int reference_changing [GATES * 2];

  int errors = 0;

  // the tester cycle of scan_tb, with the gates sampled beside the registers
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
        sample_gates(0);
      end
      if (step == CAPTURE) begin
        for (int group = 1; group < 4; group++) begin
          #9.0 sample_group(group);
          sample_gates(group);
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

  function automatic int count_enables(int gate, int bit_index, logic value);
    int count;
    count = 0;
    for (int p = 0; p < PATTERNS; p++)
      count += reference_enables[gate * PATTERNS + p][bit_index] === value;
    return count;
  endfunction

  initial begin
    int fault;
    int gate;
    int stuck;
    int excited;
    int detected;
    int x_only;
    string path;
    string loads_file;
    logic [7:0] scan_out;

    fault = -1;
    void'($value$plusargs("fault=%d", fault));
    if (!$value$plusargs("reference=%s", path))
      $fatal(1, "no +reference=PATH");
    if (!$value$plusargs("loads=%s", loads_file))
      $fatal(1, "no +loads=FILE");
    $readmemb(loads_file, loads);
    for (int index = 0; index < PATTERNS * 8; index++)
      if ($isunknown(loads[index]))
        $fatal(1, "%s: line %0d of %0d missing or unknown", loads_file, index, PATTERNS * 8);
    gate = fault / 2;
    stuck = fault % 2;
    excited = 0;
    changing = '{default: 0};

    #20.0 rst_n = 1;
    #20.0;
    if (fault >= 0)
      force_fault(fault);

    // Each load is put in place behind the scan multiplexers in one shift
    // cycle, and its capture read at the registers. The scan simulation
    // shifts the same loads through the chains.
    for (int p = 0; p < PATTERNS; p++) begin
      for (int k = 0; k < 8; k++)
        for (int position = 1; position <= CHAIN_LENGTH[k]; position++)
          load_bits[k][position] = loads[p * 8 + k][position - 1];
      start_load();
      tester_cycle(8'h00, SHIFT, scan_out);
      end_load();
      if (fault < 0) begin
        int bad;
        bad = 0;
        sample_loaded();
        for (int k = 0; k < 8; k++)
          for (int position = 1; position <= CHAIN_LENGTH[k]; position++)
            bad += loaded[k][position] !== load_bits[k][position];
        if (bad > 0)
          fail($sformatf("load %0d: %0d registers do not hold their load bit", p, bad));
      end

      tester_cycle(8'h00, ENTER_CAPTURE, scan_out);
      tester_cycle(8'h00, CAPTURE, scan_out);
      tester_cycle(8'h00, LEAVE_CAPTURE, scan_out);
      sample_loaded();
      for (int k = 0; k < 8; k++)
        for (int cycle = 0; cycle < CHAIN_LENGTH[k]; cycle++) begin
          expected[p * LONGEST + cycle][k] = captured[k][CHAIN_LENGTH[k] - cycle];
          unloaded[p * LONGEST + cycle][k] = loaded[k][CHAIN_LENGTH[k] - cycle];
        end
      for (int i = 0; i < GATES; i++) begin
        enables[i * PATTERNS + p] = {gate_test_enable[i], gate_enable[i]};
        if ((gate_enable[i] | gate_test_enable[i]) === 1'b1)
          changing[2 * i] += gate_changing[i];
        else if ((gate_enable[i] | gate_test_enable[i]) === 1'b0)
          changing[2 * i + 1] += gate_changing[i];
      end

      // the force holds the latch input
      if (fault >= 0) begin
        if (gate_latch[gate] !== (stuck ? 1'b1 : gate_test_enable[gate]))
          fail($sformatf("%s: latch input %b under stuck-at-%0d", GATE_NAME[gate], gate_latch[gate], stuck));
        if (gate_latch[gate] !== (gate_enable[gate] | gate_test_enable[gate]))
          excited++;
      end
    end

    // fault-free machine: the unload is the capture, and becomes the reference
    if (fault < 0) begin
      for (int p = 0; p < PATTERNS; p++)
        for (int k = 0; k < 8; k++) begin
          int bad;
          bad = 0;
          for (int cycle = 0; cycle < CHAIN_LENGTH[k]; cycle++)
            bad += unloaded[p * LONGEST + cycle][k] !== expected[p * LONGEST + cycle][k];
          if (bad > 0)
            fail($sformatf("pattern %0d chain %0d: %0d of %0d unloaded bits differ from the capture", p, k, bad,
                           CHAIN_LENGTH[k]));
        end
      $writememb({path, ".unload"}, unloaded);
      $writememb({path, ".enable"}, enables);
      $writememh({path, ".changing"}, changing);
      $display("fault-free: %0d patterns of %0d cycles, %0d registers behind a shut clock gate, %0d behind an unknown one",
               PATTERNS, LONGEST, shut_registers, unknown_gate_registers);
      if (errors == 0)
        $display("GATE FAULT RUN PASS");
      else
        $error("GATE FAULT RUN FAIL: %0d errors", errors);
      $finish;
    end

    // faulty machine against the reference
    $readmemb({path, ".unload"}, reference);
    $readmemb({path, ".enable"}, reference_enables);
    $readmemh({path, ".changing"}, reference_changing);

    // the enable pin keeps its fault-free value
    for (int p = 0; p < PATTERNS; p++)
      if (enables[gate * PATTERNS + p][0] !== reference_enables[gate * PATTERNS + p][0])
        fail($sformatf("%s: enable pin %b in pattern %0d, %b without the fault", GATE_NAME[gate],
                       enables[gate * PATTERNS + p][0], p, reference_enables[gate * PATTERNS + p][0]));

    detected = 0;
    x_only = 0;
    for (int p = 0; p < PATTERNS; p++) begin
      bit differs;
      bit unknown;
      differs = 0;
      unknown = 0;
      for (int k = 0; k < 8; k++)
        for (int cycle = 0; cycle < CHAIN_LENGTH[k]; cycle++) begin
          logic faulty;
          logic good;
          faulty = unloaded[p * LONGEST + cycle][k];
          good = reference[p * LONGEST + cycle][k];
          if (!$isunknown({faulty, good}) && faulty != good)
            differs = 1;
          else if (faulty !== good)
            unknown = 1;
        end
      detected += differs;
      x_only += !differs && unknown;
    end

    if (detected > 0)
      $display("fault %s stuck-at-%0d: detected by %0d of %0d patterns", GATE_NAME[gate], stuck, detected, PATTERNS);
    else if (x_only > 0)
      $display("fault %s stuck-at-%0d: X only, in %0d of %0d patterns", GATE_NAME[gate], stuck, x_only, PATTERNS);
    else
      $display("fault %s stuck-at-%0d: missed", GATE_NAME[gate], stuck);
    if (detected == 0)
      $display("  enable 0 in %0d, 1 in %0d, X in %0d patterns, ", count_enables(gate, 0, 1'b0),
               count_enables(gate, 0, 1'b1), count_enables(gate, 0, 1'bx),
               "test enable 1 in %0d, latch input changed in %0d; ", count_enables(gate, 1, 1'b1), excited,
               "%0d registers, D != Q in %0d captures while open and %0d while shut; ", GATE_REGISTERS[gate],
               reference_changing[2 * gate], reference_changing[2 * gate + 1], "enable from %s", GATE_SOURCES[gate]);

    if (errors == 0)
      $display("GATE FAULT RUN PASS");
    else
      $error("GATE FAULT RUN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
