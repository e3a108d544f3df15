module sync_half_cycle (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // one stage, read on the opposite clock edge
  // The half cycle up to that edge is the settling time, so only a Gray-coded bus may pass.
  logic stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 1'b0;
    end else begin
      stage_q <= d;
    end
  end

  assign q = stage_q;

endmodule
