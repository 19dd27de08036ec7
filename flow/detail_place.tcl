source flow/util.tcl
load_stage 7_spares

detailed_placement
optimize_mirroring
check_placement -verbose

# Spare groups are fixed where the first legalization puts them, so that no later one moves
# them away from the sites they serve (reach grew from 63 to 88 um in run 006 with them free).
set spares_fixed 0
foreach inst [[block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spares_fixed
  }
}

estimate_parasitics -placement
save_stage 8_detail_place

write_report 8_detail_place [concat \
  [list "instances [llength [[block] getInsts]]" "spare_cells_fixed $spares_fixed" [format "cell_area_um2 %.0f" [standard_cell_area]]] \
  [clock_slack_lines]]
