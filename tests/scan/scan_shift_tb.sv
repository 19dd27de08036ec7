`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int MAX_SHIFTS = 16384;

  logic       clock = 1'b0;
  logic       test = 1'b0;
  logic [9:0] scan_in = '0;
  wire  [9:0] scan_out;

  // every functional input is held low and every reset released
  effingham_eq dut (
    .clk_core   (clock),
    .clk_ctrl   (clock),
    .clk_radio  (clock),
    .rst_core_n (1'b1),
    .rst_ctrl_n (1'b1),
    .rst_radio_n(1'b1),
    .scan_en    (test),
    .test_mode  (test),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .smp_valid  (1'b0),
    .smp_first  (1'b0),
    .smp_data   (40'b0),
    .llr_ready  (1'b0),
    .axi_awvalid(1'b0),
    .axi_awaddr (8'b0),
    .axi_wvalid (1'b0),
    .axi_wdata  (32'b0),
    .axi_wstrb  (4'b0),
    .axi_bready (1'b0),
    .axi_arvalid(1'b0),
    .axi_araddr (8'b0),
    .axi_rready (1'b0),
    .pt_in_data (64'b0),
    .pt_in_valid(1'b0),
    .pt_in_side (7'b0)
  );

  // all three clocks in phase at 50 ns, rising at 25 ns
  always #25 clock = ~clock;

  int          length [CHAINS];
  bit          invert [CHAINS];
  bit          sent [CHAINS][MAX_SHIFTS];
  int          errors [CHAINS];
  int          first_error [CHAINS];
  int          checked [CHAINS];
  int          shifts;
  int          longest;
  int          seed;
  int          value;
  logic [31:0] random [CHAINS];

  // A walking one runs through a chain of zeros, then a random stream longer than the chain
  // follows. Bit k enters before rising edge k and must leave exactly length shifts later.
  function automatic bit pattern(int chain, int k);
    if (k == 0)
      return 1'b1;
    if (k <= length[chain] + 7)
      return 1'b0;
    random[chain] ^= random[chain] << 13;
    random[chain] ^= random[chain] >> 17;
    random[chain] ^= random[chain] << 5;
    return random[chain][0];
  endfunction

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      value = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), value));
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = value[0];
      errors[chain] = 0;
      first_error[chain] = -1;
      checked[chain] = 0;
      random[chain] = 32'h9e3779b9 * (chain + 1) + seed;
      longest = length[chain] > longest ? length[chain] : longest;
    end
    // the walking one, then a random stream longer than the chain, then as much again to flush it
    shifts = 3 * longest + 64;
    if (longest == 0 || shifts > MAX_SHIFTS) begin
      $display("SHIFT ERROR: longest chain %0d out of range", longest);
      $finish;
    end

    // shift mode is entered with the clock low, so that every gate's latch opens first
    #5 test = 1'b1;
    #5;
    for (int k = 0; k < shifts; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0)
          continue;
        if (k >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][k - length[chain]] ^ invert[chain])) begin
            if (errors[chain] == 0)
              first_error[chain] = k;
            errors[chain]++;
          end
        end
        sent[chain][k] = pattern(chain, k);
        scan_in[chain] = sent[chain][k];
      end
      #50;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      if (length[chain] != 0)
        $display("chain %0d checked %0d errors %0d first %0d", chain, checked[chain], errors[chain], first_error[chain]);
    $display("SHIFT DONE %0d", shifts);
    $finish;
  end

endmodule
