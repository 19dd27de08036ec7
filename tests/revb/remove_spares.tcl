# Copy of a database without the spare groups within 150 um of the core's centre, as a bad
# input for the spare coverage check.
read_db $::env(DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set cx [expr {([$core xMin] + [$core xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set cy [expr {([$core yMin] + [$core yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]

set centers {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
  lassign [$inst getLocation] x y
  dict lappend centers $group [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}
set removed {}
dict for {group points} $centers {
  set gx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set gy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  if {hypot($gx - $cx, $gy - $cy) <= 150.0} {
    lappend removed $group
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_(\d+)_} [$net getName] -> group] && $group in $removed} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group] && $group in $removed} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
puts "removed spare groups [join $removed {, }] around [format {%.1f %.1f} $cx $cy]"
write_db $::env(BAD_OUT)
