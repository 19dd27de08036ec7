# usage: tclsh tests/eco/keep_rule.tcl BEFORE.figures AFTER.figures
# The timing ECO's keep rule on the figures of a routed database and of its ECO result, and on
# results made worse here by one figure at a time.
source [file join [file dirname [info script]] procs.tcl]
load_procs flow/eco.tcl {read_figures keep_decision}
lassign $argv before_file after_file
set work [file join [file dirname $after_file] worse]
file mkdir $work

set before [read_figures $before_file]
set after [read_figures $after_file]
set result [expect "as run" ok {keep_decision $before $after}]
puts [join [lindex $result 1] "\n"]
if {[lindex $result 0] != 1} {
  puts "FAIL as run: passed on"
  incr failures
}

# each worse result goes through a figures file, as the stage reads it
proc worse {name key value} {
  set figures [dict replace $::after $key $value]
  set path [file join $::work $name.figures]
  set file [open $path w]
  dict for {figure number} $figures {
    puts $file "$figure $number"
  }
  close $file
  set result [expect "$name decided" ok {keep_decision $::before [read_figures $path]}]
  set verdict [lindex $result 1 end]
  if {[lindex $result 0] != 0 || ![string match "eco_result passed_on*$key*" $verdict]} {
    puts "FAIL $name: [lindex $result 0], $verdict"
    incr ::failures
  } else {
    puts "PASS $name: $verdict"
  }
}
proc less {value step} {
  return [format %.3f [expr {min($value, 0.0) - $step}]]
}
worse setup_slow setup_wns_slow_1p08V_125C [less [dict get $before setup_wns_slow_1p08V_125C] 0.001]
worse hold_fast hold_wns_fast_1p32V_m40C [less [dict get $before hold_wns_fast_1p32V_m40C] 0.001]
worse slew_slow slew_pins_slow_1p08V_125C [expr {[dict get $before slew_pins_slow_1p08V_125C] + 1}]
worse capacitance_fast capacitance_pins_fast_1p32V_m40C [expr {[dict get $before capacitance_pins_fast_1p32V_m40C] + 1}]

expect "figure missing" error {keep_decision $before [dict remove $after hold_wns_slow_1p08V_125C]}
expect "figure unparsed" error {
  set path [file join $work unparsed.figures]
  set file [open $path w]
  puts $file "setup_wns_slow_1p08V_125C -0.6 ns"
  close $file
  read_figures $path
}
exit [expr {$failures ? 1 : 0}]
