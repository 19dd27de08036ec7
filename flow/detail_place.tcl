source flow/util.tcl
load_stage 7_spares

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage 8_detail_place

write_report 8_detail_place [concat \
  [list "instances [llength [[block] getInsts]]" [format "cell_area_um2 %.0f" [standard_cell_area]]] \
  [clock_slack_lines]]
