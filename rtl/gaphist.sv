module gaphist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        hist_hit,
  input  logic [3:0]  hist_bin,
  input  logic        hist_shot_end,
  input  logic        hist_hold,

  input  logic [3:0]  hist_index,
  output logic [15:0] hist_count
);

  // 11 bits hold the 1,024 hits that one shot can have at most
  localparam int WIDTH = 11;

  logic             test_en;
  logic             snapshot_load;
  logic             snapshot_clk;
  logic [15:0]      bin_clk;
  logic [WIDTH-1:0] count [16];
  logic [WIDTH-1:0] snapshot_q [16];
  logic [WIDTH-1:0] selected;

  assign test_en = scan_en;
  assign snapshot_load = hist_shot_end & ~hist_hold;

  // bin counters
  for (genvar k = 0; k < 16; k++) begin : g_bin
    logic bin_hit;

    assign bin_hit = hist_hit && (hist_bin == k);

    clock_gate u_gate (
      .clk     (clk),
      .en      (bin_hit | hist_shot_end),
      .test_en (test_en),
      .gclk    (bin_clk[k])
    );

    logic [WIDTH-1:0] count_q;

    always_ff @(posedge bin_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (hist_shot_end) begin
        count_q <= WIDTH'(bin_hit);
      end else begin
        count_q <= count_q + 1'b1;
      end
    end

    assign count[k] = count_q;
  end

  // snapshot
  clock_gate u_snapshot_gate (
    .clk     (clk),
    .en      (snapshot_load),
    .test_en (test_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 16; k++) begin
        snapshot_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 16; k++) begin
        snapshot_q[k] <= count[k];
      end
    end
  end

  // a read in the cycle of the renewal returns the new snapshot
  assign selected = snapshot_load ? count[hist_index] : snapshot_q[hist_index];
  assign hist_count = {{(16 - WIDTH){1'b0}}, selected};

endmodule
