source flow/util.tcl
load_stage 4_pdn

# The trellis loop is placed inside its region. With loop_groups set, each destination state's
# metric registers with the compares and select that feed them take a box of their own inside
# it: states 0 to 3 the upper half in quarters of the width and states 4 to 7 the lower half,
# with the shared cells (branch registers and gates that feed several states) in a strip across
# the middle. The placer
# honours a region as a power domain's and keeps other cells out of it. It also takes every
# fixed cell's and keep-out's area off a region's, wherever it stands, so the keep-outs are
# lifted while it runs. No region is left behind, so that the buffers of later stages, which
# join no group, may stand anywhere.
set keepouts {}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft] [$blockage getMaxDensity]]
  odb::dbBlockage_destroy $blockage
}

set loop_cells [trellis_loop_cells]
set groups [expr {$loop_groups ? [loop_state_groups $loop_cells] : [dict create all $loop_cells]}]
set group_area {}
dict for {name cells} $groups {
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  dict set group_area $name $area
}
set loop_area [tcl::mathop::+ {*}[dict values $group_area]]
lassign [loop_region_box] loop_x0 loop_y0 loop_x1 loop_y1
set core [[block] getCoreArea]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
proc on_row {y} {
  set bottom [[[block] getCoreArea] yMin]
  return [expr {$bottom + round(double($y - $bottom) / $::row_height) * $::row_height}]
}
proc on_site {x} {
  set left [[[block] getCoreArea] xMin]
  return [expr {$left + round(double($x - $left) / $::site_width) * $::site_width}]
}
set strip [expr {$loop_groups ? ($loop_y1 - $loop_y0) * [dict get $group_area shared] / $loop_area : 0.0}]
set middle [expr {($loop_y0 + $loop_y1) / 2.0}]
set strip_y0 [on_row [expr {$middle - $strip / 2.0}]]
set strip_y1 [on_row [expr {$middle + $strip / 2.0}]]
set loop_y0 [on_row $loop_y0]
set loop_y1 [on_row $loop_y1]
set boxes [dict create shared [list $loop_x0 $strip_y0 $loop_x1 $strip_y1]]
for {set state 0} {$state < 8} {incr state} {
  set column [expr {$state % 4}]
  set x0 [on_site [expr {$loop_x0 + ($loop_x1 - $loop_x0) * $column / 4.0}]]
  set x1 [on_site [expr {$loop_x0 + ($loop_x1 - $loop_x0) * ($column + 1) / 4.0}]]
  if {$state < 4} {
    dict set boxes $state [list $x0 $strip_y1 $x1 $loop_y1]
  } else {
    dict set boxes $state [list $x0 $loop_y0 $x1 $strip_y0]
  }
}
if {!$loop_groups} {
  set boxes [dict create all [list $loop_x0 $loop_y0 $loop_x1 $loop_y1]]
} elseif {[dict size $groups] != 9} {
  error "the loop's cells fall into [dict size $groups] groups, not eight states and the shared cells"
}

set fences {}
dict for {name cells} $groups {
  set region [odb::dbRegion_create [block] loop_$name]
  odb::dbBox_create $region {*}[dict get $boxes $name]
  set group [odb::dbGroup_create $region loop_$name]
  $group setType POWER_DOMAIN
  set domain [odb::dbPowerDomain_create [block] loop_$name]
  $domain setGroup $group
  foreach inst $cells {
    $group addInst $inst
  }
  lappend fences [list $region $group $domain]
}

# The correlator's cells take the region that the floorplan gave them beside the upright
# memories, in the same way and for the same time as the loop's.
set correlator [correlator_cells]
set in_loop {}
foreach inst $loop_cells {
  dict set in_loop $inst 1
}
if {$correlator_fence} {
  set region [odb::dbRegion_create [block] correlator]
  odb::dbBox_create $region {*}[lmap value [correlator_region_box] {expr {$value}}]
  set group [odb::dbGroup_create $region correlator]
  $group setType POWER_DOMAIN
  set domain [odb::dbPowerDomain_create [block] correlator]
  $domain setGroup $group
  set correlator_fenced 0
  foreach inst $correlator {
    if {[dict exists $in_loop $inst]} continue
    $group addInst $inst
    incr correlator_fenced
  }
  lappend fences [list $region $group $domain]
} else {
  set correlator_fenced 0
}

# The pass-through's first stage stands at the west pins and its second at the east pins, as
# the plan asks; the placer would leave the first stage anywhere along the bus, since its
# input and output nets weigh the same. The stages are put in legal rows at the core's edges
# before global placement and held there during it, so that the placer leaves room around
# them: put there afterwards, they crowded the edges and legalizing took the radio tree's
# buffers across row M (49 radio clock nets crossed it in runs 005 and 006).
set rows_by_y {}
foreach row [[block] getRows] {
  dict set rows_by_y [[$row getBBox] yMin] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $rows_by_y]]
set pass_flops {}
foreach inst [[block] getInsts] {
  set name [plain_name [$inst getName]]
  if {[string match passthru.first_* $name]} {
    set pin_net [[$inst findITerm D] getNet]
    set side west
  } elseif {[string match passthru.out_* $name]} {
    set pin_net [[$inst findITerm Q] getNet]
    set side east
  } else {
    continue
  }
  set bterms [$pin_net getBTerms]
  if {[llength $bterms] != 1} {
    error "$name: its [expr {$side eq "west" ? "input" : "output"}] net reaches [llength $bterms] ports, not one"
  }
  set pin_box [[lindex $bterms 0] getBBox]
  lappend pass_flops [list [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $side $inst]
}
set next_x {}
foreach item [lsort -integer -index 0 $pass_flops] {
  lassign $item pin_y side inst
  set height [[$inst getMaster] getHeight]
  set width [[$inst getMaster] getWidth]
  set row_y [lindex $row_ys 0]
  foreach candidate $row_ys {
    if {abs($candidate + $height / 2 - $pin_y) < abs($row_y + $height / 2 - $pin_y)} {
      set row_y $candidate
    }
  }
  set key "$side $row_y"
  if {$side eq "west"} {
    set x [expr {[dict exists $next_x $key] ? [dict get $next_x $key] : [$core xMin]}]
    dict set next_x $key [expr {$x + $width}]
  } else {
    set x [expr {([dict exists $next_x $key] ? [dict get $next_x $key] : [$core xMax]) - $width}]
    dict set next_x $key $x
  }
  $inst setOrient [dict get $rows_by_y $row_y]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
}
set pass_moved [llength $pass_flops]

global_placement -density $place_density -timing_driven -routability_driven -keep_resize_below_overflow 0
foreach item $pass_flops {
  [lindex $item 2] setPlacementStatus PLACED
}

foreach fence $fences {
  lassign $fence region group domain
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbPowerDomain_destroy $domain
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
foreach keepout $keepouts {
  lassign $keepout x0 y0 x1 y1 soft density
  set blockage [odb::dbBlockage_create [block] $x0 $y0 $x1 $y1]
  if {$soft} {
    $blockage setSoft
  }
  $blockage setMaxDensity $density
}

# loop cells outside their box and other cells inside the loop region
set outside 0
dict for {name cells} $groups {
  lassign [dict get $boxes $name] x0 y0 x1 y1
  foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      incr outside
    }
  }
}
set in_loop {}
foreach inst $loop_cells {
  dict set in_loop $inst 1
}
set intruders 0
foreach inst [[block] getInsts] {
  if {![is_standard_cell $inst] || [dict exists $in_loop $inst]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x > $loop_x0 && $x < $loop_x1 && $y > $loop_y0 && $y < $loop_y1} {
    incr intruders
  }
}
set correlator_outside 0
if {$correlator_fence} {
  lassign [correlator_region_box] cx0 cy0 cx1 cy1
  foreach inst $correlator {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $cx0 || $x > $cx1 || $y < $cy0 || $y > $cy1} {
      incr correlator_outside
    }
  }
}
set loop_figures [loop_placement_lines $loop_cells [list $loop_x0 $loop_y0 $loop_x1 $loop_y1] $loop_area]
set group_lines {}
dict for {name cells} $groups {
  lassign [dict get $boxes $name] x0 y0 x1 y1
  lappend group_lines [format "loop_group %s cells %d area_um2 %.0f box_um %.1f x %.1f density %.3f" $name [llength $cells] [dict get $group_area $name] \
    [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]] [expr {[dict get $group_area $name] / ([microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]])}]]
}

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
    set box [$iterm getBBox]
    lappend loads [list [expr {([$box yMin] / [dbu 40.0])}] [$box xMin] [$box yMin] $iterm]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend loads [list [expr {([$box yMin] / [dbu 40.0])}] [$box xMin] [$box yMin] $bterm]
  }
  if {[llength $loads] <= 8} continue
  # Chunks are formed inside each 40 um band of rows, so that no tie net spans a memory row
  # (48 tie nets crossed row M in run 004 when chunks ran on from one band of rows to the next).
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
  set chunks {}
  set chunk {}
  foreach load $loads {
    if {[llength $chunk] == 8 || ([llength $chunk] && [lindex $chunk end 0] != [lindex $load 0])} {
      lappend chunks $chunk
      set chunk {}
    }
    lappend chunk $load
  }
  lappend chunks $chunk
  set pin [[$output getMTerm] getName]
  set first 0
  foreach chunk $chunks {
    incr first
    if {$first == 1} {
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
    # A tie for memory pins would stand on the memory, and legalizing took it to the far side
    # of row M (48 tie nets crossed it in run 005), so it goes to the nearer edge of the
    # keep-out, which is the pin side. Loads are placed by their pins, not their cells.
    foreach blockage [[block] getBlockages] {
      set box [$blockage getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - [$master getHeight] : [$box yMax]}]
      }
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
  }
}

connect_supplies

estimate_parasitics -placement
save_stage 5_global_place

write_report 5_global_place [concat \
  [list "loop_cells_outside_their_box $outside" "other_cells_in_loop_region $intruders" \
    "correlator_cells_fenced $correlator_fenced" "correlator_cells_outside_region $correlator_outside" \
    "pass_through_flops_moved $pass_moved" "ties_added $ties_added" [format "cell_area_um2 %.0f" [standard_cell_area]]] \
  $loop_figures $group_lines \
  [clock_slack_lines]]
