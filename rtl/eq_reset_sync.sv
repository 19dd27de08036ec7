module eq_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  // the raw reset is sampled as data, so it both asserts and releases on this clock's edge
  logic synced;

  eq_sync sync (
    .clk(clk),
    .d  (rst_n_in),
    .q  (synced)
  );

  assign rst_n_out = test_mode ? rst_n_in : synced;

endmodule
