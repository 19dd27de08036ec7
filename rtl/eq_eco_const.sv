module eq_eco_const #(
  parameter bit VALUE = 1'b0
) (
  output logic y
);

  // a kit tie cell that synthesis cannot fold, so that revision B can rewire its load in metal
  if (VALUE) begin : high
    (* keep *) sg13g2_tiehi tie (.L_HI(y));
  end else begin : low
    (* keep *) sg13g2_tielo tie (.L_LO(y));
  end

endmodule
