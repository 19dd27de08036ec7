foreach {name value} {OUT build/effingham_eq THREADS 4} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source flow/util.tcl
package require json

set views $out/views
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set config [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "signoff/effingham_eq.toml"}]
set failures {}
set lines {}

proc fail {text} {
  puts "FAIL $text"
  lappend ::failures $text
  lappend ::lines "FAIL $text"
}

proc note {text} {
  puts $text
  lappend ::lines $text
}

# bit names of a port, the range as written in the port list
proc port_bits {name range} {
  if {$range eq "\[0:0\]"} {
    return [list $name]
  }
  regexp {^\[(\d+):(\d+)\]$} $range -> left right
  set bits {}
  for {set bit [expr {max($left, $right)}]} {$bit >= min($left, $right)} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# RTL ports, elaborated with the kit's cells and memories as black boxes
if {[info exists ::env(RTL)] && [string trim $::env(RTL)] ne ""} {
  set rtl $::env(RTL)
} else {
  set file [open design.json]
  set rtl [dict get [json::json2dict [read $file]] files]
  close $file
}
set port_file [file tempfile port_path]
close $port_file
set script "read_liberty -lib $cell_lib_slow [join $sram_libs_slow { }]; read_slang [join $rtl { }] --top $design; tee -q -o $port_path portlist $design"
exec -ignorestderr yosys -q -p $script
set file [open $port_path]
set port_text [read $file]
close $file
file delete $port_path
set rtl_ports {}
foreach line [split $port_text "\n"] {
  set line [string trim $line]
  if {$line eq "" || $line eq "module $design"} continue
  if {![regexp {^(input|output|inout) (\[\d+:\d+\]) (\S+)$} $line -> direction range name]} {
    error "unparsed port line from Yosys: '$line'"
  }
  foreach bit [port_bits $name $range] {
    dict set rtl_ports $bit [string toupper $direction]
  }
}
if {![dict size $rtl_ports]} {
  error "Yosys gave no ports for $design"
}
note "rtl: [dict size $rtl_ports] port bits from [llength $rtl] files"

# ports that the flow may add, from the sign-off configuration's inserted entries
set file [open $config]
set config_text [read $file]
close $file
set inserted {}
set sections [regexp -all -inline -line {^\[\[inserted\]\](?:\n(?!\[).*)*} $config_text]
if {![llength $sections]} {
  error "$config has no \[\[inserted\]\] entry"
}
foreach section $sections {
  if {![regexp {\nports\s*=\s*\[([^\]]*)\]} $section -> list]} {
    error "an \[\[inserted\]\] entry of $config has no ports list"
  }
  foreach {- pattern} [regexp -all -inline {"([^"]*)"} $list] {
    lappend inserted $pattern
  }
}
note "inserted port patterns: [join $inserted {, }]"

# one view's pins against the RTL's ports
proc compare {view pins} {
  set extra {}
  foreach pin [lsort -dictionary [dict keys $pins]] {
    if {![dict exists $::rtl_ports $pin]} {
      set allowed 0
      foreach pattern $::inserted {
        if {[string match $pattern $pin]} {
          set allowed 1
        }
      }
      if {$allowed} {
        lappend extra $pin
      } else {
        fail "$view: pin $pin is not a port of the RTL"
      }
    } elseif {[dict get $pins $pin] ne [dict get $::rtl_ports $pin]} {
      fail "$view: pin $pin is [dict get $pins $pin] but [dict get $::rtl_ports $pin] in the RTL"
    }
  }
  foreach port [lsort -dictionary [dict keys $::rtl_ports]] {
    if {![dict exists $pins $port]} {
      fail "$view: RTL port $port is missing"
    }
  }
  set text "$view: [dict size $pins] pins"
  if {[llength $extra]} {
    append text ", [llength $extra] inserted by the flow"
  }
  note $text
}

# netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $cell_lib_slow
foreach lib $sram_libs_slow {
  read_liberty $lib
}
read_verilog $views/$design.v
link_design $design
set pins {}
foreach bterm [[block] getBTerms] {
  dict set pins [$bterm getName] [$bterm getIoType]
}
compare "netlist $design.v" $pins

# abstract: signal pins with shapes, supply pins, and obstructions on every signal layer
set lef_libs_before [llength [[ord::get_db] getLibs]]
read_lef $views/$design.lef
set lef_lib [lindex [[ord::get_db] getLibs] end]
if {[llength [[ord::get_db] getLibs]] != $lef_libs_before + 1 || [set master [$lef_lib findMaster $design]] eq "NULL"} {
  error "$views/$design.lef holds no macro $design"
}
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  set shapes 0
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
  if {!$shapes} {
    fail "abstract: pin [$mterm getName] has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict lappend supplies [$mterm getSigType] [$mterm getName]
  } else {
    dict set pins [$mterm getName] [$mterm getIoType]
  }
}
compare "abstract $design.lef" $pins
foreach type {POWER GROUND} {
  if {![dict exists $supplies $type]} {
    fail "abstract: no [string tolower $type] pin"
  }
}
note "abstract: supply pins [join [concat {*}[dict values $supplies]] {, }]"
set obstructed {}
foreach box [$master getObstructions] {
  dict set obstructed [[$box getTechLayer] getName] 1
}
set signal_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  lappend signal_layers [$layer getName]
  if {[$layer getName] eq $max_signal_layer} break
}
foreach layer $signal_layers {
  if {![dict exists $obstructed $layer]} {
    fail "abstract: no obstruction on $layer"
  }
}
note "abstract: obstructions on [join [dict keys $obstructed] {, }]"

# timing models, one library per corner
foreach corner $corners {
  read_liberty $views/${design}_$corner.lib
  set library [sta::find_liberty ${design}_$corner]
  if {$library eq "NULL" || [set cell [$library find_liberty_cell $design]] eq "NULL"} {
    error "$views/${design}_$corner.lib holds no cell $design in a library ${design}_$corner"
  }
  set pins {}
  set model_supplies {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set bits [list $port]
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [$members next]
      }
      $members finish
    }
    foreach bit $bits {
      set direction [sta::liberty_port_direction $bit]
      switch $direction {
        input { dict set pins [$bit name] INPUT }
        output { dict set pins [$bit name] OUTPUT }
        bidirect { dict set pins [$bit name] INOUT }
        power { dict set model_supplies [$bit name] POWER }
        ground { dict set model_supplies [$bit name] GROUND }
        default { fail "model $corner: pin [$bit name] has direction $direction" }
      }
    }
  }
  $ports finish
  compare "model ${design}_$corner.lib" $pins
  foreach type {POWER GROUND} {
    set names [lsort [dict keys [dict filter $model_supplies value $type]]]
    set expected [lsort [expr {[dict exists $supplies $type] ? [dict get $supplies $type] : {}}]]
    if {$names ne $expected} {
      fail "model $corner: [string tolower $type] pins '$names', the abstract has '$expected'"
    }
  }
}

set verdict [expr {[llength $failures] ? "views FAIL: [llength $failures] differences" : "views PASS"}]
puts $verdict
lappend lines $verdict
set file [open $out/views.rpt w]
puts $file [join $lines "\n"]
close $file
if {[llength $failures]} {
  exit 1
}
