module llr_clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic select,
  output logic clock
);

  assign clock = select ? test_clock : functional_clock;

endmodule
