module metal_rev #(
  parameter logic [3:0] VALUE = 4'h0
) (
  output logic [3:0] rev
);

  // one tie pair a bit
  // Both cells of a pair are always placed side by side, so that a metal
  // revision moves a bit from one to the other without a base-layer change.
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
    logic high;
    logic low;

    sg13g2_tiehi u_high (.L_HI(high));
    sg13g2_tielo u_low (.L_LO(low));

    assign rev[bit_index] = VALUE[bit_index] ? high : low;
  end

endmodule
