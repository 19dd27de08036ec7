foreach {name value} {OUT build/effingham_eq THREADS 8} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source flow/util.tcl
read_kit
read_db $::env(PICTURE_DB)

# one line per cell: its class (memory, trellis loop, spare, clock, other) and its box
set loop {}
foreach inst [trellis_loop_cells] {
  dict set loop $inst 1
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
    set class other
  } else {
    continue
  }
  puts $file "$class [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
