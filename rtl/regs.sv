module regs (
  input  logic        clk,
  input  logic        test_en,
  input  logic        rst_n,

  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [6:0]  req_addr,
  input  logic [15:0] req_wdata,
  output logic        ack_toggle,
  output logic [15:0] ack_rdata,

  output logic        rx_hold,
  output logic        bist_start,
  output logic        hist_hold,
  output logic [13:0] window_min,
  output logic [13:0] window_max,
  output logic [7:0]  window_step,
  output logic [3:0]  reject_limit,

  input  logic        evt_short_shot,
  input  logic        evt_long_shot,
  input  logic        evt_rx_overflow,
  input  logic        evt_tx_overflow,
  input  logic [15:0] shot_cycles,
  input  logic [15:0] shot_count,
  output logic        shot_count_load,
  output logic [15:0] shot_count_value,

  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [11:0] bist_fail_map,

  output logic [3:0]  hist_index,
  input  logic [15:0] hist_count
);

  localparam logic [6:0] ADDR_ID           = 7'h00;
  localparam logic [6:0] ADDR_CONTROL      = 7'h01;
  localparam logic [6:0] ADDR_STATUS       = 7'h02;
  localparam logic [6:0] ADDR_WINDOW_MIN   = 7'h03;
  localparam logic [6:0] ADDR_WINDOW_MAX   = 7'h04;
  localparam logic [6:0] ADDR_WINDOW_STEP  = 7'h05;
  localparam logic [6:0] ADDR_SHOT_CYCLES  = 7'h06;
  localparam logic [6:0] ADDR_SHOT_COUNT   = 7'h07;
  localparam logic [6:0] ADDR_BIST_FAIL    = 7'h08;
  localparam logic [6:0] ADDR_REJECT_LIMIT = 7'h09;
  // base identifier, set by the base layers
  localparam logic [11:0] BASE_ID          = 12'h0F4;

  logic        req_sync;
  logic        req_seen_q;
  logic        request;
  logic        write;
  logic        read;
  logic        rx_reset_q;
  logic [5:0]  status_q;
  logic [5:0]  status_set;
  logic [5:0]  status_clear;
  logic [15:0] read_value;
  logic [3:0]  metal_revision;

  // metal revision field
  metal_rev #(.VALUE(4'h0)) u_metal_rev (.rev(metal_revision));

  // spi request
  sync_cell u_req_sync (.clk(clk), .rst_n(rst_n), .d(req_toggle), .q(req_sync));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen_q <= 1'b0;
    end else begin
      req_seen_q <= req_sync;
    end
  end

  assign request = req_sync ^ req_seen_q;
  assign write = request & req_write;
  assign read = request & ~req_write;

  // registers that load only on a request
  logic request_clk;

  // the gate also opens while the reset is asserted, so that a reset held from the start, with
  // no falling edge to act on, still clears the gated registers at the first clock
  clock_gate u_request_gate (
    .clk     (clk),
    .en      (request || !rst_n),
    .test_en (test_en),
    .gclk    (request_clk)
  );

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= write && (req_addr == ADDR_CONTROL) && req_wdata[1];
    end
  end

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_reset_q <= 1'b0;
      hist_hold <= 1'b0;
    end else if (write && (req_addr == ADDR_CONTROL)) begin
      rx_reset_q <= req_wdata[0];
      hist_hold <= req_wdata[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_hold <= 1'b0;
    end else begin
      rx_hold <= rx_reset_q | bist_busy;
    end
  end

  // window and reject limit
  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_min <= 14'h0020;
      window_max <= 14'h0400;
      window_step <= 8'h08;
      reject_limit <= 4'h4;
    end else if (write) begin
      if (req_addr == ADDR_WINDOW_MIN) begin
        window_min <= req_wdata[13:0];
      end
      if (req_addr == ADDR_WINDOW_MAX) begin
        window_max <= req_wdata[13:0];
      end
      if (req_addr == ADDR_WINDOW_STEP) begin
        window_step <= req_wdata[7:0];
      end
      if (req_addr == ADDR_REJECT_LIMIT) begin
        reject_limit <= req_wdata[3:0];
      end
    end
  end

  // shot number for issue
  // the written value is held here, since the SPI request words are qualified only into the
  // register file, and issue takes it with the load pulse one cycle after the write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_count_load <= 1'b0;
    end else begin
      shot_count_load <= write && (req_addr == ADDR_SHOT_COUNT);
    end
  end

  always_ff @(posedge request_clk) begin
    if (write && (req_addr == ADDR_SHOT_COUNT)) begin
      shot_count_value <= req_wdata;
    end
  end

  // sticky status
  // an event wins over a clear in the same cycle
  assign status_set = {bist_done & (|bist_fail_map), bist_done, evt_tx_overflow, evt_rx_overflow,
                       evt_long_shot, evt_short_shot};
  assign status_clear = (write && (req_addr == ADDR_STATUS)) ? req_wdata[5:0] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= 6'd0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
    end
  end

  // read fetch
  assign hist_index = req_addr[3:0];

  always_comb begin
    read_value = 16'd0;
    if (req_addr[6:4] == 3'b001) begin
      read_value = hist_count;
    end else begin
      case (req_addr)
        ADDR_ID:           read_value = {BASE_ID, metal_revision};
        ADDR_CONTROL:      read_value = {13'd0, hist_hold, bist_busy, rx_reset_q};
        ADDR_STATUS:       read_value = {10'd0, status_q};
        ADDR_WINDOW_MIN:   read_value = {2'd0, window_min};
        ADDR_WINDOW_MAX:   read_value = {2'd0, window_max};
        ADDR_WINDOW_STEP:  read_value = {8'd0, window_step};
        ADDR_SHOT_CYCLES:  read_value = shot_cycles;
        ADDR_SHOT_COUNT:   read_value = shot_count;
        ADDR_BIST_FAIL:    read_value = {4'd0, bist_fail_map};
        ADDR_REJECT_LIMIT: read_value = {12'd0, reject_limit};
        default:           read_value = 16'd0;
      endcase
    end
  end

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_rdata <= 16'd0;
    end else if (read) begin
      ack_rdata <= read_value;
    end
  end

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else begin
      ack_toggle <= ~ack_toggle;
    end
  end

endmodule
