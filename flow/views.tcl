source flow/util.tcl

set ::clock_tree_built 1
set views $out/views
set view $::env(VIEW)

# liberty of each corner by the kit's names; the memories have no -40 C corner, so the fast
# corner takes their -55 C view
set corner_libs {}
foreach {corner cells memories} {
  slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m40C fast_1p32V_m55C
} {
  set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib]
  foreach master $sram_masters {
    lappend libs $kit/sg13g2_sram/lib/${master}_$memories.lib
  }
  dict set corner_libs $corner $libs
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}

# abstract and netlist
if {$view eq "abstract"} {
  read_db $out/final.odb
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/$design.v
  exit
}

# Constraints of a mode as sign-off reads them, with every corner loaded, so that each port
# delay refers to the register nearest the mean clock arrival at all three corners.
if {$view eq "constraints"} {
  set mode $::env(VIEW_MODE)
  define_corners {*}[dict keys $corner_libs]
  dict for {corner libs} $corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
  read_db $out/final.odb
  dict for {corner libs} $corner_libs {
    read_spef -corner $corner $out/final_$corner.spef
  }
  read_sdc constraints/$mode.sdc
  write_sdc -no_timestamp $views/${design}_$mode.sdc

  # OpenSTA cannot take a driving cell off a port once it is set, so the timing models are
  # written from a copy of the functional constraints without those lines
  if {$mode eq "func"} {
    set file [open $views/${design}_$mode.sdc]
    set lines [split [read $file] "\n"]
    close $file
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    set removed [expr {[llength $lines] - [llength $kept]}]
    if {$removed == 0} {
      error "no set_driving_cell line in $views/${design}_$mode.sdc"
    }
    if {[lsearch -regexp $kept {set_driving_cell}] >= 0} {
      error "set_driving_cell left in the model constraints, in a form this script does not remove"
    }
    file mkdir $views/model
    set file [open $views/model/${design}_func_undriven.sdc w]
    puts -nonewline $file [join $kept "\n"]
    close $file
    puts "model constraints: $removed set_driving_cell lines removed"
  }
  exit
}

# A timing model is written in a session with its corner alone. With several corners loaded,
# every model takes the slow corner's clock-to-output and the fast one hides hold misses.
if {$view eq "model"} {
  set corner $::env(VIEW_CORNER)
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  read_db $out/final.odb
  read_sdc $views/model/${design}_func_undriven.sdc
  read_spef $out/final_$corner.spef
  set model $views/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $model

  # write_timing_model gives the supply ports as plain inputs without timing, so they are
  # rewritten as supply pins at the corner's voltage, as the kit's memory views have them
  set file [open $model]
  set text [read $file]
  close $file
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
    error "$model has no nominal voltage"
  }
  set voltage_maps {}
  foreach net [[block] getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    set type [expr {[$net getSigType] eq "POWER" ? "primary_power" : "primary_ground"}]
    set level [expr {[$net getSigType] eq "POWER" ? $voltage : 0.0}]
    set plain "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0.\]+;\\s*\\}"
    if {[regsub $plain $text "pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : $name;\n    }" text] != 1} {
      error "$model: supply $name is not a single plain input pin"
    }
    append voltage_maps "  voltage_map ($name, $level);\n"
  }
  if {$voltage_maps eq ""} {
    error "the database has no supply net"
  }
  regsub {\n(\s*nom_voltage\s*:[^;]*;\n)} $text "\n\\1$voltage_maps" text
  set file [open $model w]
  puts -nonewline $file $text
  close $file
  exit
}

error "unknown view '$view'"
