foreach {name value} {OUT build/effingham_eq THREADS 8} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source flow/util.tcl
read_kit
read_db $::env(PICTURE_DB)

# one line per cell: its class and its box. Cells take the deepest unit of the netlist that
# holds them; loop cells, spares and clock cells their own class.
set loop {}
foreach inst [trellis_loop_cells] {
  dict set loop $inst 1
}
set unit_types {}
set unit_file [open $out/1_synth.units]
foreach line [split [string trim [read $unit_file]] "\n"] {
  dict set unit_types [lindex $line 0] [lindex $line 1]
}
close $unit_file
set unit_classes {
  eq_correlator correlator eq_input input eq_bmu bmu eq_llr llr eq_llr_out output eq_passthru passthru
  eq_sequencer control eq_regs control eq_reset_sync control eq_acs acs
  eq_sram_256x32 wrapper eq_sram_256x48 wrapper eq_sram_256x64 wrapper
}
proc unit_class {name} {
  set parts [split [plain_name $name] .]
  for {set depth [expr {[llength $parts] - 1}]} {$depth > 0} {incr depth -1} {
    set path [join [lrange $parts 0 [expr {$depth - 1}]] .]
    if {[dict exists $::unit_types $path] && [dict exists $::unit_classes [dict get $::unit_types $path]]} {
      return [dict get $::unit_classes [dict get $::unit_types $path]]
    }
  }
  return other
}
set file [open $::env(PICTURE_CELLS) w]
set die [[block] getDieArea]
puts $file "die [$die xMax] [$die yMax]"
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set class memory
  } elseif {[dict exists $loop $inst]} {
    set class loop
  } elseif {[string match spare_* [$inst getName]]} {
    set class spare
  } elseif {[string match clk* [$inst getName]] || [string match sg13g2_*lgcp* [$master getName]]} {
    set class clock
  } elseif {[is_standard_cell $inst]} {
    set class [unit_class [$inst getName]]
  } else {
    continue
  }
  puts $file "$class [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
