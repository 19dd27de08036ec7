# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# electrical limits
# a tenth of the core period, where a gate is about 0.3 ns slower at the slow corner than on a sharp edge
set_max_transition 0.750 [current_design]
# just under the 0.47 pF at which sg13g2_buf_4, the port driver, reaches 0.75 ns at the slow corner
set_max_capacitance 0.450 [current_design]
# the kit's Liberty limit, which holds on clock nets too
set_max_fanout 8 [current_design]
# A tree held to 180 ps at the slow corner keeps every clock pin within 150 ps at the typical
# corner, where a slew made by a long wire is only about 1.2 times faster (run 006). OpenSTA's
# slew checks pass over this limit, so scripts/check_clock_slew.tcl measures it.
set_max_transition -clock_path 0.180 [all_clocks]
