source flow/util.tcl
load_stage 8_detail_place

set dont_use_cells {}
foreach pattern $dont_use {
  lappend dont_use_cells {*}[get_lib_cells */$pattern -quiet]
}
set_dont_use $dont_use_cells

# Legalizing was bounded to 80 um up or down in run 006, to keep cells from crossing a
# memory row. Inside the trellis fence that bound left cells without a site (DPL-0036), and a
# reach of 1,000 um took cells so far from their paths that setup fell from -0.50 to -13.2 ns
# (run 008), so legalizing keeps the tool's default reach.
# Slew, capacitance and fanout against the constraints' limits, with a fifth kept in reserve
# for the wires that routing adds, then setup. The clock nets stay ideal until the tree is
# built, so setup keeps a margin for the tree's skew inside the trellis (about 0.15 ns) and the
# 5% derate on the unshared part of its insertion (about 0.15 ns).
set setup_margin 0.3

# A buffer at every port that switches, so that the chip's wires meet a buffer's input or
# output and not the logic (the electrical check; run 020 left 203 ports without one). Inputs
# under case analysis are released for it, since the resizer skips them; clock ports keep
# their trees' roots. The resizer sizes these buffers below with the rest.
set before [llength [[block] getInsts]]
with_test_inputs_free {buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2}
set port_buffers [expr {[llength [[block] getInsts]] - $before}]
puts "port buffers: $port_buffers"
if {$port_buffers == 0} {
  error "no port buffer inserted"
}

estimate_parasitics -placement
with_test_inputs_free {repair_design -slew_margin 20 -cap_margin 20}
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
set chained [remove_chains_on_failing_paths]
estimate_parasitics -placement
with_test_inputs_free {repair_design -slew_margin 20 -cap_margin 20}
detailed_placement

# legalization moves cells off the repaired paths, so a second round repairs what it undid
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
incr chained [remove_chains_on_failing_paths]
estimate_parasitics -placement
with_test_inputs_free {repair_design -slew_margin 20 -cap_margin 20}
detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
save_stage 9_repair

report_checks -path_group clk_core -group_path_count 10 -endpoint_path_count 1 -format end > $out/9_repair.paths
report_checks -path_group clk_core -group_path_count 3 -fields {fanout capacitance slew} -digits 3 >> $out/9_repair.paths
write_report 9_repair [concat \
  [list "instances [llength [[block] getInsts]]" [format "cell_area_um2 %.0f" [standard_cell_area]] "chain_buffers_removed $chained" "port_buffers $port_buffers"] \
  [clock_slack_lines] [loop_lines]]
