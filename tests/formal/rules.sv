module eq_rules (
  input logic       scan_en,
  input logic [9:0] memory_enable,
  input logic [3:0] ib_en,
  input logic [3:0] ib_we,
  input logic       corr_request,
  input logic       corr_half,
  input logic [2:0] unit_start,
  input logic [2:0] unit_busy,
  input logic [2:0] unit_gate
);

  // scan_en holds every macro enable off
  for (genvar memory = 0; memory < 10; memory++) begin : scan_hold
    always_comb
      if (scan_en)
        assert (!memory_enable[memory]);
  end

  // an IB is read only at a correlator request for its own half
  for (genvar ib = 0; ib < 4; ib++) begin : ib_read
    always_comb
      if (ib_en[ib] && !ib_we[ib])
        assert (corr_request && corr_half == 1'(ib / 2));
  end

  // a unit's clock gate is closed while the unit is idle
  for (genvar unit = 0; unit < 3; unit++) begin : idle_gate
    always_comb
      if (!unit_start[unit] && !unit_busy[unit])
        assert (!unit_gate[unit]);
  end

endmodule

// memories IB0 to IB3, TB0, TB1, FM0, FM1, RB0 and RB1 from bit 0; units correlator, ACS and output
bind effingham_eq eq_rules rules (
  .scan_en      (scan_en),
  .memory_enable({rb1.enable, rb0.enable, fm1.enable, fm0.enable, tb1.enable, tb0.enable,
                  ib3.enable, ib2.enable, ib1.enable, ib0.enable}),
  .ib_en        ({ib3.en, ib2.en, ib1.en, ib0.en}),
  .ib_we        ({ib3.we, ib2.we, ib1.we, ib0.we}),
  .corr_request (corr_ib_en),
  .corr_half    (corr_half),
  .unit_start   ({out_start, acs_start, corr_start}),
  .unit_busy    ({out_busy, acs_busy, corr_busy}),
  .unit_gate    ({output_gate.enable, trellis.group_gate.enable, correlator_gate.enable})
);
