source flow/util.tcl

# A second ECO pass, a trial stage outside the chain to GDS (make eco_drv), on the first pass's
# routed and extracted database (12_eco). The first pass repairs design rules on placement
# estimates of the nets that it touches; where a net crosses row M, the memories close Metal2
# and Metal4 over their whole area, so the router takes the net round through a channel. Run
# 021's first pass left 147 slew and 13 capacitance misses at the slow corner at sign-off
# (154 pins in the flow's extraction), most of them on such nets (corr_tb_addr[5], from band A
# at y = 232 um to a gate at y = 436 um: 0.512 pF of wire, 3.29 ns of slew on a sdfrbpq_1;
# hold buffers of the first pass driving 0.53 pF). The resizer, which buffers on the Steiner
# tree of the pins, reads those nets as short and leaves them. Here each net with a slew or
# capacitance miss on the extracted layout gets a buf_8 beside its driver, which takes the
# loads more than 40 um away, so that the long wire has a strong driver. Setup, design rules
# and hold are then repaired as in the first pass, and the block is routed again as there.
# Run 022 estimated -0.89 ns of setup once the sized cells were legalized (-0.443 before) and
# was stopped during routing; this stage has not been run to its end.
set start [clock seconds]
set ::clock_tree_built 1
define_corners slow_1p08V_125C fast_1p32V_m40C
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty -corner slow_1p08V_125C $cell_lib_slow
foreach lib $sram_libs_slow {
  read_liberty -corner slow_1p08V_125C $lib
}
read_liberty -corner fast_1p32V_m40C $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner fast_1p32V_m40C $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
read_db $out/12_eco.odb
read_flow_constraints
set slow_capacitance_scale 1.26
set_parasitics

set dont_use_cells {}
foreach pattern $dont_use {
  lappend dont_use_cells {*}[get_lib_cells */$pattern -quiet]
}
set_dont_use $dont_use_cells

set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05
set_routing_layers -signal $signal_layers -clock $clock_layers

proc elapsed {} {
  return [expr {[clock seconds] - $::start}]
}

# the corner files of an extraction, with the same header check as the first pass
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
  if {[regexp -all -line {^\*D_NET\s} $text] == 0} {
    lappend faults "no *D_NET entries"
  }
  if {[llength $faults]} {
    error "$file: [join $faults {, }]"
  }
}
proc read_corner_spefs {name} {
  foreach {corner scale} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
    check_spef_header $::out/${name}_$corner.spef $scale
    read_spef -corner $corner $::out/${name}_$corner.spef
  }
}

proc slack_lines {prefix} {
  set lines {}
  foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
    foreach clock {clk_core clk_ctrl clk_radio} {
      foreach {check delay} {setup max hold min} {
        set path [find_timing_paths -scenes $corner -path_group $clock -path_delay $delay -sort_by_slack -group_path_count 1]
        set worst [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
        lappend lines "${prefix}_${check}_wns_${clock}_$corner $worst"
      }
    }
  }
  puts [join $lines "\n"]
  return $lines
}

# Pins over their slew or capacitance limit at the slow corner, from the timer's report. A
# line of the report that is neither a heading nor a pin fails the stage.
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
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

read_corner_spefs 12_eco_after
set lines [slack_lines before]
set before_pins [drv_pins $out/12_eco_drv.before]
lappend lines "drv_pins_before [llength $before_pins]"

remove_fillers
set cells_before {}
foreach inst [[block] getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
global_route -start_incremental -allow_congestion
est::set_parasitics_src placement
rename design_is_routed design_is_routed_by_wires
proc design_is_routed {args} {
  return 0
}

# the nets of the missing pins, each once; clock nets and port nets (the port buffers' own) are
# left to the trees and the resizer
set nets {}
foreach name $before_pins {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [[block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    set inst [[block] findInst $inst_name]
  }
  if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]] eq "NULL"} {
    error "pin $name of the report not found"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "pin $name of the report is not connected"
  }
  if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} continue
  dict set nets [$net getName] $net
}
set buffered 0
set moved_loads 0
proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc sta_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}
dict for {name net} $nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "net $name has no driver"
  }
  lassign [iterm_xy $driver] dx dy
  set far {}
  set all {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [iterm_xy $iterm] lx ly
    lappend all [sta_pin $iterm]
    if {abs($lx - $dx) + abs($ly - $dy) > [dbu 40.0]} {
      lappend far [sta_pin $iterm]
    }
  }
  if {![llength $far]} {
    set far $all
  }
  set sta_net [get_nets -of_objects [sta_pin $driver]]
  insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_net -load_pins $far \
    -location [list [microns $dx] [microns $dy]] -buffer_name drv_buffer
  incr buffered
  incr moved_loads [llength $far]
}
lappend lines "drv_nets $buffered" "drv_loads_moved $moved_loads"
if {[llength $before_pins] && !$buffered} {
  error "no net buffered for [llength $before_pins] pins over their limits"
}

# setup by sizing, then design rules and hold twice, as in the first pass
repair_timing -setup -setup_margin 0.0 -max_passes 3 -sequence "sizeup,swap"
with_test_inputs_free {repair_design -slew_margin 10 -cap_margin 10}
with_scan_enable_free {repair_timing -hold -hold_margin 0.05}
with_test_inputs_free {repair_design -slew_margin 10 -cap_margin 10}
with_scan_enable_free {repair_timing -hold -hold_margin 0.05}
rename design_is_routed {}
rename design_is_routed_by_wires design_is_routed

set changed_cells {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    dict set changed_cells $name 1
  }
}
set locked [lock_cells $changed_cells]
detailed_placement
unlock_cells $locked
check_placement -verbose
set added 0
foreach name [dict keys $changed_cells] {
  if {![dict exists $cells_before $name]} {
    incr added
  }
}
lappend lines "cells_added $added" "cells_changed [dict size $changed_cells]"
lappend lines {*}[slack_lines estimate]

# every signal net loses its wires and the block is routed again, as in the first pass
global_route -end_incremental -allow_congestion
set rerouted 0
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
lappend lines "nets_rerouted $rerouted"
tee -variable global_log [list global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $out/12_eco_drv.congestion -verbose]
set overflow none
foreach line [split $global_log "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
    set overflow $total
  }
}
if {$overflow eq "none"} {
  error "no overflow total in the global route's report"
}
lappend lines "global_route_overflow $overflow"
if {$overflow > 0} {
  write_report 12_eco_drv $lines
  error "global route: overflow $overflow"
}
set locked [lock_cells {}]
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -allow_congestion
unlock_cells $locked
check_placement -verbose
set_thread_count $threads
detailed_route -output_drc $out/12_eco_drv.drc -verbose 1
set antenna_rounds 0
set antenna_nets [check_antennas -report_file $out/12_eco_drv.antenna]
while {$antenna_nets && $antenna_rounds < 3} {
  set locked [lock_cells {}]
  repair_antennas sg13g2_antennanp -iterations 5 -allow_congestion
  unlock_cells $locked
  detailed_route -output_drc $out/12_eco_drv.drc -verbose 1
  incr antenna_rounds
  set antenna_nets [check_antennas -report_file $out/12_eco_drv.antenna]
}
set router_violations [drt::detailed_route_num_drvs]
lappend lines "antenna_rounds $antenna_rounds" "antenna_nets $antenna_nets" "router_violations $router_violations" "routed_s [elapsed]"
if {$router_violations > 0 || $antenna_nets > 0} {
  write_report 12_eco_drv $lines
  error "detailed route: $router_violations violations, $antenna_nets antenna nets"
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
connect_supplies
save_stage 12_eco_drv

# extraction in a session of its own, and no net may be open
exec env ECO_EXTRACT=12_eco_drv_after ECO_EXTRACT_DB=12_eco_drv openroad -no_init -no_splash -exit -threads $threads flow/eco.tcl >@ stdout 2>@ stderr
if {[catch {exec python3 scripts/check_spef_opens.py $out/12_eco_drv_after.spef $out/12_eco_drv.opens} result]} {
  error "open nets after the second pass, or the check did not run: $result"
}
puts $result
suppress_message STA 1650
suppress_message STA 1651
read_corner_spefs 12_eco_drv_after
unsuppress_message STA 1650
unsuppress_message STA 1651
lappend lines {*}[slack_lines after]
lappend lines "drv_pins_after [llength [drv_pins $out/12_eco_drv.after]]"
report_checks -scenes slow_1p08V_125C -path_delay max -fields {fanout capacitance slew} -digits 3 > $out/12_eco_drv.paths
report_checks -scenes fast_1p32V_m40C -path_delay min -fields {fanout capacitance slew} -digits 3 >> $out/12_eco_drv.paths
lappend lines "instances [llength [[block] getInsts]]" [format "cell_area_um2 %.0f" [standard_cell_area]] "runtime_s [elapsed]"
write_report 12_eco_drv $lines
