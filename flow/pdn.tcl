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

# The memories' supply pins run upright on Metal4, so Metal5 straps cross them and join
# the TopMetal1 straps above. They are kept sparse because signals cross the memories on Metal5.
define_pdn_grid -macro -name memories -cells $sram_masters -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 1.8 -pitch 29.6 -offset 7.4
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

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

save_stage 4_pdn

set unconnected 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
write_report 4_pdn [list "supply_pins_unconnected $unconnected" "feed_points $feed_points"]
