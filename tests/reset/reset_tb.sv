`timescale 1ns/1ps

module reset_tb;

  logic clk = 0;
  logic rst_n = 1;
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
  logic test_mode = 0;
  logic scan_en = 0;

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
    .scan_clk0 (1'b0),
    .scan_clk1 (1'b0),
    .scan_clk2 (1'b0),
    .scan_clk3 (1'b0)
  );

  localparam int PAIRS = 512;
  localparam logic [15:0] DESIGN_ID = 16'h0F40;

  int errors = 0;
  bit watching = 0;
  int beats = 0;
  int row_starts = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // core clock, 120 MHz
  always #4.1665 clk = ~clk;

  // outputs known from the start of reset on
  always @(res_d, res_valid, res_clk, spi_miso, watching, clk) begin
    if (watching && $isunknown({res_d, res_valid, res_clk, spi_miso}))
      fail($sformatf("unknown output: res_d %h res_valid %b res_clk %b spi_miso %b",
                     res_d, res_valid, res_clk, spi_miso));
  end

  always @(posedge res_clk) begin
    if (watching && res_valid) begin
      beats++;
      if (beats % 2 == 1 && res_d[15])
        row_starts++;
    end
  end

  // sensor link, 50 MHz, one pair a cycle
  // Each byte changes 2 ns after the edge before the one that takes it. The
  // low byte is taken on the rising edge and the high byte on the falling one.
  task automatic send_pair(logic [15:0] even, logic [15:0] odd);
    #2.0;
    sen_d0 = even[7:0];
    sen_d1 = odd[7:0];
    #8.0 sen_clk = 1;
    #2.0;
    sen_d0 = even[15:8];
    sen_d1 = odd[15:8];
    #8.0 sen_clk = 0;
  endtask

  function automatic logic [15:0] hit(int pixel);
    return 16'(1000 + 3 * pixel);
  endfunction

  task automatic send_shot();
    for (int pair = 0; pair < PAIRS; pair++) begin
      logic [15:0] even;
      even = hit(2 * pair);
      if (pair == 0)
        even[15] = 1'b1;
      send_pair(even, hit(2 * pair + 1));
    end
  endtask

  // spi read, mode 0 at 25 MHz
  task automatic spi_read(logic [6:0] address, output logic [15:0] value);
    logic [31:0] frame;
    frame = {1'b1, address, 24'h0};
    spi_cs_n = 0;
    #40.0;
    for (int edge_number = 1; edge_number <= 32; edge_number++) begin
      spi_mosi = frame[32 - edge_number];
      #20.0;
      if (edge_number >= 17)
        value = {value[14:0], spi_miso};
      spi_sclk = 1;
      #20.0 spi_sclk = 0;
    end
    #20.0 spi_cs_n = 1;
    #60.0;
  endtask

  initial begin
    logic [15:0] id;

    // everything starts unknown: registers, memories and the clock divider
    #20.0 rst_n = 0;
    #20.0 watching = 1;
    #120.0 rst_n = 1;

    repeat (20) @(posedge clk);
    spi_read(7'h00, id);
    if (id !== DESIGN_ID)
      fail($sformatf("ID reads %h, expected %h", id, DESIGN_ID));

    // pairs before the first marker are dropped
    repeat (8)
      send_pair(hit(0), hit(1));
    send_shot();
    send_shot();
    repeat (64)
      send_pair(hit(0), hit(1));
    repeat (400) @(posedge clk);

    // rows 31 and 30 close in shots 0 and 1, 32 results of two beats each
    if (beats != 128)
      fail($sformatf("%0d result beats, expected 128", beats));
    if (row_starts != 2)
      fail($sformatf("%0d row starts, expected 2", row_starts));
    $display("reset: ID %h, %0d result beats, %0d row starts", id, beats, row_starts);

    if (errors == 0)
      $display("RESET PASS");
    else
      $error("RESET FAIL: %0d errors", errors);
    $finish;
  end

endmodule
