# Antenna diodes at the memories' edges.
#
# The memories' abstracts give each pin its gate area and the metal of Metal2 inside the
# macro, but not the rest of the macro's own wire, so the router's antenna check
# (check_antennas) can pass a net that the layout breaks once the macro's inside is counted:
# run 050's final GDS held ib1's A_ADDR[7] at a cumulative ratio of 253 on Metal4 against the
# technology LEF's 200. A diode or a driver protects a gate only from the metal layer that
# joins it, and the memories' own wire takes up to about 41% of the limit, so repair by margin
# alone does not reach these nets. Each memory input therefore gets an sg13g2_antennanp beside
# its pin, and each gate that a memory output drives gets one beside it, before global routing;
# the ECO stages call the same procedure after their edits, so that a gate or a memory pin that
# an ECO puts on such a net gets its diode as well.
#
# A memory input's diode goes on a free row site in the keepout on the memory's pin side
# (flow/floorplan.tcl), which holds no other cell, at the site nearest the pin, and is placed
# FIRM. The keepout's placement blockage is taken off a band of diode_band_um along the
# memory's edge for them (the rows begin 4 um from the edge, where the floorplan cuts them);
# the rest of the keepout stays blocked. A gate's diode is created on the gate and left PLACED for the caller's legalization of
# its new cells, with every other cell where it is. Each diode carries the pin that it serves
# (property diode_for), and a target counts as served where a diode on the same net carries its
# pin or stands within diode_reach_um of it, so that a later stage adds only what is missing.

set diode_master_name sg13g2_antennanp
set diode_reach_um 12.0
set diode_band_um 12.0

proc diode_is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq $::diode_master_name}]
}

proc diode_box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc diode_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the macro's edge nearest to the pin
proc diode_pin_side {iterm} {
  set macro [[$iterm getInst] getBBox]
  lassign [diode_box_center [$iterm getBBox]] x y
  set distances [list [list west [expr {$x - [$macro xMin]}]] [list east [expr {[$macro xMax] - $x}]] \
    [list south [expr {$y - [$macro yMin]}]] [list north [expr {[$macro yMax] - $y}]]]
  return [lindex [lsort -real -index 1 $distances] 0 0]
}

# Every pin that wants a diode: {kind net iterm}, kind memory_input or driven_gate.
proc diode_targets {} {
  set targets {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      set io [[$iterm getMTerm] getIoType]
      if {$io eq "INPUT"} {
        lappend targets [list memory_input $net $iterm]
      } elseif {$io eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          set gate [$sink getInst]
          if {[[$gate getMaster] isBlock] || [diode_is_diode $gate]} continue
          if {[[$sink getMTerm] getIoType] ne "INPUT"} continue
          lappend targets [list driven_gate $net $sink]
        }
      } else {
        error "[diode_pin_name $iterm]: a memory pin of direction $io on signal net [$net getName]"
      }
    }
  }
  return $targets
}

proc diode_target_point {kind iterm} {
  if {$kind eq "memory_input"} {
    return [diode_box_center [$iterm getBBox]]
  }
  return [diode_box_center [[$iterm getInst] getBBox]]
}

proc diode_served {net iterm x y} {
  set pin [diode_pin_name $iterm]
  set reach [expr {$::diode_reach_um * [[block] getDbUnitsPerMicron]}]
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {![diode_is_diode $inst]} continue
    set property [odb::dbStringProperty_find $inst diode_for]
    if {$property ne "NULL" && [$property getValue] eq $pin} {
      return 1
    }
    lassign [diode_box_center [$inst getBBox]] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# the band along one side of a memory, in database units
proc diode_band {macro side} {
  set box [$macro getBBox]
  set depth [expr {round($::diode_band_um * [[block] getDbUnitsPerMicron])}]
  switch $side {
    west  { return [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]] }
    east  { return [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]] }
    south { return [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]] }
    north { return [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]] }
  }
  error "no side $side"
}

# A rectangle less another, as up to four rectangles.
proc diode_rect_minus {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  if {$bx1 <= $ax0 || $bx0 >= $ax1 || $by1 <= $ay0 || $by0 >= $ay1} {
    return [list $a]
  }
  set pieces {}
  if {$by0 > $ay0} { lappend pieces [list $ax0 $ay0 $ax1 $by0] }
  if {$by1 < $ay1} { lappend pieces [list $ax0 $by1 $ax1 $ay1] }
  set my0 [expr {max($ay0, $by0)}]
  set my1 [expr {min($ay1, $by1)}]
  if {$bx0 > $ax0} { lappend pieces [list $ax0 $my0 $bx0 $my1] }
  if {$bx1 < $ax1} { lappend pieces [list $bx1 $my0 $ax1 $my1] }
  return $pieces
}

# Takes the placement blockages off the band; returns the count of blockages so split.
proc diode_open_band {macro side} {
  set band [diode_band $macro $side]
  set split 0
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set pieces [diode_rect_minus $rect $band]
    if {$pieces eq [list $rect]} continue
    if {[$blockage isSoft]} {
      error "a soft blockage at $rect over the diode band of [$macro getName]"
    }
    odb::dbBlockage_destroy $blockage
    foreach piece $pieces {
      odb::dbBlockage_create [block] {*}$piece
    }
    incr split
  }
  return $split
}

# The free diode slots in the keepout on one side of a memory: {x y orient} of row sites, each
# wide enough for a diode, that no cell overlaps.
proc diode_keepout_slots {macro side} {
  lassign [diode_band $macro $side] zx0 zy0 zx1 zy1
  set master [[ord::get_db] findMaster $::diode_master_name]
  set width [$master getWidth]
  set height [$master getHeight]
  # cells already in the zone, by row
  set taken {}
  foreach inst [[block] getInsts] {
    set ibox [$inst getBBox]
    if {[$ibox xMax] <= $zx0 || [$ibox xMin] >= $zx1 || [$ibox yMax] <= $zy0 || [$ibox yMin] >= $zy1} continue
    if {[[$inst getMaster] isBlock]} continue
    lappend taken [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]]
  }
  set slots {}
  foreach row [[block] getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMin] < $zy0 || [$rbox yMax] > $zy1 || [$rbox xMax] <= $zx0 || [$rbox xMin] >= $zx1} continue
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] ox oy
    set first [expr {max($zx0, [$rbox xMin])}]
    set x [expr {$ox + (($first - $ox + $site - 1) / $site) * $site}]
    set last [expr {min($zx1, [$rbox xMax]) - $width}]
    for {} {$x <= $last} {incr x $width} {
      set free 1
      foreach t $taken {
        lassign $t tx0 ty0 tx1 ty1
        if {$tx1 > $x && $tx0 < $x + $width && $ty1 > $oy && $ty0 < $oy + $height} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend slots [list $x $oy [$row getOrient]]
      }
    }
  }
  return $slots
}

proc diode_create {prefix net iterm} {
  set master [[ord::get_db] findMaster $::diode_master_name]
  if {$master eq "NULL"} {
    error "no master $::diode_master_name"
  }
  set count 0
  while {[[block] findInst ${prefix}_diode_$count] ne "NULL"} {
    incr count
  }
  set name ${prefix}_diode_$count
  set diode [odb::dbInst_create [block] $master $name]
  if {$diode eq "NULL"} {
    error "could not create $name"
  }
  [$diode findITerm A] connect $net
  odb::dbStringProperty_create $diode diode_for [diode_pin_name $iterm]
  return $diode
}

# Creates the missing diodes. Returns the new diodes as a dict of name to {kind net iterm x y},
# with x and y the target point, and the count of targets already served.
proc place_block_diodes {prefix} {
  set master [[ord::get_db] findMaster $::diode_master_name]
  set width [$master getWidth]
  set height [$master getHeight]
  set added {}
  set served 0
  set wanted {}
  foreach target [diode_targets] {
    lassign $target kind net iterm
    lassign [diode_target_point $kind $iterm] x y
    if {[diode_served $net $iterm $x $y]} {
      incr served
      continue
    }
    if {$kind eq "memory_input"} {
      dict lappend wanted "[[$iterm getInst] getName] [diode_pin_side $iterm]" [list $net $iterm $x $y]
      continue
    }
    set diode [diode_create $prefix $net $iterm]
    $diode setLocation [expr {int($x - $width / 2)}] [expr {int($y - $height / 2)}]
    $diode setPlacementStatus PLACED
    dict set added [$diode getName] [list $kind $net $iterm $x $y]
  }
  # memory inputs: the free keepout site nearest each pin, in the order of the pins along the edge
  dict for {key pins} $wanted {
    lassign $key macro_name side
    set macro [[block] findInst $macro_name]
    diode_open_band $macro $side
    set slots [diode_keepout_slots $macro $side]
    set along [expr {$side in {west east} ? 3 : 2}]
    foreach pin [lsort -integer -index $along $pins] {
      lassign $pin net iterm x y
      set best -1
      set best_distance 0
      set index 0
      foreach slot $slots {
        lassign $slot sx sy
        set distance [expr {abs($sx + $width / 2 - $x) + abs($sy + $height / 2 - $y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      if {$best < 0} {
        error "no free site for a diode in the $side keepout of $macro_name, for [diode_pin_name $iterm]"
      }
      lassign [lindex $slots $best] sx sy orient
      set slots [lreplace $slots $best $best]
      set diode [diode_create $prefix $net $iterm]
      $diode setOrient $orient
      $diode setLocation $sx $sy
      $diode setPlacementStatus FIRM
      dict set added [$diode getName] [list memory_input $net $iterm $x $y]
    }
  }
  return [list $added $served]
}

# Report lines for the diodes after legalization: the counts by kind and the distance of the
# farthest from its pin (a memory input) or its gate's centre; each diode's line goes to the file.
proc diode_report {prefix added served file} {
  set kinds {memory_input 0 driven_gate 0}
  set farthest {memory_input 0.0 driven_gate 0.0}
  set beyond {memory_input 0 driven_gate 0}
  set dbu [[block] getDbUnitsPerMicron]
  set channel [open $file w]
  dict for {name target} $added {
    lassign $target kind net iterm x y
    dict incr kinds $kind
    set inst [[block] findInst $name]
    lassign [diode_box_center [$inst getBBox]] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
    dict set farthest $kind [expr {max([dict get $farthest $kind], $distance)}]
    if {$distance > $::diode_reach_um} {
      dict incr beyond $kind
    }
    puts $channel [format "%s %s %s on %s at %.2f %.2f, %.1f um" $name $kind [diode_pin_name $iterm] [$net getName] \
      [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] yMin] / double($dbu)}] $distance]
  }
  close $channel
  set lines [list "${prefix}_diode_targets_already_served $served"]
  foreach kind {memory_input driven_gate} {
    lappend lines "${prefix}_diodes_${kind} [dict get $kinds $kind]" \
      [format "${prefix}_diode_farthest_${kind}_um %.1f" [dict get $farthest $kind]] \
      "${prefix}_diodes_${kind}_beyond_[format %.0f $::diode_reach_um]_um [dict get $beyond $kind]"
  }
  return $lines
}

# Only the new gates' diodes are legalized; every other cell stays where it is.
proc legalize_diodes {added} {
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
