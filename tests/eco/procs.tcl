# Reads the named procs out of a flow script and defines them here, so that a test runs them
# exactly as the script has them, without the session around them.
proc load_procs {script names} {
  set channel [open $script]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach name $names {
    set start [lsearch -glob $lines "proc $name *"]
    if {$start < 0} {
      error "$script has no proc $name"
    }
    set text ""
    foreach line [lrange $lines $start end] {
      append text $line "\n"
      if {[info complete $text]} break
    }
    uplevel #0 $text
  }
}

set failures 0
proc expect {label wanted script} {
  set failed [catch {uplevel 1 $script} result]
  set outcome [expr {$failed ? "error" : "ok"}]
  set message [expr {$failed ? " ([lindex [split $result "\n"] 0])" : ""}]
  if {$outcome eq $wanted} {
    puts "PASS $label: $outcome$message"
  } else {
    puts "FAIL $label: $outcome, not $wanted$message"
    incr ::failures
  }
  return $result
}
