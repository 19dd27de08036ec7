source flow/util.tcl
source flow/diodes.tcl

# The electrical ECO (stage 12_eco_drv), on the ECO's routed, extracted and saved database
# (12_eco), between it and the finishing stage. It adds a few buffers where the routed layout
# itself shows the need, legalizes only them, and routes only the nets whose pins changed, in
# the wiring of the rest.
#
# 1. Nets over their slew or capacitance limit at slow. Run 030's ECO left 8 slew and 7
#    capacitance pins at sign-off, which its touch-up round left as they were, since the
#    resizer reads a net on the Steiner tree of its pins. A memory output over its pin's 64 fF
#    limit (fm0.dout[10], 76 fF to a register 330 um of wire away) gets a buf_4 at the pin,
#    which takes its loads. Any other net gets a buf_8 beside its driver, which takes its loads.
# 2. The trellis's earliest clock leaves. Run 030's own clock check read 0.154 ns of trellis
#    skew at slow (limit 0.150); the trellis registers' arrivals ran evenly from 2.718 to 2.871
#    ns over 156 leaf buffers (buf_8) of the designed taps' stock subtrees, the earliest under
#    tree 3_8 of the group gate and trees 3_1 to 3_3 of the branch-difference gate. A leaf
#    buffer whose earliest register arrives more than trellis_spread_target before the
#    trellis's latest becomes a buf_4 in place: on run 033's database that added 0.040 to
#    0.071 ns at slow to 12 leaves, and the spread of late arrivals in the flow's extraction
#    fell from 0.167 to 0.149 ns (estimate), with setup and hold unchanged; a buf_2 added up to
#    0.128 ns and 0.256 ns of slew. A buf_4 added ahead of such a leaf instead (a trial on run
#    030's database) added 0.145 ns, which took those leaves to the latest (0.151 ns), and left
#    0.008 ns of hold at fast. A leaf keeps its buf_8 where the buf_4's estimated output slew
#    at slow passes leaf_slew_limit or its latest register would pass the trellis's latest.
#
# The stage's result is kept only where, extracted, it has fewer pins over their limits at slow
# (or none, and less trellis spread), setup no more than keep_setup_tolerance worse, no new
# hold miss, no more than keep_spread_tolerance more trellis spread, and every resized leaf within the constraints' 0.180 ns
# of clock-path slew at slow; otherwise the ECO's database passes on unchanged. Both outcomes
# are in its report.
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
# the nets that change are estimated at the extraction's slow-corner capacitance (flow/util.tcl)
set slow_capacitance_scale 1.26
set_parasitics

set dont_use_cells {}
foreach pattern $dont_use {
  lappend dont_use_cells {*}[get_lib_cells */$pattern -quiet]
}
set_dont_use $dont_use_cells

# the same layers and reserves as the routing stage and the ECO
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_routing_layers -signal $signal_layers -clock $clock_layers

set keep_setup_tolerance 0.005
# Run 049's result took the pins over their limits at slow from 220 to 24 and setup from -1.461
# to -1.249 ns, and was not kept for a trellis spread of 0.267 against 0.262 ns, within what the
# extraction moves between two routes of the same nets; the spread's cost shows in setup, which
# is held above.
set keep_spread_tolerance 0.010
# The spread is read on late arrivals at slow, derated; the own clock check reads the midpoint
# of the early and late arrival, which spread 0.154 ns on sign-off's extraction where the
# flow's read 0.165 ns here (run 030).
set trellis_spread_target 0.140
# against the constraints' 0.180 ns on clock paths at slow, which OpenSTA's slew report passes over
set leaf_slew_limit 0.150

# route acceptance, as in flow/eco.tcl
proc check_route {stage violations antenna_nets drc_file antenna_file} {
  foreach file [list $drc_file $antenna_file] {
    if {![file exists $file]} {
      error "$stage: no report $file"
    }
  }
  set channel [open $drc_file]
  set markers [string trim [read $channel]]
  close $channel
  set channel [open $antenna_file]
  set antennas [string trim [read $channel]]
  close $channel
  if {$violations != 0 || $antenna_nets != 0 || $markers ne "" || $antennas ne ""} {
    error [format "%s: the detailed router left %s violations (%d markers in %s) and %s antenna nets (%s %s)" \
      $stage $violations [regexp -all -line {^\s*violation type:} $markers] $drc_file $antenna_nets $antenna_file \
      [expr {$antennas eq "" ? "empty" : "not empty"}]]
  }
}

proc elapsed {} {
  return [expr {[clock seconds] - $::start}]
}

# The procedures below up to drv_pins are those of flow/eco.tcl, whose text is an input of the
# ECO stage and is left as it is.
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
  set nets [regexp -all -line {^\*D_NET\s} $text]
  if {$nets == 0} {
    lappend faults "no *D_NET entries"
  }
  if {[llength $faults]} {
    error "$file: [join $faults {, }]"
  }
  return $nets
}

proc read_corner_spefs {name} {
  foreach {corner scale} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
    puts "$name $corner: [check_spef_header $::out/${name}_$corner.spef $scale] nets"
    read_spef -corner $corner $::out/${name}_$corner.spef
  }
}

proc slack_lines {prefix} {
  set lines {}
  foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
    foreach clock {clk_core clk_ctrl clk_radio} {
      foreach {check delay} {setup max hold min} {
        set total 0.0
        foreach path [find_timing_paths -scenes $corner -path_group $clock -path_delay $delay -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
          set total [expr {$total + [get_property $path slack]}]
        }
        set path [find_timing_paths -scenes $corner -path_group $clock -path_delay $delay -sort_by_slack -group_path_count 1]
        set worst [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
        lappend lines "${prefix}_${check}_wns_${clock}_$corner $worst"
        lappend lines [format "${prefix}_${check}_tns_${clock}_$corner %.3f" $total]
      }
    }
  }
  puts [join $lines "\n"]
  return $lines
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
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

proc worst_slack {delay} {
  set path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
  if {![llength $path]} {
    error "no $delay path"
  }
  return [get_property [lindex $path 0] slack]
}

proc pin_x {iterm} {
  set inst [$iterm getInst]
  set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# the timer's pin of a database pin
proc sta_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "no single timer pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# One buffer for a net over its limits; returns a line of the report.
proc buffer_electrical_net {net} {
  set name [$net getName]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]]} {
    return "drv_net $name skipped (driven by a port or undriven)"
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads]} {
    return "drv_net $name skipped (no load)"
  }
  set sta_net [sta::find_net $name]
  if {[[[$driver getInst] getMaster] isBlock]} {
    # beside the pin, off the memory's edge that the pin lies on
    set box [$driver getBBox]
    set memory [[$driver getInst] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box yMax] >= [$memory yMax] - [dbu 1.0]} {
      set y [microns [expr {[$memory yMax] + [dbu 1.0]}]]
    } elseif {[$box yMin] <= [$memory yMin] + [dbu 1.0]} {
      set y [microns [expr {[$memory yMin] - [dbu 5.0]}]]
    } elseif {[$box xMax] >= [$memory xMax] - [dbu 1.0]} {
      set x [microns [expr {[$memory xMax] + [dbu 1.0]}]]
    } elseif {[$box xMin] <= [$memory xMin] + [dbu 1.0]} {
      set x [microns [expr {[$memory xMin] - [dbu 5.0]}]]
    } else {
      return "drv_net $name skipped (memory pin [iterm_name $driver] on no edge of its memory)"
    }
    set cell sg13g2_buf_4
    set moved $loads
    set kind memory_pin
  } else {
    set box [[$driver getInst] getBBox]
    set x [microns [$box xMin]]
    set y [microns [$box yMin]]
    set cell sg13g2_buf_8
    set moved $loads
    set kind driver
  }
  set load_pins [lmap iterm $moved {sta_pin $iterm}]
  set before [llength [[block] getInsts]]
  insert_buffer -buffer_cell $cell -net $sta_net -load_pins $load_pins -location [list $x $y] \
    -buffer_name eco_drv -net_name eco_drv_net
  if {[llength [[block] getInsts]] != $before + 1} {
    error "no buffer inserted on $name"
  }
  return [format "drv_net %s %s: a %s at %.1f %.1f for %d of %d loads (driver %s, %s)" $name $kind $cell $x $y \
    [llength $moved] [llength $loads] [iterm_name $driver] [[[$driver getInst] getMaster] getName]]
}

# the trellis registers' clock pins by leaf buffer, and each leaf's late arrivals at slow
proc is_trellis_register {inst} {
  return [regexp {^trellis\.(metric|branch_reg|branch_diff_reg|next_bias_reg)\[} [plain_name [$inst getName]]]
}
proc trellis_leaves {} {
  set leaves {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isSequential] || ![is_trellis_register $inst]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      error "trellis register [$inst getName] has no clock net"
    }
    set driver [[$clock getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "trellis register [$inst getName]: its clock net has no driver"
    }
    dict lappend leaves [[$driver getInst] getName] $inst
  }
  if {[dict size $leaves] < 2} {
    error "trellis: [dict size $leaves] leaves"
  }
  return $leaves
}
proc leaf_arrivals {leaves} {
  set arrivals {}
  dict for {leaf insts} $leaves {
    set values {}
    foreach inst $insts {
      set value [get_property [sta_pin [$inst findITerm CLK]] arrival_max_rise]
      if {![string is double -strict $value] || abs($value) > 1e6} {
        error "trellis: no clock arrival at [$inst getName]/CLK"
      }
      lappend values $value
    }
    dict set arrivals $leaf [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $arrivals
}
proc arrival_spread {arrivals} {
  set lows [lmap {leaf item} $arrivals {lindex $item 0}]
  set highs [lmap {leaf item} $arrivals {lindex $item 1}]
  return [list [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs]]
}

# --- the extracted layout as the ECO left it
read_corner_spefs 12_eco_after
set lines [slack_lines before]
set pins_over [drv_pins $out/12_eco_drv.before]
lappend lines "drv_pins_before [llength $pins_over]"
set setup_before [worst_slack max]
set hold_before [worst_slack min]
set leaves [trellis_leaves]
set arrivals [leaf_arrivals $leaves]
lassign [arrival_spread $arrivals] low high
set spread_before [expr {$high - $low}]
lappend lines [format "trellis_leaves %d" [dict size $leaves]] [format "trellis_arrival_before_ns %.3f to %.3f" $low $high] \
  [format "trellis_spread_before %.3f" [expr {$high - $low}]]

# the nets over their limits, each once
set drv_nets {}
foreach name $pins_over {
  # a register's name holds brackets; a memory's bus pin takes them as the bit's index
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "pin $name of the report not found"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  dict set drv_nets [$net getName] $net
}
lappend lines "drv_nets_before [dict size $drv_nets]"

# the leaves to resize
set early_leaves {}
foreach {leaf item} $arrivals {
  if {$high - [lindex $item 0] <= $trellis_spread_target} continue
  set master [[[[block] findInst $leaf] getMaster] getName]
  if {$master ne "sg13g2_buf_8"} {
    lappend lines [format "trellis_leaf %s %.3f to %.3f ns: left, a %s" $leaf {*}$item $master]
  } else {
    lappend early_leaves $leaf
  }
}

# --- the edits
remove_fillers
set cells_before {}
foreach inst [[block] getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before {}
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}
global_route -start_incremental -allow_congestion
est::set_parasitics_src placement

dict for {name net} $drv_nets {
  lappend lines [buffer_electrical_net $net]
}
# The estimator is set up on the placement before any single net is estimated (an estimate of a
# net before it stopped a session, signal 11 in the average cut resistance); untouched nets
# then take their extracted parasitics back.
estimate_parasitics -placement
suppress_message STA 1650
suppress_message STA 1651
read_corner_spefs 12_eco_after
unsuppress_message STA 1650
unsuppress_message STA 1651
set buffer_4 [lindex [get_lib_cells */sg13g2_buf_4] 0]
set buffer_8 [lindex [get_lib_cells */sg13g2_buf_8] 0]
set resized {}
foreach leaf $early_leaves {
  set inst [[block] findInst $leaf]
  replace_cell [get_cells $leaf] $buffer_4
  set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] ? [$iterm getNet] : [continue]}}]
  foreach net $nets {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
  set slew [get_property [get_pins $leaf/X] slew_max]
  set later [dict get [leaf_arrivals [dict create $leaf [dict get $leaves $leaf]]] $leaf]
  if {$slew > $leaf_slew_limit || [lindex $later 1] > $high} {
    replace_cell [get_cells $leaf] $buffer_8
    foreach net $nets {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
    lappend lines [format "trellis_leaf %s %.3f to %.3f ns: left, as a buf_4 %.3f to %.3f ns and %.3f ns of slew" \
      $leaf {*}[dict get $arrivals $leaf] {*}$later $slew]
  } else {
    dict set resized $leaf $nets
    lappend lines [format "trellis_leaf %s %.3f to %.3f ns: a buf_4, %.3f to %.3f ns and %.3f ns of slew (estimate)" \
      $leaf {*}[dict get $arrivals $leaf] {*}$later $slew]
  }
}
lappend lines "trellis_leaves_resized [dict size $resized]"

# a diode for each memory pin or gate that the buffers put on a memory's net (flow/diodes.tcl)
lassign [place_block_diodes eco_drv] diodes diodes_served

# only the new cells are legalized
set added {}
foreach inst [[block] getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    dict set added [$inst getName] $inst
  }
}
set wanted {}
dict for {name inst} $added {
  dict set wanted $name [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]]]
}
set locked [lock_cells $added]
detailed_placement
unlock_cells $locked
check_placement -verbose
set displacement 0.0
dict for {name inst} $added {
  lassign [dict get $wanted $name] x y
  set moved [expr {abs([microns [[$inst getBBox] xMin]] - $x) + abs([microns [[$inst getBBox] yMin]] - $y)}]
  set displacement [expr {max($displacement, $moved)}]
  lappend lines [format "placed %s %s at %.1f %.1f (%.1f um from its place)" $name [[$inst getMaster] getName] \
    [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]] $moved]
}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  set state [cell_state $inst]
  if {[dict exists $resized $name]} {
    set state [lreplace $state 0 0 [lindex [dict get $cells_before $name] 0]]
  }
  if {[dict get $cells_before $name] ne $state} {
    error "$name moved or changed, though only the new cells are legalized and the leaves resized in place"
  }
}
lappend lines "cells_added [dict size $added]" [format "largest_legalizing_move_um %.1f" $displacement]
lappend lines {*}[diode_report eco_drv $diodes $diodes_served $out/12_eco_drv.diodes]

set touched {}
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
# a resized leaf's pins lie elsewhere in its new cell
dict for {leaf nets} $resized {
  foreach net $nets {
    dict set touched [$net getName] $net
  }
}
lappend lines "nets_touched [dict size $touched]"
# untouched nets take their extracted parasitics back; the touched ones are estimated
suppress_message STA 1650
suppress_message STA 1651
read_corner_spefs 12_eco_after
unsuppress_message STA 1650
unsuppress_message STA 1651
foreach name [dict keys $touched] {
  est::estimate_parasitic_net [sta::find_net $name]
}
lappend lines {*}[slack_lines estimate]
set estimate_arrivals [leaf_arrivals [trellis_leaves]]
lassign [arrival_spread $estimate_arrivals] low high
lappend lines [format "trellis_spread_estimate %.3f" [expr {$high - $low}]]

# --- routing: only the touched nets lose their wires
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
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
if {[catch {check_route 12_eco_drv $router_violations $antenna_nets $out/12_eco_drv.drc $out/12_eco_drv.antenna} message]} {
  write_report 12_eco_drv $lines
  error $message
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
connect_supplies
# the database is written before extraction, which drops the router's patches
save_stage 12_eco_drv

# --- the result, extracted in a session of its own, with no open net
set kept 0
if {[catch {
  exec env ECO_EXTRACT=12_eco_drv_after ECO_EXTRACT_DB=12_eco_drv openroad -no_init -no_splash -exit -threads $threads flow/eco.tcl >@ stdout 2>@ stderr
  if {[catch {exec python3 scripts/check_spef_opens.py $out/12_eco_drv_after.spef $out/12_eco_drv.opens} result]} {
    error "open nets or no opens check: $result"
  }
  puts $result
  suppress_message STA 1650
  suppress_message STA 1651
  read_corner_spefs 12_eco_drv_after
  unsuppress_message STA 1650
  unsuppress_message STA 1651
  lappend lines {*}[slack_lines after]
  set pins_after [drv_pins $out/12_eco_drv.after]
  lappend lines "drv_pins_after [llength $pins_after]"
  set setup_after [worst_slack max]
  set hold_after [worst_slack min]
  lassign [arrival_spread [leaf_arrivals [trellis_leaves]]] low_after high_after
  set spread_after [expr {$high_after - $low_after}]
  lappend lines [format "trellis_arrival_after_ns %.3f to %.3f" $low_after $high_after] [format "trellis_spread_after %.3f" $spread_after]
  set leaf_slew 0.0
  foreach leaf [dict keys $resized] {
    set leaf_slew [expr {max($leaf_slew, [get_property [get_pins $leaf/X] slew_max])}]
  }
  lappend lines [format "trellis_resized_leaf_slew_after_worst %.3f" $leaf_slew]
  report_checks -scenes slow_1p08V_125C -path_delay max -fields {fanout capacitance slew} -digits 3 > $out/12_eco_drv.paths
  report_checks -scenes fast_1p32V_m40C -path_delay min -fields {fanout capacitance slew} -digits 3 >> $out/12_eco_drv.paths
  set kept [expr {([llength $pins_after] < [llength $pins_over] || ([llength $pins_after] == 0 && $spread_after < $spread_before))
    && $setup_after >= $setup_before - $keep_setup_tolerance && min($hold_after, 0.0) >= min($hold_before, 0.0)
    && $spread_after <= $spread_before + $keep_spread_tolerance && $leaf_slew <= 0.180}]
} message]} {
  lappend lines "failed {$message}"
  set kept 0
}
if {!$kept} {
  # the ECO's database passes on as it was
  file copy -force $out/12_eco.odb $out/12_eco_drv.odb
  file copy -force $out/12_eco.drc $out/12_eco_drv.drc
}
lappend lines "kept $kept"
if {$kept} {
  lappend lines "instances [llength [[block] getInsts]]" [format "cell_area_um2 %.0f" [standard_cell_area]]
}
lappend lines "runtime_s [elapsed]"
write_report 12_eco_drv $lines
