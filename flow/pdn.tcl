source flow/util.tcl
load_stage 3_scan

# supplies of cells and memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
connect_supplies
set_voltage_domain -name Core -power VDD -ground VSS

# Metal1 rails under TopMetal1 and TopMetal2 straps over the whole core. The TopMetal2 straps
# run east-west to the die's edges, where the chip's grid joins them.
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 50.4 -offset 12.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The memories' supply pins run upright on Metal4 in the edge rows, so Metal5 straps cross
# them and join the TopMetal1 straps above. They are kept sparse because signals cross the
# memories on Metal5. In a turned memory the pins run east to west under the TopMetal1 straps,
# which reach them through stacked vias.
set flat {}
set turned {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    lappend turned [$inst getName]
  } else {
    lappend flat [$inst getName]
  }
}
define_pdn_grid -macro -name memories -instances $flat -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 1.8 -pitch 29.6 -offset 7.4
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
if {[llength $turned]} {
  define_pdn_grid -macro -name turned_memories -instances $turned -halo {0 0 0 0} -grid_over_boundary
  add_pdn_connect -grid turned_memories -layers {Metal4 TopMetal1}
}

pdngen

# With no pin layer given, pdngen makes supply pins only where straps reach the die edge:
# the ends of the TopMetal2 straps on the west and east edges. The static drop is then judged
# from the points where the chip feeds the block.
set feed_points 0
foreach name {VDD VSS} {
  foreach bterm [[[block] findNet $name] getBTerms] {
    foreach pin [$bterm getBPins] {
      incr feed_points [llength [$pin getBoxes]]
    }
  }
}
if {!$feed_points} {
  error "the grid has no supply pins at the die edges"
}

# every memory's supply pins reached by vias from above, and every supply shape joined
set via_lines {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach name {VDD VSS} {
    set count 0
    foreach swire [[[block] findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} continue
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal4"} continue
        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          incr count
        }
      }
    }
    if {!$count} {
      error "[$inst getName] ([$inst getOrient]): no via reaches its $name pins on Metal4"
    }
    lappend via_lines "memory_supply_vias [$inst getName] [$inst getOrient] $name $count"
  }
}
foreach name {VDD VSS} {
  if {![check_power_grid -net $name]} {
    error "$name: the grid has unconnected shapes or instances"
  }
}

save_stage 4_pdn

set unconnected 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
write_report 4_pdn [concat [list "supply_pins_unconnected $unconnected" "feed_points $feed_points"] $via_lines]
