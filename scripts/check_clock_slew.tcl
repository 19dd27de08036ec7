foreach {name value} {OUT build/effingham_eq THREADS 4 MODE func CORNER slow_1p08V_125C} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source flow/util.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/final.odb"}]
set mode $::env(MODE)
set corner $::env(CORNER)
set corner_libs [dict create \
  slow_1p08V_125C [concat [list $cell_lib_slow] $sram_libs_slow] \
  typ_1p20V_25C [concat [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib] \
    [lmap master $sram_masters {string cat $kit/sg13g2_sram/lib/ $master _typ_1p20V_25C.lib}]] \
  fast_1p32V_m40C [concat [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib] \
    [lmap master $sram_masters {string cat $kit/sg13g2_sram/lib/ $master _fast_1p32V_m55C.lib}]]]
if {![dict exists $corner_libs $corner]} {
  error "unknown corner $corner"
}
if {![info exists ::env(CHECK_SPEF)] || ![file readable $::env(CHECK_SPEF)]} {
  error "no parasitics for $corner: set CHECK_SPEF to the corner's SPEF of the final layout"
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $database
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
puts "checking clock slew of $database in $mode at $corner, parasitics from $::env(CHECK_SPEF)"

# OpenSTA's slew checks pass over a set_max_transition -clock_path, so the limit is read back
# from the constraints as the session holds them.
close [file tempfile written clock_slew.sdc]
write_sdc $written
set sdc_file [open $written]
set limits {}
while {[gets $sdc_file line] >= 0} {
  if {[regexp {^set_max_transition\s+-clock_path\s+(\S+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> value clocks]} {
    foreach clock $clocks {
      dict set limits $clock $value
    }
  }
}
close $sdc_file
file delete $written

set failures {}
proc fail {text} {
  puts "FAIL $text"
  lappend ::failures $text
}

set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach clock $clocks {
  if {![dict exists $limits $clock]} {
    fail "the $mode constraints set no clock-path transition limit on $clock"
  }
}

# Sign-off holds clock pins to 150 ps at the typical corner.
set typical_limit 0.150

proc kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return memory
  } elseif {[string match sg13g2_*lgcp* $name]} {
    return gate
  } elseif {[$master isSequential]} {
    return register
  } elseif {[string match sg13g2_buf* $name] || [string match sg13g2_inv* $name]} {
    return buffer
  } elseif {[string match sg13g2_mux* $name]} {
    return mux
  }
  return logic
}

# every pin of each tree, walked from the clock port through buffers, gates and muxes to the
# register and memory clock pins
set pins {}
foreach clock $clocks {
  set port [[block] findBTerm $clock]
  if {$port eq "NULL"} {
    fail "$clock has no port"
    continue
  }
  dict set pins $clock [list [list [get_ports $clock] port]]
  set nets [list [$port getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      # antenna diodes are left out, as sign-off leaves them out of its electrical limits
      if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {![sta::is_clock $pin]} continue
      set kind [kind $inst]
      dict lappend pins $clock [list $pin $kind]
      if {$kind in {register memory}} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        dict lappend pins $clock [list [get_pins [$inst getName]/[[$output getMTerm] getName]] $kind]
        lappend nets [$output getNet]
      }
    }
  }
}

# every memory's clock pin must be on a tree
set memories 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr memories
  }
}

proc slew {pin} {
  set worst ""
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && ($worst eq "" || $value > $worst)} {
      set worst $value
    }
  }
  return $worst
}

set rows {}
set counts {}
dict for {clock entries} $pins {
  set limit [expr {[dict exists $limits $clock] ? [dict get $limits $clock] : ""}]
  if {$limit ne "" && [string match typ_* $corner]} {
    set limit [expr {min($limit, $typical_limit)}]
  }
  foreach entry [lsort -unique $entries] {
    lassign $entry pin kind
    dict incr counts $kind
    set value [slew $pin]
    if {$value eq ""} {
      fail "no slew at [get_full_name $pin] on $clock"
      continue
    }
    lappend rows [list $value [get_full_name $pin] $kind $clock $limit]
  }
}
puts "clock tree pins: [join [lmap {kind count} $counts {string cat $kind " " $count}] {, }]"
foreach kind {register memory} {
  if {![dict exists $counts $kind]} {
    fail "no $kind clock pin found on any tree"
  }
}
if {[dict exists $counts memory] && [dict get $counts memory] != $memories} {
  fail "[dict get $counts memory] memory clock pins on the trees, against $memories memories"
}

set over 0
set rows [lsort -real -decreasing -index 0 $rows]
foreach row $rows {
  lassign $row value name kind clock limit
  if {$limit ne "" && $value > $limit} {
    incr over
  }
}
puts [format "%-60s %-9s %-10s %9s %9s" pin kind clock "slew ps" "limit ps"]
foreach row [lrange $rows 0 9] {
  lassign $row value name kind clock limit
  puts [format "%-60s %-9s %-10s %9.1f %9s" $name $kind $clock [expr {$value * 1000.0}] \
    [expr {$limit eq "" ? "none" : [format %.1f [expr {$limit * 1000.0}]]}]]
}
puts "clock_slew $mode $corner: [llength $rows] pins, $over over the limit"
if {$over} {
  fail "$over clock tree pins over the transition limit in $mode at $corner"
}

if {[llength $failures]} {
  puts "clock slew check: [llength $failures] failed"
  exit 1
}
puts "clock slew check: passed"
