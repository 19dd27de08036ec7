source flow/util.tcl
load_stage 7_spares

# Spare cells that stand inside a row, clear of the keep-outs and of each other, are fixed
# before the first legalization, which then moves the other cells round them. Legalized with
# the rest, groups spread up to 49 um where the placement was dense (the first attempts of run
# 048), and sites there lay up to 92.6 um from all cells of a complete group.
set row_spans {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set keepouts [lmap blockage [[block] getBlockages] {$blockage getBBox}]
set taken {}
set spares_held 0
foreach inst [[block] getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set y [$box yMin]
  set clear 0
  if {[dict exists $row_spans $y]} {
    foreach span [dict get $row_spans $y] {
      if {[lindex $span 0] <= [$box xMin] && [$box xMax] <= [lindex $span 1]} {
        set clear 1
      }
    }
  }
  foreach keepout $keepouts {
    if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax] && [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} {
      set clear 0
    }
  }
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {[$box xMin] < [lindex $span 1] && [lindex $span 0] < [$box xMax]} {
        set clear 0
      }
    }
  }
  if {$clear} {
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list [$box xMin] [$box xMax]]
    incr spares_held
  }
}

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
  [list "instances [llength [[block] getInsts]]" "spare_cells_held_in_place $spares_held" "spare_cells_fixed $spares_fixed" [format "cell_area_um2 %.0f" [standard_cell_area]]] \
  [clock_slack_lines]]
