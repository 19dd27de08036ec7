source flow/util.tcl
load_stage 6_stitch

set db [ord::get_db]
set core [[block] getCoreArea]

# free stretches of each row, outside the keep-outs
set blocked {}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set stretches {}
set rows {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set y0 [microns [$box yMin]]
  set y1 [microns [$box yMax]]
  lappend rows [list $x0 $x1 $y0 $row]
  set free [list [list $x0 $x1]]
  foreach rect $blocked {
    lassign $rect bx0 by0 bx1 by1
    if {$by1 <= $y0 || $by0 >= $y1} continue
    set kept {}
    foreach piece $free {
      lassign $piece px0 px1
      if {$bx1 <= $px0 || $bx0 >= $px1} {
        lappend kept $piece
        continue
      }
      if {$bx0 > $px0} {
        lappend kept [list $px0 $bx0]
      }
      if {$bx1 < $px1} {
        lappend kept [list $bx1 $px1]
      }
    }
    set free $kept
  }
  foreach piece $free {
    lappend stretches [list {*}$piece $y0 $y1]
  }
}

# stretches of equal extent in adjacent rows form the free rectangles
set areas {}
foreach stretch [lsort -real -index 2 $stretches] {
  lassign $stretch x0 x1 y0 y1
  set key [format "%.3f %.3f" $x0 $x1]
  if {[dict exists $areas $key] && abs([lindex [dict get $areas $key] end 3] - $y0) < 0.01} {
    set list [dict get $areas $key]
    lset list end 3 $y1
    dict set areas $key $list
  } else {
    dict lappend areas $key [list $x0 $y0 $x1 $y1]
  }
}
set rectangles [concat {*}[dict values $areas]]

# sites sampled every 10 um, against which the reach of the groups is measured
set samples {}
foreach stretch $stretches {
  lassign $stretch x0 x1 y0 y1
  set y [expr {($y0 + $y1) / 2.0}]
  for {set x $x0} {$x < $x1} {set x [expr {$x + 10.0}]} {
    lappend samples [list $x $y]
  }
  lappend samples [list $x1 $y]
}

# A group stands on three rows and spans about 20 um, and a line of it may stand up to its own
# width off the group's point to stay in its row's free stretch, so its point lies within 60
# um of every sampled site. That keeps each site within the specified 80 um of every cell of
# the group after legalization.
set reach [expr {$spare_reach - 20.0}]

proc in_reach {rect} {
  lassign $rect x0 y0 x1 y1
  foreach sample $::samples {
    lassign $sample sx sy
    if {$sx < $x0 || $sx > $x1 || $sy < $y0 || $sy > $y1} continue
    set covered 0
    foreach point $::points {
      lassign $point px py
      if {hypot($sx - $px, $sy - $py) <= $::reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

# The largest rectangles get staggered lines of groups, as few as cover each of them.
# Smaller ones that those groups already reach get none.
set points {}
set by_area [lmap rect $rectangles {list [expr {([lindex $rect 2] - [lindex $rect 0]) * ([lindex $rect 3] - [lindex $rect 1])}] $rect}]
foreach item [lsort -real -decreasing -index 0 $by_area] {
  set rect [lindex $item 1]
  if {[in_reach $rect]} continue
  lassign $rect x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set best {}
  for {set lines 1} {$lines <= 20} {incr lines} {
    set spacing [expr {$height / $lines}]
    if {$spacing / 2.0 >= $reach} continue
    set step [expr {2.0 * sqrt($reach ** 2 - ($spacing / 2.0) ** 2)}]
    set count [expr {$lines * int(ceil($width / $step))}]
    if {![llength $best] || $count < [lindex $best 0]} {
      set best [list $count $lines $spacing $step]
    }
  }
  lassign $best count lines spacing step
  set per_line [expr {int(ceil($width / $step))}]
  set step [expr {$width / $per_line}]
  for {set line 0} {$line < $lines} {incr line} {
    set y [expr {$y0 + ($line + 0.5) * $spacing}]
    set offset [expr {$line % 2 && $per_line > 1 ? 0.75 : 0.5}]
    for {set k 0} {$k < $per_line} {incr k} {
      set x [expr {min($x0 + ($k + $offset) * $step, $x1 - 10.0)}]
      lappend points [list $x $y]
    }
  }
}

# distance from every site to its nearest group; groups are added at the worst site until
# every site is in reach and the spares make up their share of the instances
set nearest {}
foreach sample $samples {
  lappend nearest 1e30
}
proc add_point {point} {
  lassign $point px py
  set updated {}
  foreach sample $::samples d $::nearest {
    lassign $sample sx sy
    lappend updated [expr {min($d, hypot($sx - $px, $sy - $py))}]
  }
  set ::nearest $updated
}
foreach point $points {
  add_point $point
}
set cells 0
foreach inst [[block] getInsts] {
  if {[is_standard_cell $inst]} {
    incr cells
  }
}
set group_size [expr {[llength $spare_group] / 2}]
set wanted [expr {int(ceil($spare_fraction * $cells * $spare_instance_growth / ((1.0 - $spare_fraction) * $group_size)))}]
while {1} {
  set worst [tcl::mathfunc::max {*}$nearest]
  if {$worst <= $reach && [llength $points] >= $wanted} break
  set point [lindex $samples [lsearch -real -exact $nearest $worst]]
  lappend points $point
  add_point $point
}

# One more group at each unit that revision B changes (the CTRL register bank, the LLR
# saturation and the state-metric registers), so that the group an ECO takes there leaves
# the lattice complete: B took the lattice group next to CTRL in a trial on run 006, and the
# worst site then lay 96.6 um from a complete unused group.
foreach pattern {registers.* trellis.llr_unit.* {trellis.metric\[*}} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isSequential] || ![string match $pattern [plain_name [$inst getName]]]} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    incr count
  }
  if {!$count} {
    error "no registers match $pattern for the extra spare group"
  }
  lappend points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Two more at the core's loads of halve_bit (the LLR unit's per-burst HALVE register), which
# revision B drives through two spare inverters of a group near them. In run 049 the six groups
# nearest those loads could each be taken only by leaving a nearby site more than 77 um from
# another unused group. Of two groups one row band apart, B takes one and the other keeps the
# reach.
set halve_loads {}
foreach inst [[block] getInsts] {
  if {[string first registers.halve_tie. [plain_name [$inst getName]]] != 0} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [string match trellis.* [plain_name [[$load getInst] getName]]]} {
        lappend halve_loads [$load getInst]
      }
    }
  }
}
if {![llength $halve_loads]} {
  error "halve_bit (registers.halve_tie) has no load in the trellis for the extra spare groups"
}
set sum_x 0.0
set sum_y 0.0
foreach inst $halve_loads {
  set box [$inst getBBox]
  set sum_x [expr {$sum_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  set sum_y [expr {$sum_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
}
set halve_x [expr {$sum_x / [llength $halve_loads]}]
set halve_y [expr {$sum_y / [llength $halve_loads]}]
lappend points [list $halve_x [expr {$halve_y - 7.56}]] [list $halve_x [expr {$halve_y + 7.56}]]
puts [format "extra spare groups at the %d HALVE loads in the trellis, %.1f %.1f um" [llength $halve_loads] $halve_x $halve_y]

set ties_low [spare_ties_low]

# flops that spares can join, by clock domain
set scan_flops_by_clock {}
set roots {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set root [clock_root $clock_net]
  dict lappend scan_flops_by_clock $root $inst
  if {![dict exists $roots $root]} {
    dict set roots $root [[[block] findBTerm $root] getNet]
  }
}
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc nearest_flop {x y} {
  set best ""
  set distance 1e30
  dict for {root flops} $::scan_flops_by_clock {
    foreach inst $flops {
      lassign [inst_center $inst] fx fy
      set d [expr {($fx - $x) ** 2 + ($fy - $y) ** 2}]
      if {$d < $distance} {
        set distance $d
        set best [list $root $inst]
      }
    }
  }
  return $best
}

# The free stretch of the row at y that holds x, if any. A group's line is kept inside it:
# centred on a site in the channel between two upright memories, a group spilled over the
# keep-outs and legalizing split it across the memory. A line whose row is blocked at x stays
# where it is and is legalized with the rest.
proc stretch_at {x y} {
  foreach stretch $::stretches {
    lassign $stretch x0 x1 y0
    if {abs($y0 - $y) <= 0.01 && $x >= $x0 && $x <= $x1} {
      return [list $x0 $x1]
    }
  }
  return {}
}

proc row_at {x y} {
  set best ""
  set distance 1e30
  foreach item $::rows {
    lassign $item x0 x1 y0 row
    if {$x < $x0 || $x > $x1} continue
    set d [expr {abs($y0 + 1.89 - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $item
    }
  }
  if {$best eq ""} {
    error "no row at $x $y"
  }
  return $best
}

set row_orient {}
foreach row [[block] getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set site_width [microns [[[lindex [[block] getRows] 0] getSite] getWidth]]

set scan_enable [[[block] findBTerm scan_en] getNet]
set group 0
set gates {}
set spare_cells 0
foreach point $points {
  lassign $point px py
  set prefix spare_$group
  lassign [row_at $px $py] row_x0 row_x1 row_y0

  # the flop on the middle row, ties and gates shared out over the rows above and below
  set kinds {}
  for {set k 0} {$k < $ties_low} {incr k} {
    lappend kinds tie_low$k [lindex $tie_low 0]
  }
  lappend kinds tie_high [lindex $tie_high 0]
  set counts {}
  foreach {kind master} $spare_group {
    dict incr counts $kind
    lappend kinds $kind[expr {[dict get $counts $kind] - 1}] $master
  }
  set core_top [microns [$core yMax]]
  set core_bottom [microns [$core yMin]]
  set middle [expr {min(max($row_y0, $core_bottom + 3.78), $core_top - 7.56)}]
  set lines [list [expr {$middle - 3.78}] $middle [expr {$middle + 3.78}]]
  set line_cells {{} {} {}}
  set line_width {0.0 0.0 0.0}
  foreach {name master} $kinds {
    set width [microns [[$db findMaster $master] getWidth]]
    if {[string match flop* $name]} {
      set slot 1
    } else {
      set slot [expr {[lindex $line_width 0] <= [lindex $line_width 2] ? 0 : 2}]
    }
    lset line_cells $slot [concat [lindex $line_cells $slot] [list $name $master]]
    lset line_width $slot [expr {[lindex $line_width $slot] + $width}]
  }
  set members {}
  foreach slot {0 1 2} {
    set x [expr {$px - [lindex $line_width $slot] / 2.0}]
    set stretch [stretch_at $px [lindex $lines $slot]]
    if {[llength $stretch]} {
      lassign $stretch free_x0 free_x1
      set x [expr {max($free_x0, min($x, $free_x1 - [lindex $line_width $slot]))}]
    }
    set x [expr {$row_x0 + ceil(($x - $row_x0) / $site_width - 1e-6) * $site_width}]
    set y [dbu [lindex $lines $slot]]
    foreach {name master} [lindex $line_cells $slot] {
      set inst [odb::dbInst_create [block] [$db findMaster $master] ${prefix}_$name]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation [dbu $x] $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
      dict set members $name $inst
    }
  }

  # every free input tied, at most eight to a tie cell
  set low_nets {}
  for {set k 0} {$k < $ties_low} {incr k} {
    set net [odb::dbNet_create [block] ${prefix}_low$k]
    [[dict get $members tie_low$k] findITerm L_LO] connect $net
    lappend low_nets $net
  }
  set high_net [odb::dbNet_create [block] ${prefix}_high]
  [[dict get $members tie_high] findITerm L_HI] connect $high_net
  set loads 0
  dict for {name inst} $members {
    if {[string match tie* $name]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      if {[string match flop* $name] && [$mterm getName] ne "D"} continue
      $iterm connect [lindex $low_nets [expr {$loads / 8}]]
      incr loads
    }
  }

  # The spare flop takes the ungated root of the nearest flop's clock, with its reset
  # held off, and joins the chain just ahead of that flop.
  set flop [dict get $members flop0]
  lassign [nearest_flop $px $py] root neighbour
  [$flop findITerm CLK] connect [dict get $roots $root]
  [$flop findITerm RESET_B] connect $high_net
  [$flop findITerm SCE] connect $scan_enable
  set neighbour_in [$neighbour findITerm SCD]
  set chain_net [$neighbour_in getNet]
  $neighbour_in disconnect
  [$flop findITerm SCD] connect $chain_net
  set flop_out [odb::dbNet_create [block] ${prefix}_q]
  [$flop findITerm Q] connect $flop_out
  $neighbour_in connect $flop_out

  dict for {name inst} $members {
    if {![string match flop* $name]} {
      lappend gates $inst
    }
    if {![string match tie* $name]} {
      incr spare_cells
    }
  }
  lappend placed_roots $root
  incr group
}

connect_supplies

# the gates keep their inputs tied until an ECO rewires them; the flops stay free for the tree
foreach inst $gates {
  $inst setDoNotTouch 1
}
foreach net [[block] getNets] {
  if {[regexp {^spare_\d+_(low\d+|high)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

save_stage 7_spares

set by_clock {}
foreach root $placed_roots {
  dict incr by_clock $root
}
set lines [list \
  "spare_groups $group" \
  "spare_cells $spare_cells" \
  [format "spare_share %.4f of %d instances" [expr {double($spare_cells) / ($cells + $spare_cells)}] [expr {$cells + $spare_cells}]] \
  [format "worst_site_to_group_centre_um %.1f" [tcl::mathfunc::max {*}$nearest]] \
  "sampled_sites [llength $samples]"]
dict for {root count} $by_clock {
  lappend lines "spare_flops_$root $count"
}
write_report 7_spares $lines
