module eq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  sg13g2_slgcp_1 gate (
    .CLK (clk),
    .GATE(enable),
    .SCE (test_mode),
    .GCLK(gclk)
  );

endmodule
