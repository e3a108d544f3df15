`timescale 1ns/10ps

// The netlist's scan registers for the fault benches: the kit's primitives in
// the kit model's order, with a load input between the scan multiplexer and
// the storage. The bench sets load_value and load_enable by hierarchical
// assignment, so that a load takes one clock edge and needs no force. The
// delayed_ wires stand for the pins, as in the kit model without timing, so
// that a fault on an input pin can be forced on the register's side of it.
// The bench can also set power_up and power_up_value at time zero, after
// which Q shows that value until the register's first clock edge or reset.

module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  reg load_value = 1'b0;
  reg load_enable = 1'b0;
  reg power_up = 1'b0;
  reg power_up_value = 1'b0;
  reg notifier;
  wire delayed_D = D;
  wire delayed_SCD = SCD;
  wire delayed_SCE = SCE;
  wire delayed_RESET_B = RESET_B;
  wire delayed_CLK = CLK;
  wire scan_data;
  wire data;
  wire reset;
  wire state;

  ihp_mux2 (scan_data, delayed_D, delayed_SCD, delayed_SCE);
  ihp_mux2 (data, scan_data, load_value, load_enable);
  not (reset, delayed_RESET_B);
  ihp_dff_r (state, notifier, delayed_CLK, data, reset, 1'b0);
  ihp_mux2 (Q, state, power_up_value, power_up);

  // An edge on delayed_CLK alone is a forced pin, not a clock. The value is
  // let go in the NBA region, so that the edge's captures along the chain
  // still see it.
  always @(posedge delayed_CLK)
    if (CLK === 1'b1)
      power_up <= 1'b0;

  always @(power_up, reset)
    if (reset === 1'b1)
      power_up <= 1'b0;
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  reg load_value = 1'b0;
  reg load_enable = 1'b0;
  reg power_up = 1'b0;
  reg power_up_value = 1'b0;
  reg notifier;
  wire delayed_D = D;
  wire delayed_SCD = SCD;
  wire delayed_SCE = SCE;
  wire delayed_RESET_B = RESET_B;
  wire delayed_CLK = CLK;
  wire scan_data;
  wire data;
  wire reset;
  wire state;

  ihp_mux2 (scan_data, delayed_D, delayed_SCD, delayed_SCE);
  ihp_mux2 (data, scan_data, load_value, load_enable);
  not (reset, delayed_RESET_B);
  ihp_dff_r (state, notifier, delayed_CLK, data, reset, 1'b0);
  ihp_mux2 (Q, state, power_up_value, power_up);

  // An edge on delayed_CLK alone is a forced pin, not a clock. The value is
  // let go in the NBA region, so that the edge's captures along the chain
  // still see it.
  always @(posedge delayed_CLK)
    if (CLK === 1'b1)
      power_up <= 1'b0;

  always @(power_up, reset)
    if (reset === 1'b1)
      power_up <= 1'b0;
endmodule
