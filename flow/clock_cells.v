module llr_clock_gate (
  input  clock,
  input  enable,
  input  test_enable,
  output gated_clock
);

  ICGx4_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule

module llr_clock_mux (
  input  functional_clock,
  input  test_clock,
  input  select,
  output clock
);

  wire select_n;

  // the kit has no mux cell, so the select is decoded into an and-or gate
  INVx2_ASAP7_75t_L \_TECHMAP_REPLACE_.select_inverter  (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .A1 (functional_clock),
    .A2 (select_n),
    .B1 (test_clock),
    .B2 (select),
    .Y  (clock)
  );

endmodule
