# Copy of a placed database with one fault, as a bad input for the floorplan check: IB1 given
# the other upright turn on its own footprint, so that its pins face away from IB0 (ALTERATION
# turn), or the north port llr_valid moved to the east edge (ALTERATION port).
read_db $::env(DB)
set block [ord::get_db_block]

switch $::env(ALTERATION) {
  turn {
    set inst ""
    foreach candidate [$block getInsts] {
      if {[[$candidate getMaster] isBlock] && [string match -nocase *ib1* [$candidate getName]]} {
        set inst $candidate
      }
    }
    if {$inst eq ""} {
      error "no memory named like ib1"
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set turn [expr {[$inst getOrient] eq "R90" ? "R270" : "R90"}]
    puts "turning [$inst getName] from [$inst getOrient] to $turn"
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient $turn
    set box [$inst getBBox]
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation [expr {$origin_x + $x0 - [$box xMin]}] [expr {$origin_y + $y0 - [$box yMin]}]
    $inst setPlacementStatus $status
  }
  port {
    set bterm [$block findBTerm llr_valid]
    set pin [lindex [$bterm getBPins] 0]
    set shape [lindex [$pin getBoxes] 0]
    set layer [$shape getTechLayer]
    set die [$block getDieArea]
    set width [expr {[$shape yMax] - [$shape yMin]}]
    set depth [expr {[$shape xMax] - [$shape xMin]}]
    set y [expr {([$die yMin] + [$die yMax]) / 2}]
    puts "moving llr_valid to the east edge at [expr {double($y) / [$block getDbUnitsPerMicron]}] um"
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] [expr {$y - $depth / 2}] [$die xMax] [expr {$y + $depth / 2}]
    $pin setPlacementStatus PLACED
  }
  default {
    error "unknown alteration $::env(ALTERATION)"
  }
}
write_db $::env(BAD_OUT)
