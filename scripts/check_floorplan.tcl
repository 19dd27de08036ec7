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

# area of the union of rectangles inside a window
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

# the flow's own settings against the specification
judge [expr {$utilization == 0.52}] "flow setting: starting utilization $utilization (specified 0.52)"
judge [expr {$band_density_limit <= 0.58}] "flow setting: region density limit $band_density_limit (at most 0.58)"
judge [expr {$loop_density <= $band_density_limit}] "flow setting: loop region sized for density $loop_density (at most the region limit)"
judge [expr {$aspect == 2.2}] "flow setting: aspect ratio $aspect (specified 2.2)"
judge [expr {$keepout_pin_side >= 20.0}] "flow setting: pin-side keep-out $keepout_pin_side um (at least 20)"
judge [expr {$north_gap_min >= 70.0}] "flow setting: north port gap $north_gap_min um (at least 70)"
judge [expr {$arrangement in {loop_middle loop_west}}] "flow setting: arrangement $arrangement (loop_middle or loop_west)"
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

# The side that a memory's signal pins face, each pin taken by the nearest edge of the
# footprint. Pins of one memory on two sides give "mixed".
proc pin_side {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    set distances [list south [expr {$py0 - $y0}] north [expr {$y1 - $py1}] west [expr {$px0 - $x0}] east [expr {$x1 - $px1}]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict set found [expr {[dict get $distances $nearest] < 1.0 ? $nearest : "inside"}] 1
  }
  return [expr {[dict size $found] == 1 ? [dict keys $found] : "mixed"}]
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
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 0.001 && $bx0 < $ax1 - 0.001 && $ay0 < $by1 - 0.001 && $by0 < $ay1 - 0.001}]
}
set cells {}
foreach inst [[block] getInsts] {
  if {[is_standard_cell $inst]} {
    lappend cells [list $inst {*}[box_um [$inst getBBox]]]
  }
}
proc cells_in {rect} {
  set found 0
  foreach cell $::cells {
    if {[overlaps $rect [lrange $cell 1 4]]} {
      incr found
    }
  }
  return $found
}

# memories: the edge rows face the logic between them, the input buffers stand upright at one
# end in two facing pairs
set memories [find_memories]
set places {
  TB0 south FM0 south RB0 south TB1 north FM1 north RB1 north
  IB0 column IB1 column IB2 column IB3 column
}
set facing {south north north south IB0 east IB1 west IB2 east IB3 west}
set boxes {}
dict for {role inst} $memories {
  dict set boxes $role [box_um [$inst getBBox]]
}
set row_s_top [tcl::mathfunc::max {*}[lmap role {TB0 FM0 RB0} {lindex [dict get $boxes $role] 3}]]
set row_n_bottom [tcl::mathfunc::min {*}[lmap role {TB1 FM1 RB1} {lindex [dict get $boxes $role] 1}]]
set column_bottom [tcl::mathfunc::min {*}[lmap role {IB0 IB1 IB2 IB3} {lindex [dict get $boxes $role] 1}]]
set middle [expr {($row_s_top + $row_n_bottom) / 2.0}]
set row_keepouts {}
dict for {role inst} $memories {
  set place [dict get $places $role]
  set box [dict get $boxes $role]
  lassign $box x0 y0 x1 y1
  set side [pin_side $inst]
  set want [dict get $facing [expr {$place eq "column" ? $role : $place}]]
  switch $place {
    south {
      set where [expr {abs($y0 - $cy0) < 0.01 ? "in the south row, flush with the core's south edge" : [format "%.2f um above the core's south edge" [expr {$y0 - $cy0}]]}]
      set ok [expr {abs($y0 - $cy0) < 0.01}]
    }
    north {
      set where [expr {abs($y1 - $cy1) < 0.01 ? "in the north row, flush with the core's north edge" : [format "%.2f um below the core's north edge" [expr {$cy1 - $y1}]]}]
      set ok [expr {abs($y1 - $cy1) < 0.01}]
    }
    column {
      set upright [expr {$y1 - $y0 > $x1 - $x0}]
      set offset [expr {($y0 + $y1) / 2.0 - $middle}]
      set ok [expr {$upright && abs($offset) <= 3.78}]
      set where [format "%s, centre %.2f um from the middle between the rows" [expr {$upright ? "upright" : "lying"}] $offset]
    }
  }
  judge $ok "$role ([$inst getName]) $where"
  judge [expr {$side eq $want}] "$role ([$inst getName]) [$inst getOrient], pins face $side (want $want)"

  # the keep-out on the pin side, within the core
  switch $side {
    north {set strip [list $x0 $y1 $x1 [expr {min($y1 + 20.0, $cy1)}]]}
    south {set strip [list $x0 [expr {max($y0 - 20.0, $cy0)}] $x1 $y0]}
    east {set strip [list $x1 $y0 [expr {min($x1 + 20.0, $cx1)}] $y1]}
    west {set strip [list [expr {max($x0 - 20.0, $cx0)}] $y0 $x0 $y1]}
    default {set strip {}}
  }
  if {![llength $strip]} {
    judge 0 "$role keep-out of 20 um on its pin side: no single pin side"
    continue
  }
  set intruders [cells_in $strip]
  judge [expr {[covered $strip] && !$intruders}] "$role keep-out of 20 um on its $side side: [expr {[covered $strip] ? "blocked" : "not blocked"}], $intruders cells inside"
  if {$place ne "column"} {
    foreach block $blocked {
      if {[overlaps $block $box]} {
        lappend row_keepouts $block
      }
    }
  }
}

# the upright memories at the arrangement's end of the core, in core and clear of the rows
set columns [lsort -real -index 1 [lmap role {IB0 IB1 IB2 IB3} {list $role [lindex [dict get $boxes $role] 0]}]]
set order [lmap item $columns {lindex $item 0}]
set channels {}
foreach {west east} {IB0 IB1 IB2 IB3} {
  lappend channels [format "%.2f" [expr {[lindex [dict get $boxes $east] 0] - [lindex [dict get $boxes $west] 2]}]]
}
judge [expr {$order eq {IB0 IB1 IB2 IB3} && [tcl::mathfunc::min {*}$channels] >= 40.0}] \
  "upright memories west to east $order, pin-side channels $channels um (IB0 to IB3, at least 40)"
if {$arrangement eq "loop_west"} {
  set end east
  set gap [expr {$cx1 - [tcl::mathfunc::max {*}[lmap role {IB0 IB1 IB2 IB3} {lindex [dict get $boxes $role] 2}]]}]
} else {
  set end west
  set gap [expr {[tcl::mathfunc::min {*}[lmap role {IB0 IB1 IB2 IB3} {lindex [dict get $boxes $role] 0}]] - $cx0}]
}
judge [expr {abs($gap) < 0.01}] [format "upright memories at the %s end, %.2f um from the core's %s edge (%s)" $end $gap $end $arrangement]
foreach role {IB0 IB1 IB2 IB3} {
  lassign [dict get $boxes $role] x0 y0 x1 y1
  set inside [expr {$x0 >= $cx0 - 0.01 && $y0 >= $cy0 - 0.01 && $x1 <= $cx1 + 0.01 && $y1 <= $cy1 + 0.01}]
  set crossed [llength [lmap block $row_keepouts {if {[overlaps $block [dict get $boxes $role]]} {list 1} continue}]]
  judge [expr {$inside && !$crossed}] [format "%s footprint %.2f %.2f %.2f %.2f %s, on %d keep-outs of the rows" $role $x0 $y0 $x1 $y1 \
    [expr {$inside ? "inside the core" : "outside the core"}] $crossed]
}

# order of each row west to east
set row_order [dict get {loop_middle {TB FM RB} loop_west {FM TB RB}} $arrangement]
foreach {row digit} {south 0 north 1} {
  set found [lmap item [lsort -real -index 1 [lmap kind {TB FM RB} {list $kind [lindex [dict get $boxes $kind$digit] 0]}]] {lindex $item 0}]
  judge [expr {$found eq $row_order}] "$row row west to east [join [lmap kind $found {string cat $kind $digit}] { }] (want [join [lmap kind $row_order {string cat $kind $digit}] { }])"
}

# The loop region, which the floorplan writes into the database: between FM0 and FM1, clear of
# every memory and keep-out, at most 1.3:1.
set obstacles $blocked
dict for {role box} $boxes {
  lappend obstacles $box
}
if {[catch {loop_region_box} region]} {
  judge 0 "loop region: $region"
  set loop {}
} else {
  set loop [lmap value $region {microns $value}]
  lassign $loop lx0 ly0 lx1 ly1
  lassign [dict get $boxes FM0] fx0 - fx1 fm0_top
  lassign [dict get $boxes FM1] gx0 fm1_bottom gx1 -
  set between [expr {$ly0 >= $fm0_top && $ly1 <= $fm1_bottom && $lx0 <= ($fx0 + $fx1) / 2.0 && $lx1 >= ($fx0 + $fx1) / 2.0 && $lx0 <= ($gx0 + $gx1) / 2.0 && $lx1 >= ($gx0 + $gx1) / 2.0}]
  set taken [union_area $obstacles $loop]
  set ratio [expr {max($lx1 - $lx0, $ly1 - $ly0) / min($lx1 - $lx0, $ly1 - $ly0)}]
  judge [expr {$between && $taken < 0.01 && $ratio <= 1.3}] [format "loop region %.2f %.2f %.2f %.2f (%.2f x %.2f, %.2f:1, at most 1.3), %s FM0 and FM1, %.0f um2 of memories and keep-outs inside" \
    $lx0 $ly0 $lx1 $ly1 [expr {$lx1 - $lx0}] [expr {$ly1 - $ly0}] $ratio [expr {$between ? "between" : "not between"}] $taken]
}
# The gaps of a row: the stretches of x between its memories, and between them and the die's
# edges where no memory meets the core's edge.
proc row_gaps {roles} {
  set gaps {}
  set edge $::dx0
  foreach box [lsort -real -index 0 [lmap role $roles {dict get $::boxes $role}]] {
    if {[lindex $box 0] - $::cx0 > 0.01 && [lindex $box 0] - $edge > 0.01} {
      lappend gaps [list $edge [lindex $box 0]]
    }
    set edge [expr {max($edge, [lindex $box 2])}]
  }
  if {$::cx1 - $edge > 0.01} {
    lappend gaps [list $edge $::dx1]
  }
  return $gaps
}
proc gap_of {gaps x0 x1} {
  foreach gap $gaps {
    if {$x0 >= [lindex $gap 0] - 0.01 && $x1 <= [lindex $gap 1] + 0.01} {
      return $gap
    }
  }
  return none
}

# ports by side
set sides {
  north {llr_* axi_*}
  samples {smp_*}
  south {clk_core clk_ctrl rst_core_n rst_ctrl_n scan_en test_mode scan_in* scan_out*}
  west {pt_in_*}
  east {pt_out_* clk_radio rst_radio_n}
}
set edges {north north samples south south south west west east east}
set gaps [dict create north [row_gaps {TB1 FM1 RB1}] samples [row_gaps {TB0 FM0 RB0}] south [row_gaps {TB0 FM0 RB0}]]
set wrong {}
set counted 0
set used_gaps {north {} samples {} south {}}
set off_band {}
set pin_layers {}
dict for {side patterns} $sides {
  foreach pattern $patterns {
    foreach bterm [[block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern [plain_name $name]]} continue
      incr counted
      lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
      set at [expr {$y1 >= $dy1 - 0.01 ? "north" : $y0 <= $dy0 + 0.01 ? "south" : $x0 <= $dx0 + 0.01 ? "west" : $x1 >= $dx1 - 0.01 ? "east" : "inside"}]
      if {$at ne [dict get $edges $side]} {
        lappend wrong "$name on $at"
      } elseif {$side in {north samples south}} {
        dict set used_gaps $side [gap_of [dict get $gaps $side] $x0 $x1] 1
      } elseif {$y0 < $row_s_top || $y1 > $column_bottom} {
        lappend off_band $name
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

# North ports leave through one gap of the north row. Sample ports leave through one gap of
# the south row, under the upright memories, and the clock, reset and scan ports through one
# gap of the south row.
set column_x0 [tcl::mathfunc::min {*}[lmap role {IB0 IB1 IB2 IB3} {lindex [dict get $boxes $role] 0}]]
set column_x1 [tcl::mathfunc::max {*}[lmap role {IB0 IB1 IB2 IB3} {lindex [dict get $boxes $role] 2}]]
foreach side {north samples south} {
  set row [dict get $edges $side]
  set found [dict keys [dict get $used_gaps $side]]
  set text [join [lmap gap $found {expr {$gap eq "none" ? "over a memory" : [format "%.2f to %.2f" {*}$gap]}}] ", "]
  if {[llength $found] != 1 || $found eq "none"} {
    judge 0 "$side ports in one gap of the $row row: [llength $found] places ($text)"
    continue
  }
  lassign [lindex $found 0] x0 x1
  switch $side {
    north {
      judge [expr {$x1 - $x0 >= 70.0}] [format "north ports in the north row's gap %s, %.2f um wide (at least 70)" $text [expr {$x1 - $x0}]]
    }
    samples {
      judge [expr {$x0 < $column_x1 && $x1 > $column_x0}] [format "sample ports in the south row's gap %s, %s the upright memories at %.2f to %.2f" \
        $text [expr {$x0 < $column_x1 && $x1 > $column_x0 ? "under" : "away from"}] $column_x0 $column_x1]
    }
    south {
      judge 1 [format "clock, reset and scan ports in the south row's gap %s" $text]
    }
  }
}
judge [expr {![llength $off_band]}] [format "pass-through ports, clk_radio and rst_radio_n between the south row (top %.2f) and the upright memories (bottom %.2f)%s" \
  $row_s_top $column_bottom [expr {[llength $off_band] ? ", outside: [lrange $off_band 0 9]" : ""}]]
judge [expr {![llength [lsearch -all -inline -regexp [dict keys $pin_layers] {^(TopMetal|Metal[1])}]]}] "signal pins on [lsort [dict keys $pin_layers]] (Metal2 to Metal5)"
set supply_layers_found {}
foreach net {VDD VSS} {
  if {[[block] findNet $net] eq "NULL"} {
    dict set supply_layers_found "no $net net" 1
    continue
  }
  foreach bterm [[[block] findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        dict set supply_layers_found [[$shape getTechLayer] getName] 1
      }
    }
  }
}
judge [expr {[dict keys $supply_layers_found] eq "TopMetal2"}] "supply pins on [dict keys $supply_layers_found] (TopMetal2)"

# The correlator region, which the floorplan writes into the database too: beside the upright
# memories, clear of every memory and keep-out, apart from the loop region.
if {!$correlator_fence} {
  set correlator {}
} elseif {[catch {correlator_region_box} region]} {
  judge 0 "correlator region: $region"
  set correlator {}
} else {
  set correlator [lmap value $region {microns $value}]
  lassign $correlator kx0 ky0 kx1 ky1
  set taken [union_area $obstacles $correlator]
  set apart [expr {![llength $loop] || $kx1 <= $lx0 || $kx0 >= $lx1 || $ky1 <= $ly0 || $ky0 >= $ly1}]
  judge [expr {$taken < 0.01 && $apart && $kx0 >= $column_x1}] [format "correlator region %.2f %.2f %.2f %.2f (%.2f x %.2f), %.0f um2 of memories and keep-outs inside, %s the loop region, %s of the upright memories (east edge %.2f)" \
    $kx0 $ky0 $kx1 $ky1 [expr {$kx1 - $kx0}] [expr {$ky1 - $ky0}] $taken [expr {$apart ? "apart from" : "overlapping"}] [expr {$kx0 >= $column_x1 ? "east" : "not east"}] $column_x1]
}

# Utilization over the core less the memories and their keep-outs, and the density of the loop
# region, the correlator region and the rest of the core. A cell counts where its centre stands.
set used {all 0.0 loop 0.0 correlator 0.0 rest 0.0}
foreach cell $cells {
  lassign $cell inst x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set region rest
  if {[llength $loop] && $x >= $lx0 && $x < $lx1 && $y >= $ly0 && $y < $ly1} {
    set region loop
  } elseif {[llength $correlator] && $x >= $kx0 && $x < $kx1 && $y >= $ky0 && $y < $ky1} {
    set region correlator
  }
  dict set used all [expr {[dict get $used all] + $area}]
  dict set used $region [expr {[dict get $used $region] + $area}]
}
set free [dict create all [expr {($cx1 - $cx0) * ($cy1 - $cy0) - [union_area $obstacles $core]}]]
dict set free loop [expr {[llength $loop] ? ($lx1 - $lx0) * ($ly1 - $ly0) - [union_area $obstacles $loop] : 0.0}]
dict set free correlator [expr {[llength $correlator] ? ($kx1 - $kx0) * ($ky1 - $ky0) - [union_area $obstacles $correlator] : 0.0}]
dict set free rest [expr {[dict get $free all] - [dict get $free loop] - [dict get $free correlator]}]
foreach name [expr {$correlator_fence ? {all loop correlator rest} : {all loop rest}}] {
  set density [expr {[dict get $free $name] > 0.0 ? [dict get $used $name] / [dict get $free $name] : 1e9}]
  dict set densities $name $density
  puts [format "figure %s: cells %.0f um2, free %.0f um2, density %.3f" $name [dict get $used $name] [dict get $free $name] $density]
}
judge [expr {abs([dict get $densities all] - 0.52) <= 0.01}] [format "starting utilization %.3f (0.52 within 0.01)" [dict get $densities all]]
judge [expr {[llength $loop] && [dict get $densities loop] <= 0.58}] [format "loop region density %.3f (at most 0.58)" [dict get $densities loop]]
if {$correlator_fence} {
  judge [expr {[llength $correlator] && [dict get $densities correlator] <= 0.58}] [format "correlator region density %.3f (at most 0.58)" [dict get $densities correlator]]
}
judge [expr {[dict get $densities rest] <= 0.58}] [format "density of the core outside the loop and correlator regions %.3f (at most 0.58)" [dict get $densities rest]]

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
