foreach {name value} {OUT build/effingham_eq THREADS 8} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source flow/util.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/8_detail_place.odb"}]
read_kit
read_db $database
puts "checking $database"

set checks 0
set misses {}
proc judge {ok text} {
  incr ::checks
  if {$ok} {
    puts "ok    $text"
  } else {
    puts "MISS  $text"
    lappend ::misses $text
  }
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# the flow's own settings against the specification
judge [expr {$utilization == 0.52}] "flow setting: starting utilization $utilization (specified 0.52)"
judge [expr {$band_density_limit <= 0.58}] "flow setting: band density limit $band_density_limit (at most 0.58)"
judge [expr {$aspect == 2.2}] "flow setting: aspect ratio $aspect (specified 2.2)"
judge [expr {$keepout_pin_side >= 20.0}] "flow setting: pin-side keep-out $keepout_pin_side um (at least 20)"
judge [expr {$north_gap_min >= 70.0}] "flow setting: north port gap $north_gap_min um (at least 70)"
judge [expr {$max_signal_layer eq "Metal5" && [lindex [split $signal_layers -] end] eq "Metal5" && [lindex [split $clock_layers -] end] eq "Metal5"}] \
  "flow setting: signals on $signal_layers, clocks on $clock_layers (top Metal5)"
judge [expr {[dict size $chain_clocks] == 10}] "flow setting: [dict size $chain_clocks] chains (specified 10)"

# outline
set die [box_um [[block] getDieArea]]
set core [box_um [[block] getCoreArea]]
lassign $die dx0 dy0 dx1 dy1
lassign $core cx0 cy0 cx1 cy1
set die_aspect [expr {($dx1 - $dx0) / ($dy1 - $dy0)}]
judge [expr {abs($die_aspect - 2.2) < 0.01}] [format "die %.2f x %.2f um, aspect %.3f (2.2, long side east-west)" [expr {$dx1 - $dx0}] [expr {$dy1 - $dy0}] $die_aspect]

# memories, their rows and the sides their pins face
set memories [find_memories]
set rows {TB1 N FM1 N RB1 N TB0 M FM0 M RB0 M IB0 S IB1 S IB2 S IB3 S}
set facing {N south M north S north}
proc pin_side {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set low 0
  set high 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    if {$py0 - $y0 < 1.0} {
      incr low
    } elseif {$y1 - $py1 < 1.0} {
      incr high
    }
  }
  if {$low && !$high} {
    return south
  }
  if {$high && !$low} {
    return north
  }
  return mixed
}
set blocked {}
foreach blockage [[block] getBlockages] {
  if {![$blockage isSoft]} {
    lappend blocked [box_um [$blockage getBBox]]
  }
}
proc covered {rect} {
  lassign $rect x0 y0 x1 y1
  foreach block $::blocked {
    lassign $block bx0 by0 bx1 by1
    if {$bx0 <= $x0 + 0.01 && $by0 <= $y0 + 0.01 && $bx1 >= $x1 - 0.01 && $by1 >= $y1 - 0.01} {
      return 1
    }
  }
  return 0
}
set cells {}
foreach inst [[block] getInsts] {
  if {[is_standard_cell $inst]} {
    lappend cells [list $inst {*}[box_um [$inst getBBox]]]
  }
}
proc cells_in {rect} {
  lassign $rect x0 y0 x1 y1
  set found 0
  foreach cell $::cells {
    lassign $cell inst cx0 cy0 cx1 cy1
    if {$cx0 < $x1 - 0.001 && $x0 < $cx1 - 0.001 && $cy0 < $y1 - 0.001 && $y0 < $cy1 - 0.001} {
      incr found
    }
  }
  return $found
}
set row_boxes {N {} M {} S {}}
dict for {role inst} $memories {
  set row [dict get $rows $role]
  set box [box_um [$inst getBBox]]
  dict lappend row_boxes $row $box
  set side [pin_side $inst]
  judge [expr {$side eq [dict get $facing $row]}] "$role ([$inst getName]) in row $row, [$inst getOrient], pins face $side (want [dict get $facing $row])"
  lassign $box x0 y0 x1 y1
  if {$side eq "south"} {
    set strip [list $x0 [expr {max($y0 - 20.0, $cy0)}] $x1 $y0]
  } else {
    set strip [list $x0 $y1 $x1 [expr {min($y1 + 20.0, $cy1)}]]
  }
  set intruders [cells_in $strip]
  judge [expr {[covered $strip] && !$intruders}] "$role keep-out of 20 um on its pin side: [expr {[covered $strip] ? "blocked" : "not blocked"}], $intruders cells inside"
}
foreach {row edge} {N top S bottom} {
  foreach box [dict get $row_boxes $row] {
    set flush [expr {$edge eq "top" ? abs([lindex $box 3] - $cy1) < 0.01 : abs([lindex $box 1] - $cy0) < 0.01}]
    judge $flush [format "row %s macro at x %.2f flush with the core's %s edge" $row [lindex $box 0] $edge]
  }
}
foreach row {N M S} {
  set boxes [lsort -real -index 0 [dict get $row_boxes $row]]
  judge [expr {abs([lindex $boxes 0 0] - $cx0) < 0.01 && abs([lindex $boxes end 2] - $cx1) < 0.01}] "row $row meets the west and east core edges flush"
}

# gaps of row N, through which the north ports leave
set north_boxes [lsort -real -index 0 [dict get $row_boxes N]]
set gaps {}
set edge $cx0
foreach box $north_boxes {
  if {[lindex $box 0] - $edge > 0.01} {
    lappend gaps [list $edge [lindex $box 0]]
  }
  set edge [lindex $box 2]
}
if {$cx1 - $edge > 0.01} {
  lappend gaps [list $edge $cx1]
}
set gap_total [tcl::mathop::+ 0.0 {*}[lmap gap $gaps {expr {[lindex $gap 1] - [lindex $gap 0]}}]]

# ports by side
set sides {
  north {llr_* axi_*}
  south {smp_* clk_core clk_ctrl rst_core_n rst_ctrl_n scan_en test_mode scan_in* scan_out*}
  west {pt_in_*}
  east {pt_out_* clk_radio rst_radio_n}
}
# band A's top at the edges, where the pass-through pins are: row M less the lowered FM0
set m_low [lindex [box_um [[dict get $memories TB0] getBBox]] 1]
set s_high 0.0
foreach box [dict get $row_boxes S] {
  set s_high [expr {max($s_high, [lindex $box 3])}]
}
set wrong {}
set counted 0
set outside_gaps {}
set band_a_pins 1
set pin_layers {}
dict for {side patterns} $sides {
  foreach pattern $patterns {
    foreach bterm [[block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern [string map {\\ {}} $name]]} continue
      incr counted
      lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
      set at [expr {$y1 >= $dy1 - 0.01 ? "north" : $y0 <= $dy0 + 0.01 ? "south" : $x0 <= $dx0 + 0.01 ? "west" : $x1 >= $dx1 - 0.01 ? "east" : "inside"}]
      if {$at ne $side} {
        lappend wrong "$name on $at"
      }
      if {$side eq "north" && $at eq "north" && 1 ni [lmap gap $gaps {expr {$x0 >= [lindex $gap 0] && $x1 <= [lindex $gap 1]}}]} {
        lappend outside_gaps $name
      }
      if {$side in {west east} && ($y0 < $s_high || $y1 > $m_low)} {
        set band_a_pins 0
      }
      foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
          dict set pin_layers [[$shape getTechLayer] getName] 1
        }
      }
    }
  }
}
set signal_ports 0
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
judge [expr {![llength $wrong] && $counted == $signal_ports}] "ports on the plan's sides: $counted of $signal_ports placed by side[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 9]" : ""}]"
judge [expr {![llength $outside_gaps] && $gap_total >= 70.0}] [format "north ports in gaps of row N, %.1f um of gaps (at least 70)%s" $gap_total [expr {[llength $outside_gaps] ? ", over a macro: [lrange $outside_gaps 0 9]" : ""}]]
judge $band_a_pins "pass-through ports and the radio clock within band A"
judge [expr {![llength [lsearch -all -inline -regexp [dict keys $pin_layers] {^(TopMetal|Metal[1])}]]}] "signal pins on [lsort [dict keys $pin_layers]] (Metal2 to Metal5)"
set supply_layers_found {}
foreach net {VDD VSS} {
  foreach bterm [[[block] findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        dict set supply_layers_found [[$shape getTechLayer] getName] 1
      }
    }
  }
}
judge [expr {[dict keys $supply_layers_found] eq "TopMetal2"}] "supply pins on [dict keys $supply_layers_found] (TopMetal2)"

# utilization over the core less the macros and their keep-outs, and each band's density
proc union_area {rects window} {
  lassign $window wx0 wy0 wx1 wy1
  set clipped {}
  set xs [list $wx0 $wx1]
  set ys [list $wy0 $wy1]
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set x0 [expr {max($x0, $wx0)}]
    set y0 [expr {max($y0, $wy0)}]
    set x1 [expr {min($x1, $wx1)}]
    set y1 [expr {min($y1, $wy1)}]
    if {$x0 >= $x1 || $y0 >= $y1} continue
    lappend clipped [list $x0 $y0 $x1 $y1]
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach rect $clipped {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}
set obstacles $blocked
dict for {role inst} $memories {
  lappend obstacles [box_um [$inst getBBox]]
}
# band B lies above the middle of row M, and over the lowered FM0 above FM0's middle
lassign [box_um [[dict get $memories TB0] getBBox]] tx0 ty0 tx1 ty1
set middle [expr {($ty0 + $ty1) / 2.0}]
lassign [box_um [[dict get $memories FM0] getBBox]] fx0 fy0 fx1 fy1
set fm_middle [expr {($fy0 + $fy1) / 2.0}]
set windows [list all [list $core] \
  A [list [list $cx0 $cy0 $cx1 $fm_middle] [list $cx0 $fm_middle $fx0 $middle] [list $fx1 $fm_middle $cx1 $middle]] \
  B [list [list $cx0 $middle $cx1 $cy1] [list $fx0 $fm_middle $fx1 $middle]]]
set used {all 0.0 A 0.0 B 0.0}
foreach cell $cells {
  lassign $cell inst x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set band [expr {[in_band_b [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] ? "B" : "A"}]
  dict set used all [expr {[dict get $used all] + $area}]
  dict set used $band [expr {[dict get $used $band] + $area}]
}
foreach {name rects} $windows {
  set free 0.0
  foreach window $rects {
    lassign $window x0 y0 x1 y1
    if {$x0 >= $x1 || $y0 >= $y1} continue
    set free [expr {$free + ($x1 - $x0) * ($y1 - $y0) - [union_area $obstacles $window]}]
  }
  dict set density $name [expr {[dict get $used $name] / $free}]
  puts [format "figure %s: cells %.0f um2, free %.0f um2, density %.3f" $name [dict get $used $name] $free [dict get $density $name]]
}
judge [expr {abs([dict get $density all] - 0.52) <= 0.01}] [format "starting utilization %.3f (0.52 within 0.01)" [dict get $density all]]
foreach band {A B} {
  judge [expr {[dict get $density $band] <= 0.58}] [format "band %s density %.3f (at most 0.58)" $band [dict get $density $band]]
}

# scan chains: ten, one clock each, every scan flop in exactly one, none ending on a
# synchronizer's first stage
set first_stages {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] findMTerm D] eq "NULL"} continue
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} continue
  foreach bterm [$net getBTerms] {
    if {[string match rst_* [$bterm getName]]} {
      lappend first_stages $inst
    }
  }
}
set stitched {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    dict set stitched [$inst getName] 0
  }
}
set chain_misses {}
for {set chain 0} {$chain < 10} {incr chain} {
  set net [[[block] findBTerm scan_in\[$chain\]] getNet]
  set clocks {}
  set length 0
  set last ""
  while {$net ne "NULL"} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    if {[dict get $stitched [$next getName]]} {
      lappend chain_misses "chain $chain passes [$next getName] twice"
      break
    }
    dict set stitched [$next getName] 1
    dict set clocks [clock_root [[$next findITerm CLK] getNet]] 1
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  set out_net [[[block] findBTerm scan_out\[$chain\]] getNet]
  set ends [expr {$last ne "" && $out_net ne "NULL" && $out_net eq [[$last findITerm Q] getNet]}]
  set want [dict get $chain_clocks $chain]
  judge [expr {$ends && [dict keys $clocks] eq $want && $last ni $first_stages}] \
    "chain $chain: $length flops on [dict keys $clocks] (want $want), [expr {$ends ? "ends at scan_out\[$chain\]" : "does not reach scan_out\[$chain\]"}][expr {$last in $first_stages ? ", ends on a synchronizer's first stage" : ""}]"
}
set loose [llength [lsearch -all [dict values $stitched] 0]]
judge [expr {!$loose && ![llength $chain_misses]}] "every one of [dict size $stitched] scan flops in a chain: $loose outside[expr {[llength $chain_misses] ? ", [join $chain_misses {, }]" : ""}]"
set plain 0
foreach inst [[block] getInsts] {
  if {[dict exists $::scan_flops [[$inst getMaster] getName]]} {
    incr plain
  }
}
judge [expr {!$plain}] "flops without scan: $plain"

# spare groups within reach of every row site
set groups {}
foreach inst [[block] getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    dict lappend groups $group [box_um [$inst getBBox]]
  }
}
set group_size [expr {[llength $spare_group] / 2}]
set complete {}
dict for {group boxes} $groups {
  if {[llength $boxes] < $group_size} continue
  set centers [lmap box $boxes {list [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}] [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]}]
  set gx [expr {[tcl::mathop::+ {*}[lmap c $centers {lindex $c 0}]] / [llength $centers]}]
  set gy [expr {[tcl::mathop::+ {*}[lmap c $centers {lindex $c 1}]] / [llength $centers]}]
  set radius [tcl::mathfunc::max {*}[lmap c $centers {expr {hypot([lindex $c 0] - $gx, [lindex $c 1] - $gy)}}]]
  lappend complete [list $gx $gy $radius $centers]
}

# distance from each free site, every 10 um along the rows, to the farthest cell of its best group
set worst 0.0
set worst_site none
if {[llength $complete]} {
  foreach row [[block] getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2.0}]
    for {set x $x0} {1} {set x [expr {min($x + 10.0, $x1)}]} {
      if {![covered [list $x $y $x $y]]} {
        set best 1e30
        foreach group $complete {
          lassign $group gx gy radius centers
          if {hypot($gx - $x, $gy - $y) - $radius >= $best} continue
          set far 0.0
          foreach c $centers {
            set far [expr {max($far, hypot([lindex $c 0] - $x, [lindex $c 1] - $y))}]
          }
          set best [expr {min($best, $far)}]
        }
        if {$best > $worst} {
          set worst $best
          set worst_site [format "%.1f %.1f" $x $y]
        }
      }
      if {$x >= $x1} break
    }
  }
}
judge [expr {[llength $complete] && $worst <= 80.0}] [format "spare groups: %d complete, every free row site within %.1f um of all cells of one (at most 80, worst at %s)" [llength $complete] $worst $worst_site]

puts "$checks checks, [llength $misses] missed"
if {[llength $misses]} {
  foreach miss $misses {
    puts "FAIL $miss"
  }
  exit 1
}
