set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/effingham_eq/final.odb"}]
if {![file exists $database]} {
  puts "FAIL database: $database is missing"
  puts "TARGETS FAIL: database"
  exit 1
}
if {[catch {read_db $database} message]} {
  puts "FAIL database: $database could not be read: $message"
  puts "TARGETS FAIL: database"
  exit 1
}
puts "checking $database"

set block [ord::get_db_block]
set failed {}

# Each item's body returns a pass flag and its figures. A body that raises an error could not
# be evaluated, and its item fails.
proc item {name body} {
  if {[catch {uplevel #0 $body} result]} {
    set result [list 0 "could not be evaluated: [lindex [split $result \n] 0]"]
  }
  lassign $result ok text
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
  if {!$ok} {
    lappend ::failed $name
  }
}

proc microns {value} {
  return [expr {double($value) / [$::block getDbUnitsPerMicron]}]
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc center_um {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# cell classes of the kit
proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}]
}

proc is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
}

proc is_flop {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}]
}

proc is_physical_only {master} {
  set name [$master getName]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
    return 1
  }
  foreach pattern {sg13g2_fill* sg13g2_decap* sg13g2_antenna* *tap*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_standard_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isPad] && ![is_physical_only $master]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] in {SIGNAL CLOCK}} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Loads that a net reaches through buffers and inverters, each as kind, object and the parity
# of inversions on the way. Kinds: flop (D pin), scan (SCD pin), port, other.
proc fanout {net} {
  set found {}
  set seen {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_antenna* [$master getName]]} continue
      if {[is_buffer $inst]} {
        lappend queue [list [output_net $inst] $parity]
      } elseif {[is_inverter $inst]} {
        lappend queue [list [output_net $inst] [expr {!$parity}]]
      } elseif {[is_flop $master] && $pin eq "D"} {
        lappend found [list flop $inst $parity]
      } elseif {[is_flop $master] && $pin eq "SCD"} {
        lappend found [list scan $inst $parity]
      } else {
        lappend found [list other [$inst getName]/$pin $parity]
      }
    }
  }
  return $found
}

# the input port behind a net, through buffers, inverters and clock gates, and whether a gate
# was passed
proc source_port {net} {
  set gated 0
  set seen {}
  while {$net ne "NULL" && ![dict exists $seen $net]} {
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[is_buffer $inst] || [is_inverter $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[is_clock_gate $inst]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return [list "" $gated]
}

proc flop_outputs {inst} {
  set outputs {}
  foreach {pin parity} {Q 0 Q_N 1} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet] $parity
    }
  }
  return $outputs
}

# loads of a flop's outputs, with scan loads and scan ports set aside
proc flop_fanout {inst} {
  set loads {}
  foreach {net parity} [flop_outputs $inst] {
    foreach load [fanout $net] {
      lassign $load kind object inverted
      if {$kind eq "scan" || ($kind eq "port" && [string match scan_out* $object])} continue
      lappend loads [list $kind $object [expr {$parity ^ $inverted}]]
    }
  }
  return $loads
}

proc describe {loads} {
  return [join [lmap load $loads {
    lassign $load kind object
    expr {$kind eq "flop" ? "flop [$object getName]" : "$kind $object"}
  }] ", "]
}

# Distance from a site to a spare group is taken to the farthest of its ten cells, which is
# never nearer than the group's centroid. The last group that won is tried first, which
# prunes most of the others.
proc site_distance {x y candidates} {
  set best 1e30
  foreach group [linsert $candidates 0 $::last_group] {
    if {$group eq ""} continue
    lassign $group gx gy points
    if {hypot($gx - $x, $gy - $y) >= $best} continue
    set far 0.0
    foreach {px py} $points {
      set far [expr {max($far, hypot($px - $x, $py - $y))}]
      if {$far >= $best} break
    }
    if {$far < $best} {
      set best $far
      set ::last_group $group
    }
  }
  return $best
}

# sites under a hard placement blockage
proc blocked {x y} {
  foreach rect $::hard {
    lassign $rect x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# union area of rectangles inside a window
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
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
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

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard [box_um [$blockage getBBox]]
  }
}

# outline
item outline {
  set height [expr {$die_y1 - $die_y0}]
  set aspect [expr {$die_width / $height}]
  set ok [expr {abs($aspect / 2.2 - 1.0) <= 0.01 && $die_width > $height}]
  list $ok [format "die %.2f x %.2f um, core %.2f x %.2f um, aspect %.3f east-west to north-south (2.2 within 1%%, long side east-west)" \
    $die_width $height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $aspect]
}

# pass-through: port, one flop, one flop, port, bit for bit
item pass_through {
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match pt_in_* $name]} {
      lappend inputs $name
    } elseif {[string match pt_out_* $name]} {
      lappend outputs $name
    }
  }
  set faults {}
  set first {}
  set second {}
  set reached {}
  foreach name [lsort -dictionary $inputs] {
    set want [string map {pt_in_ pt_out_} $name]
    set loads [fanout [[$block findBTerm $name] getNet]]
    if {[llength $loads] != 1 || [lindex $loads 0 0] ne "flop"} {
      lappend faults "$name reaches [describe $loads]"
      continue
    }
    lassign [lindex $loads 0] kind stage1 parity
    set loads [flop_fanout $stage1]
    if {[llength $loads] != 1 || [lindex $loads 0 0] ne "flop"} {
      lappend faults "$name: stage 1 [$stage1 getName] reaches [describe $loads]"
      continue
    }
    lassign [lindex $loads 0] kind stage2 inverted
    set parity [expr {$parity ^ $inverted}]
    set loads [flop_fanout $stage2]
    lassign [lindex $loads 0] kind port inverted
    if {[llength $loads] != 1 || $kind ne "port" || $port ne $want || $inverted} {
      lappend faults "$name: stage 2 [$stage2 getName] reaches [describe $loads], not $want alone and in phase"
      continue
    }
    if {$parity} {
      lappend faults "$name arrives inverted at stage 2 [$stage2 getName]"
      continue
    }
    foreach stage [list $stage1 $stage2] {
      set clock [lindex [source_port [[$stage findITerm CLK] getNet]] 0]
      if {$clock ne "clk_radio"} {
        lappend faults "$name: [$stage getName] is clocked from '$clock'"
      }
    }
    lappend first $stage1
    lappend second $stage2
    lappend reached $want
  }
  set unreached [lmap name $outputs {expr {$name in $reached ? [continue] : $name}}]
  if {[llength $unreached]} {
    lappend faults "not reached from its pt_in port: [lrange [lsort -dictionary $unreached] 0 7]"
  }
  foreach fault [lrange $faults 0 9] {
    puts "  $fault"
  }

  # stage 1 in the west third of the die, stage 2 in the east third
  set west_edge [expr {$die_x0 + $die_width / 3.0}]
  set east_edge [expr {$die_x1 - $die_width / 3.0}]
  set placement {}
  set misplaced 0
  foreach label {1 2} stages [list $first $second] {
    set xs [lmap inst $stages {lindex [center_um $inst] 0}]
    if {![llength $xs]} {
      lappend placement "stage $label none"
      incr misplaced
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    set outside [expr {$label == 1 ? $high > $west_edge : $low < $east_edge}]
    incr misplaced $outside
    lappend placement [format "stage %s mean x %.1f um (%.1f to %.1f, %s the %s third)" $label $mean $low $high \
      [expr {$outside ? "not within" : "within"}] [expr {$label == 1 ? "west" : "east"}]]
  }
  set ok [expr {[llength $inputs] == 72 && [llength $outputs] == 72 && ![llength $faults] && !$misplaced}]
  list $ok [format "%d of %d pt_in bits through exactly two clk_radio stages to their own pt_out bit (72 specified), faults %d; %s (west third below x %.1f um, east third above %.1f)" \
    [llength $reached] [llength $inputs] [llength $faults] [join $placement ", "] $west_edge $east_edge]
}

# spare cells
item spare_cells {
  set members {
    inverter0 sg13g2_inv_* inverter1 sg13g2_inv_*
    nand0 sg13g2_nand2_* nand1 sg13g2_nand2_*
    nor0 sg13g2_nor2_* nor1 sg13g2_nor2_*
    aoi0 sg13g2_a21oi_*
    mux0 sg13g2_mux2_* mux1 sg13g2_mux2_*
    flop0 sg13g2_sdf*
  }
  set groups {}
  set instances 0
  set spares 0
  foreach inst [$block getInsts] {
    if {![is_standard_cell $inst]} continue
    incr instances
    if {![regexp {^spare_(\d+)_(.+)$} [$inst getName] -> group member]} continue
    if {![dict exists $members $member]} continue
    incr spares
    if {[string match [dict get $members $member] [[$inst getMaster] getName]]} {
      dict set groups $group $member $inst
    } else {
      dict set groups $group $member ""
    }
  }
  set complete {}
  set incomplete {}
  dict for {group found} $groups {
    set missing [lmap member [dict keys $members] {
      expr {[dict exists $found $member] && [dict get $found $member] ne "" ? [continue] : $member}
    }]
    if {[llength $missing]} {
      lappend incomplete "spare_$group lacks $missing"
      continue
    }
    set centers [lmap inst [dict values $found] {center_um $inst}]
    set gx [expr {[tcl::mathop::+ {*}[lmap c $centers {lindex $c 0}]] / [llength $centers]}]
    set gy [expr {[tcl::mathop::+ {*}[lmap c $centers {lindex $c 1}]] / [llength $centers]}]
    lappend complete [list $gx $gy [concat {*}$centers]]
  }
  foreach line [lrange $incomplete 0 9] {
    puts "  $line"
  }
  if {![llength $complete]} {
    error "no complete spare group"
  }

  # A coarse pass every eight sites, then every site wherever the distance, which changes by
  # at most the step along a row, could exceed the worst found so far.
  set reach 120.0
  set worst 0.0
  set worst_site none
  set sites 0
  set intervals {}
  foreach row [$block getRows] {
    set site [$row getSite]
    lassign [$row getOrigin] ox oy
    set pitch [microns [$row getSpacing]]
    set count [$row getSiteCount]
    set x0 [expr {[microns $ox] + [microns [$site getWidth]] / 2.0}]
    set y [expr {[microns $oy] + [microns [$site getHeight]] / 2.0}]
    set near [lmap group $complete {expr {abs([lindex $group 1] - $y) <= $reach ? $group : [continue]}}]
    set ::last_group ""
    set previous {}
    for {set k 0} {$k < $count} {incr k [expr {$k + 8 < $count || $k == $count - 1 ? 8 : $count - 1 - $k}]} {
      set x [expr {$x0 + $k * $pitch}]
      set distance [site_distance $x $y $near]
      if {$distance > $reach} {
        set distance [site_distance $x $y $complete]
      }
      set free [expr {![blocked $x $y]}]
      if {$free && $distance > $worst} {
        set worst $distance
        set worst_site [format "%.2f %.2f" $x $y]
      }
      if {[llength $previous]} {
        lassign $previous k0 d0
        lappend intervals [list [expr {($d0 + $distance + ($k - $k0) * $pitch) / 2.0}] $k0 $k $x0 $y $pitch $near]
      }
      set previous [list $k $distance]
    }
    incr sites $count
  }
  if {!$sites} {
    error "no standard-cell rows"
  }
  foreach interval [lsort -real -decreasing -index 0 $intervals] {
    lassign $interval bound k0 k1 x0 y pitch near
    if {$bound <= $worst} break
    set ::last_group ""
    for {set k [expr {$k0 + 1}]} {$k < $k1} {incr k} {
      set x [expr {$x0 + $k * $pitch}]
      if {[blocked $x $y]} continue
      set distance [site_distance $x $y $near]
      if {$distance > $reach} {
        set distance [site_distance $x $y $complete]
      }
      if {$distance > $worst} {
        set worst $distance
        set worst_site [format "%.2f %.2f" $x $y]
      }
    }
  }

  # spare flops: an ungated leaf of their chain's clock, and a place in the chain
  set chain_of {}
  set chain_clocks {}
  set chain_faults {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set next [lmap load [fanout $net] {expr {[lindex $load 0] eq "scan" ? [lindex $load 1] : [continue]}}]
      if {[llength $next] > 1} {
        lappend chain_faults "chain $chain forks after [$net getName]"
      }
      if {[llength $next] != 1} break
      set flop [lindex $next 0]
      if {[dict exists $chain_of [$flop getName]]} {
        lappend chain_faults "chain $chain meets [$flop getName] twice"
        break
      }
      dict set chain_of [$flop getName] $chain
      if {![string match spare_* [$flop getName]]} {
        dict set chain_clocks $chain [lindex [source_port [[$flop findITerm CLK] getNet]] 0] 1
      }
      set net [[$flop findITerm Q] getNet]
    }
  }
  set flops 0
  set flop_faults $chain_faults
  dict for {group found} $groups {
    if {![dict exists $found flop0] || [set flop [dict get $found flop0]] eq ""} continue
    incr flops
    set name [$flop getName]
    lassign [source_port [[$flop findITerm CLK] getNet]] clock gated
    if {![dict exists $chain_of $name]} {
      lappend flop_faults "$name is in no scan chain"
      continue
    }
    set chain [dict get $chain_of $name]
    set domain [expr {[dict exists $chain_clocks $chain] ? [dict keys [dict get $chain_clocks $chain]] : ""}]
    if {$clock ni {clk_core clk_ctrl clk_radio} || $gated || $domain ne $clock} {
      lappend flop_faults "$name on '$clock'[expr {$gated ? " through a clock gate" : ""}], chain $chain runs on '$domain'"
    }
    set enable [lindex [source_port [[$flop findITerm SCE] getNet]] 0]
    if {$enable ne "scan_en"} {
      lappend flop_faults "$name takes its scan enable from '$enable'"
    }
  }
  foreach line [lrange $flop_faults 0 9] {
    puts "  $line"
  }

  set share [expr {100.0 * $spares / $instances}]
  set ok [expr {$worst <= 80.0 && ![llength $incomplete] && ![llength $flop_faults]}]
  list $ok [format "%d spare cells of %d instances (%.2f%%, specified 3%%), %d complete groups, %d incomplete; every row site within %.1f um of all cells of a complete group (at most 80, worst site at %s, %d sites, keep-outs left out); %d spare flops, faults of clock or chain %d" \
    $spares $instances $share [llength $complete] [llength $incomplete] $worst $worst_site $sites $flops [llength $flop_faults]]
}

# routing layers: signals and clocks on Metal1 to Metal5, the top metals for supplies only
item routing_layers {
  set level {}
  foreach layer [[ord::get_db_tech] getLayers] {
    dict set level $layer [$layer getRoutingLevel]
  }
  set top_signal [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
  set decoder [odb::dbWireDecoder]
  set layer_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
  set routed 0
  set unrouted 0
  set high {}
  set by_top {}
  set supply_layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} {
            dict set supply_layers [[$box getTechLayer] getName] 1
          }
        }
      }
      continue
    }
    set layers {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decoder begin $wire
      while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in $layer_ops} {
          dict set layers [$decoder getLayer] 1
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
          dict set layers [[$decoder getTechVia] getTopLayer] 1
        } elseif {$op == $odb::dbWireDecoder_VIA} {
          dict set layers [[$decoder getVia] getTopLayer] 1
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set layers [$box getTechLayer] 1
        } elseif {[$box getTechVia] ne "NULL"} {
          dict set layers [[$box getTechVia] getTopLayer] 1
        } else {
          dict set layers [[$box getBlockVia] getTopLayer] 1
        }
      }
    }
    if {![dict size $layers]} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr unrouted
      }
      continue
    }
    incr routed
    set top [lindex [lsort -integer -decreasing [lmap layer [dict keys $layers] {dict get $level $layer}]] 0]
    dict incr by_top $top
    if {$top > $top_signal} {
      lappend high [$net getName]
    }
  }
  set names {}
  foreach layer [[ord::get_db_tech] getLayers] {
    dict set names [$layer getRoutingLevel] [$layer getName]
  }
  set spread [join [lmap top [lsort -integer [dict keys $by_top]] {string cat [dict get $names $top] " " [dict get $by_top $top]}] ", "]
  if {!$routed} {
    list 0 "the database has no routing: no signal or clock net carries a wire"
  } else {
    foreach name [lrange $high 0 9] {
      puts "  above Metal5: $name"
    }
    list [expr {![llength $high] && !$unrouted}] \
      [format "%d signal and clock nets routed, %d unrouted, %d above Metal5; nets by highest layer: %s; supply wiring on %s" \
        $routed $unrouted [llength $high] $spread [lsort [dict keys $supply_layers]]]
  }
}

# utilization over the core less the macros and their keep-outs, for the record
item utilization {
  set area 0.0
  set cells 0
  set obstacles {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend obstacles [box_um [$inst getBBox]]
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        lappend obstacles [list [expr {$x0 - [microns [$halo xMin]]}] [expr {$y0 - [microns [$halo yMin]]}] \
          [expr {$x1 + [microns [$halo xMax]]}] [expr {$y1 + [microns [$halo yMax]]}]]
      }
    } elseif {[is_standard_cell $inst]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      incr cells
    }
  }
  lappend obstacles {*}$hard
  set core [list $core_x0 $core_y0 $core_x1 $core_y1]
  set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - [union_area $obstacles $core]}]
  if {$cells == 0 || $free <= 0.0} {
    error "no standard cells or no free core area"
  }
  list 1 [format "%.3f: %.0f um2 of %d standard cells over %.0f um2 of core less macros and keep-outs (no limit after placement)" \
    [expr {$area / $free}] $area $cells $free]
}

if {[llength $failed]} {
  puts "TARGETS FAIL: [join $failed {, }]"
  exit 1
}
puts "TARGETS PASS"
