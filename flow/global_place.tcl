source flow/util.tcl
load_stage 4_pdn

global_placement -density $place_density -timing_driven -routability_driven -keep_resize_below_overflow 0

# Synthesis leaves one tie cell for each constant, with thousands of loads. Each gets split
# into ties of at most eight neighbouring loads, placed among them.
set ties_added 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni [list [lindex $tie_low 0] [lindex $tie_high 0]] || [$inst isDoNotTouch]} continue
  set output [$inst findITerm [lindex [expr {[$master getName] eq [lindex $tie_low 0] ? $tie_low : $tie_high}] 1]]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    set box [[$iterm getInst] getBBox]
    lappend loads [list [expr {([$box yMin] / [dbu 40.0])}] [$box xMin] [$box yMin] $iterm]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend loads [list [expr {([$box yMin] / [dbu 40.0])}] [$box xMin] [$box yMin] $bterm]
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
  set pin [[$output getMTerm] getName]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set chunk [lrange $loads $first [expr {$first + 7}]]
    if {$first == 0} {
      set tie $inst
      set chunk_net $net
    } else {
      set tie [odb::dbInst_create [block] $master [$inst getName]_$first]
      set chunk_net [odb::dbNet_create [block] [$net getName]_$first]
      [$tie findITerm $pin] connect $chunk_net
      incr ties_added
      foreach load $chunk {
        set term [lindex $load 3]
        $term disconnect
        $term connect $chunk_net
      }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap load $chunk {lindex $load 1}]] / [llength $chunk]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $chunk {lindex $load 2}]] / [llength $chunk]}]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
  }
}

connect_supplies

estimate_parasitics -placement
save_stage 5_global_place

write_report 5_global_place [concat \
  [list "ties_added $ties_added" [format "cell_area_um2 %.0f" [standard_cell_area]]] \
  [clock_slack_lines]]
