source flow/util.tcl
read_kit
read_db $out/$::env(STAGE).odb
set mode $::env(MODE)
set failures {}

# sign-off's constraints as they stand, with every name that matches nothing caught
set unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::unmatched $message
  }
  ::sta::sta_warn_plain $id $message
}
read_sdc constraints/$mode.sdc
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn
foreach message $unmatched {
  lappend failures "$mode: constraint matches nothing: $message"
}

# unconstrained endpoints, inputs or outputs without a delay, unclocked registers, loops
check_setup -verbose > $out/ci_flow_$mode.setup
set file [open $out/ci_flow_$mode.setup]
set setup_warnings [lsearch -all -inline [split [read $file] "\n"] Warning*]
close $file
foreach line $setup_warnings {
  lappend failures "$mode: check_setup: $line"
}

# macros: fixed, inside the core, on the manufacturing grid, and apart
set core [[block] getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# every supply pin on a supply net, and every supply net joined in one grid
set supply_pins 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net of its kind"
    }
  }
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    lappend failures "the grid of $net has unconnected parts"
  }
}

set lines [list \
  "mode $mode" \
  "unmatched_names [llength $unmatched]" \
  "check_setup_warnings [llength $setup_warnings]" \
  "macros [llength $macros]" \
  "supply_pins $supply_pins"]
foreach failure $failures {
  lappend lines "FAIL $failure"
}
set file [open $out/ci_flow.rpt [expr {$mode eq "func" ? "w" : "a"}]]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
if {[llength $failures]} {
  error "[llength $failures] check(s) failed in $mode mode"
}
