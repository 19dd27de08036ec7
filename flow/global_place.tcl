source flow/util.tcl
load_stage 4_pdn

# Each band's cells are held in their band, band A from the south edge to the middle of row M
# and band B from there to the north edge, so that only the nets between the bands cross row
# M. The placer honours a region only as a power domain's, takes a region as the box around
# it, and keeps the other cells out of it. It also takes every fixed cell's and keep-out's
# area off a region's, wherever it stands. Band A cannot bear that at all, band B can, so band
# B is the region and band A's cells are placed outside it. For band B the placer then raises
# the target density to 1.0 (warning GPL-0302); after routability-driven spreading its
# cells stood at 55 to 73% in 100 um squares (run 004). A second pass that held band A's
# cells and spread band B's diverged (GPL-0305). No region is left behind, so that the
# buffers of later stages, which join no group, may stand anywhere.
set memories [find_memories]
set middle_box [[dict get $memories TB0] getBBox]
set middle [expr {([$middle_box yMin] + [$middle_box yMax]) / 2}]
set core [[block] getCoreArea]
set row_m_bottom [$middle_box yMin]
set keepouts {}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft] [$blockage getMaxDensity]]
  odb::dbBlockage_destroy $blockage
}
set region [odb::dbRegion_create [block] band_b]
odb::dbBox_create $region [$core xMin] $row_m_bottom [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region band_b]
$group setType POWER_DOMAIN
set domain [odb::dbPowerDomain_create [block] band_b]
$domain setGroup $group

# The trellis loop gets a fence of its own between FM0 and FM1, nested in band B's region.
set loop_cells [trellis_loop_cells]
lassign [trellis_fence $loop_cells] fence_x0 fence_y0 fence_x1 fence_y1 loop_area
set in_loop {}
if {$trellis_fence} {
  set fence_region [odb::dbRegion_create [block] trellis_loop]
  odb::dbBox_create $fence_region $fence_x0 $fence_y0 $fence_x1 $fence_y1
  set fence_group [odb::dbGroup_create $fence_region trellis_loop]
  $fence_group setType POWER_DOMAIN
  set fence_domain [odb::dbPowerDomain_create [block] trellis_loop]
  $fence_domain setGroup $fence_group
  foreach inst $loop_cells {
    dict set in_loop $inst 1
    $fence_group addInst $inst
  }
}

set band_count {A 0 B 0}
set band_a_cells {}
dict for {name label} [band_labels] {
  dict incr band_count $label
  set inst [[block] findInst $name]
  if {[dict exists $in_loop $inst]} continue
  if {$label eq "B"} {
    $group addInst $inst
  } else {
    lappend band_a_cells $inst
  }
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

proc count_misplaced {band_a_cells} {
  set in_a {}
  foreach inst $band_a_cells {
    dict set in_a $inst 1
  }
  set misplaced {A 0 B 0}
  foreach inst [[block] getInsts] {
    if {![is_standard_cell $inst]} continue
    set label [expr {[dict exists $in_a $inst] ? "A" : "B"}]
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {($label eq "A") == [in_band_b $x $y]} {
      dict incr misplaced $label
    }
  }
  return $misplaced
}

foreach inst [$group getInsts] {
  $group removeInst $inst
}
odb::dbPowerDomain_destroy $domain
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
if {$trellis_fence} {
  foreach inst [$fence_group getInsts] {
    $fence_group removeInst $inst
  }
  odb::dbPowerDomain_destroy $fence_domain
  odb::dbGroup_destroy $fence_group
  odb::dbRegion_destroy $fence_region
}
foreach keepout $keepouts {
  lassign $keepout x0 y0 x1 y1 soft density
  set blockage [odb::dbBlockage_create [block] $x0 $y0 $x1 $y1]
  if {$soft} {
    $blockage setSoft
  }
  $blockage setMaxDensity $density
}

set misplaced [count_misplaced $band_a_cells]
set loop_figures [loop_placement_lines $loop_cells [list $fence_x0 $fence_y0 $fence_x1 $fence_y1] $loop_area]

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
  [list "band_a_cells [dict get $band_count A]" "band_b_cells [dict get $band_count B]" \
    "outside_their_band_a [dict get $misplaced A]" "outside_their_band_b [dict get $misplaced B]" \
    "pass_through_flops_moved $pass_moved" "ties_added $ties_added" [format "cell_area_um2 %.0f" [standard_cell_area]]] \
  $loop_figures \
  [clock_slack_lines]]
