# Procedures of the routed-database ECO stages after the electrical ECO (flow/eco_setup.tcl).
# The same text stands in flow/eco.tcl and flow/eco_drv.tcl, whose text is an input of their
# stages and is left as it is until they change for a reason of their own.
proc check_spef_header {file scale} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set end [string first "\n*NAME_MAP" $text]
  set header [string range $text 0 [expr {$end < 0 ? 2000 : $end}]]
  set expected [dict create \
    SPEF {"ieee 1481-1999"} DESIGN "\"$::design\"" DIVIDER / DELIMITER : BUS_DELIMITER {[]} \
    T_UNIT {1 NS} C_UNIT "$scale PF" R_UNIT {1 OHM}]
  set faults {}
  dict for {key value} $expected {
    if {![regexp -line "^\\*$key\\s+(.*?)\\s*\$" $header -> found]} {
      lappend faults "no *$key line"
    } elseif {$found ne $value} {
      lappend faults "*$key is '$found', not '$value'"
    }
  }
  set nets [regexp -all -line {^\*D_NET\s} $text]
  if {$nets == 0} {
    lappend faults "no *D_NET entries"
  }
  if {[llength $faults]} {
    error "$file: [join $faults {, }]"
  }
  return $nets
}

proc read_corner_spefs {name} {
  foreach {corner scale} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
    puts "$name $corner: [check_spef_header $::out/${name}_$corner.spef $scale] nets"
    read_spef -corner $corner $::out/${name}_$corner.spef
  }
}

proc slack_lines {prefix} {
  set lines {}
  foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
    foreach clock {clk_core clk_ctrl clk_radio} {
      foreach {check delay} {setup max hold min} {
        set total 0.0
        foreach path [find_timing_paths -scenes $corner -path_group $clock -path_delay $delay -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
          set total [expr {$total + [get_property $path slack]}]
        }
        set path [find_timing_paths -scenes $corner -path_group $clock -path_delay $delay -sort_by_slack -group_path_count 1]
        set worst [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
        lappend lines "${prefix}_${check}_wns_${clock}_$corner $worst"
        lappend lines [format "${prefix}_${check}_tns_${clock}_$corner %.3f" $total]
      }
    }
  }
  puts [join $lines "\n"]
  return $lines
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc lock_cells {free} {
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc drv_pins {file} {
  report_check_types -scenes slow_1p08V_125C -max_slew -max_capacitance -violators -digits 3 > $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set pins {}
  foreach line $lines {
    if {[regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^max (slew|capacitance)$} $line]
        || [regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
      continue
    }
    error "$file: unparsed line '$line'"
  }
  return [lsort -unique $pins]
}

proc worst_slack {delay} {
  set path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
  if {![llength $path]} {
    error "no $delay path"
  }
  return [get_property [lindex $path 0] slack]
}

