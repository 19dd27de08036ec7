set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/effingham_eq/final.odb"}]
set base [expr {[info exists ::env(BASE_DB)] ? $::env(BASE_DB) : ""}]
foreach path [concat [list $database] [expr {$base eq "" ? {} : [list $base]}]] {
  if {![file exists $path]} {
    puts "SPARES FAIL: $path is missing"
    exit 1
  }
}
if {[catch {read_db $database} message]} {
  puts "SPARES FAIL: $database could not be read: $message"
  exit 1
}
puts "checking $database"
set block [ord::get_db_block]

proc microns {value} {
  return [expr {double($value) / [$::block getDbUnitsPerMicron]}]
}

proc center_um {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_standard_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
    return 0
  }
  foreach pattern {sg13g2_fill* sg13g2_decap* sg13g2_antenna*} {
    if {[string match $pattern [$master getName]]} {
      return 0
    }
  }
  return 1
}

# each member's pins and nets, to tell a rewired member from one as inserted
proc connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}

# A group's logic members as inserted: gate inputs on the group's own ties, gate outputs
# open, the flop's data tied and its output on its own chain net. A tie that also ties a load
# outside the group leaves the group's gates and flop free, so the group stays unused.
set members {
  inverter0 sg13g2_inv_* inverter1 sg13g2_inv_*
  nand0 sg13g2_nand2_* nand1 sg13g2_nand2_*
  nor0 sg13g2_nor2_* nor1 sg13g2_nor2_*
  aoi0 sg13g2_a21oi_*
  mux0 sg13g2_mux2_* mux1 sg13g2_mux2_*
  flop0 sg13g2_sdf*
}
proc member_unused {group member inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "" : [$net getName]}]
    set pin [[$iterm getMTerm] getName]
    if {$member eq "flop0"} {
      if {($pin eq "Q" && $name ne "spare_${group}_q") || ($pin eq "D" && ![regexp "^spare_${group}_low\\d+$" $name])} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $name ne ""} {
      return 0
    } elseif {[$iterm isInputSignal] && ![regexp "^spare_${group}_(low\\d+|high)$" $name]} {
      return 0
    }
  }
  return 1
}

set groups {}
set instances 0
foreach inst [$block getInsts] {
  if {![is_standard_cell $inst]} continue
  incr instances
  if {[regexp {^spare_(\d+)_(.+)$} [$inst getName] -> group member] && [dict exists $members $member]} {
    dict set groups $group $member $inst
  }
}
set spares 0
set unused_spares 0
set unused {}
set used {}
set incomplete {}
dict for {group found} $groups {
  set complete 1
  set free 1
  dict for {member pattern} $members {
    if {![dict exists $found $member] || ![string match $pattern [[[dict get $found $member] getMaster] getName]]} {
      set complete 0
      continue
    }
    if {![member_unused $group $member [dict get $found $member]]} {
      set free 0
    }
  }
  incr spares [dict size $found]
  if {!$complete} {
    lappend incomplete spare_$group
  } elseif {!$free} {
    lappend used spare_$group
  } else {
    incr unused_spares [dict size $found]
    set centers [lmap inst [dict values $found] {center_um $inst}]
    set gx [expr {[tcl::mathop::+ {*}[lmap c $centers {lindex $c 0}]] / [llength $centers]}]
    set gy [expr {[tcl::mathop::+ {*}[lmap c $centers {lindex $c 1}]] / [llength $centers]}]
    lappend unused [list $gx $gy [concat {*}$centers]]
  }
}
if {!$instances || ![llength $unused]} {
  puts "SPARES FAIL: $instances standard cells, [llength $unused] complete unused spare groups"
  exit 1
}

# The distance from a site to a group is taken to the group's farthest cell.
proc site_distance {x y candidates} {
  set best 1e30
  foreach group $candidates {
    lassign $group gx gy points
    if {hypot($gx - $x, $gy - $y) >= $best} continue
    set far 0.0
    foreach {px py} $points {
      set far [expr {max($far, hypot($px - $x, $py - $y))}]
      if {$far >= $best} break
    }
    set best [expr {min($best, $far)}]
  }
  return $best
}

# Sites under a hard blockage (the memories' keep-outs) take no cells.
set hard {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend hard [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
proc blocked {x y} {
  foreach rect $::hard {
    lassign $rect x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Every eighth site first. Between two sampled sites the distance can exceed the larger of
# their two by at most half the span, so only spans whose bound beats the worst are walked
# site by site.
set window 150.0
set worst 0.0
set worst_site none
set sites 0
set spans {}
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] ox oy
  set pitch [microns [$row getSpacing]]
  set count [$row getSiteCount]
  set x0 [expr {[microns $ox] + [microns [$site getWidth]] / 2.0}]
  set y [expr {[microns $oy] + [microns [$site getHeight]] / 2.0}]
  set near [lmap group $unused {expr {abs([lindex $group 1] - $y) <= $window ? $group : [continue]}}]
  set previous {}
  for {set k 0} {$k < $count} {incr k [expr {min(8, max(1, $count - 1 - $k))}]} {
    set x [expr {$x0 + $k * $pitch}]
    set distance [site_distance $x $y $near]
    if {$distance > $window} {
      set distance [site_distance $x $y $unused]
    }
    if {![blocked $x $y] && $distance > $worst} {
      set worst $distance
      set worst_site [format "%.2f %.2f" $x $y]
    }
    if {[llength $previous]} {
      lassign $previous k0 d0
      lappend spans [list [expr {($d0 + $distance + ($k - $k0) * $pitch) / 2.0}] $k0 $k $x0 $y $pitch $near]
    }
    set previous [list $k $distance]
    if {$k == $count - 1} break
  }
  incr sites $count
}
foreach span [lsort -real -decreasing -index 0 $spans] {
  lassign $span bound k0 k1 x0 y pitch near
  if {$bound <= $worst} break
  for {set k [expr {$k0 + 1}]} {$k < $k1} {incr k} {
    set x [expr {$x0 + $k * $pitch}]
    if {[blocked $x $y]} continue
    set distance [site_distance $x $y $near]
    if {$distance > $window} {
      set distance [site_distance $x $y $unused]
    }
    if {$distance > $worst} {
      set worst $distance
      set worst_site [format "%.2f %.2f" $x $y]
    }
  }
}

set failed 0
set share [expr {100.0 * $unused_spares / $instances}]
set ok [expr {$share >= 3.0}]
puts [format "%s share: %d unused spare cells in %d complete unused groups of %d standard cells (%.2f%%, at least 3%%); %d spare cells in all (%.2f%%)" \
  [expr {$ok ? "PASS" : "FAIL"}] $unused_spares [llength $unused] $instances $share $spares [expr {100.0 * $spares / $instances}]]
incr failed [expr {!$ok}]
set ok [expr {$worst <= 80.0}]
puts [format "%s reach: every standard-cell site within %.1f um of all cells of a complete unused group (at most 80, worst site at %s, %d sites, keep-outs left out)" \
  [expr {$ok ? "PASS" : "FAIL"}] $worst $worst_site $sites]
incr failed [expr {!$ok}]
puts "groups: [dict size $groups] in all, [llength $unused] complete and unused, [llength $used] used ([join $used {, }]), [llength $incomplete] incomplete ([join $incomplete {, }])"

# The groups that the revision changed, against its base. The revision adds, moves and
# resizes no cell, and rewires only the spare cells that its ECO report names.
if {$base ne ""} {
  set report [expr {[info exists ::env(ECO_REPORT)] ? $::env(ECO_REPORT) : "[file dirname $database]/eco_revb.rpt"}]
  if {![file exists $report]} {
    puts "SPARES FAIL: $report, the revision's uses of spare cells, is missing"
    exit 1
  }
  set file [open $report]
  set named [lsort -unique [regexp -all -inline {\mspare_\d+_\w+} [read $file]]]
  close $file
  if {![llength $named]} {
    puts "SPARES FAIL: $report names no spare cell"
    exit 1
  }
  puts "spare cells that $report names: [join $named {, }]"

  set base_db [odb::dbDatabase_create]
  if {[catch {odb::read_db $base_db $base} message]} {
    puts "SPARES FAIL: $base could not be read: $message"
    exit 1
  }
  set base_block [[$base_db getChip] getBlock]
  set uses {}
  set faults {}
  set base_spares {}
  foreach inst [$base_block getInsts] {
    if {![regexp {^spare_(\d+)_(.+)$} [$inst getName] -> group member]} continue
    dict set base_spares [$inst getName] 1
    set now [$block findInst [$inst getName]]
    if {$now eq "NULL"} {
      dict lappend faults $group "$member removed"
      continue
    }
    set master [[$inst getMaster] getName]
    if {[[$now getMaster] getName] ne $master} {
      dict lappend faults $group "$member resized from $master to [[$now getMaster] getName]"
    }
    if {[$now getLocation] ne [$inst getLocation] || [$now getOrient] ne [$inst getOrient]} {
      dict lappend faults $group [format "%s moved from %.2f %.2f %s to %.2f %.2f %s" $member \
        {*}[lmap value [$inst getLocation] {microns $value}] [$inst getOrient] \
        {*}[lmap value [$now getLocation] {microns $value}] [$now getOrient]]
    }
    set changes {}
    set before [connections $inst]
    set after [connections $now]
    if {$before ne $after} {
      set pins {}
      foreach {pin net} $after {
        if {![dict exists $before $pin] || [dict get $before $pin] ne $net} {
          lappend pins "$pin [expr {$net eq "" ? "open" : "on $net"}]"
        }
      }
      lappend changes "$member [join $pins {, }]"
    }
    # a tie that gained loads outside its group
    if {[string match tie* $member]} {
      foreach iterm [$now getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set outside [lmap load [[$iterm getNet] getITerms] {
          expr {[string match spare_${group}_* [[$load getInst] getName]] ? [continue] : "[[$load getInst] getName]/[[$load getMTerm] getName]"}
        }]
        set was_iterm [$inst findITerm [[$iterm getMTerm] getName]]
        set was {}
        if {$was_iterm ne "NULL" && [$was_iterm getNet] ne "NULL"} {
          set was [lmap load [[$was_iterm getNet] getITerms] {
            expr {[string match spare_${group}_* [[$load getInst] getName]] ? [continue] : "[[$load getInst] getName]/[[$load getMTerm] getName]"}
          }]
        }
        if {$outside ne $was} {
          lappend changes "$member also ties [join $outside {, }]"
        }
      }
    }
    if {![llength $changes]} continue
    if {[$inst getName] in $named} {
      dict lappend uses $group {*}$changes
    } else {
      dict lappend faults $group {*}[lmap change $changes {expr {"$change, a use that the report does not name"}}]
    }
  }
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(.+)$} [$inst getName] -> group member] && ![dict exists $base_spares [$inst getName]]} {
      dict lappend faults $group "$member added"
    }
  }
  foreach name $named {
    if {![dict exists $base_spares $name]} {
      regexp {^spare_(\d+)_} $name -> group
      dict lappend faults $group "$name is named as a use but is no spare cell of the base"
    }
  }

  puts "groups that the revision uses as its report names: [dict size $uses]"
  dict for {group lines} $uses {
    puts "  spare_$group: [join $lines {; }]"
  }
  set ok [expr {![dict size $faults]}]
  puts "[expr {$ok ? "PASS" : "FAIL"}] base: [dict size $faults] spare groups of $base removed, moved, resized or rewired otherwise"
  dict for {group lines} $faults {
    puts "  spare_$group: [join $lines {; }]"
  }
  incr failed [expr {!$ok}]
}

if {$failed} {
  puts "SPARES FAIL"
  exit 1
}
puts "SPARES PASS"
