# usage: tclsh tests/eco/check_route.tcl OUT
# Each ECO script's route acceptance on the routed stage's own marker and antenna reports and
# on bad ones written here.
source [file join [file dirname [info script]] procs.tcl]
set out [lindex $argv 0]
set work [file join $out route_check]
file mkdir $work

set markers [file join $work markers.drc]
set file [open $markers w]
puts $file "violation type: Short"
puts $file "\tsrcs: net1001 net1002"
puts $file "\tbbox = ( 512.16, 318.57 ) - ( 512.36, 318.77 ) on Layer Metal2"
close $file
set antennas [file join $work antenna.rpt]
set file [open $antennas w]
puts $file "Net: net1001"
close $file

foreach script {flow/eco.tcl flow/eco_drv.tcl flow/eco_revb.tcl} {
  load_procs $script check_route
  set channel [open $script]
  set calls [regexp -all -line {^\s*(if \{\[catch \{)?check_route \S+ } [read $channel]]
  close $channel
  if {$calls == 0} {
    puts "FAIL $script: check_route is never called"
    incr failures
  }
  set drc [file join $out 11_route.drc]
  set antenna [file join $out 11_route.antenna]
  expect "$script clean route" ok {check_route test 0 0 $drc $antenna}
  expect "$script router count" error {check_route test 1 0 $drc $antenna}
  expect "$script marker report" error {check_route test 0 0 $markers $antenna}
  expect "$script antenna count" error {check_route test 0 1 $drc $antenna}
  expect "$script antenna report" error {check_route test 0 0 $drc $antennas}
  expect "$script missing report" error {check_route test 0 0 [file join $work none.drc] $antenna}
}
exit [expr {$failures ? 1 : 0}]
