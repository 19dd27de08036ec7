# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# electrical limits
# An eighth of the core period (7.5 ns / 8). 0.75 ns cost 2% more cells in repairing run 006's
# placement, for no setup gain.
set_max_transition 0.9375 [current_design]
# Set just under the 0.63 pF at which sg13g2_buf_4, the port driver, reaches 1.0 ns at the slow
# corner. That driver reaches the 0.9375 ns slew limit at about 0.59 pF, so on a port's net the
# slew limit binds first.
set_max_capacitance 0.600 [current_design]
# the kit's Liberty limit, which holds on clock nets too
set_max_fanout 8 [current_design]
# A tree held to 180 ps at the slow corner keeps every clock pin within 150 ps at the typical
# corner, where a slew made by a long wire is only about 1.2 times faster (run 006). OpenSTA's
# slew checks pass over this limit, so scripts/check_clock_slew.tcl measures it.
set_max_transition -clock_path 0.180 [all_clocks]
