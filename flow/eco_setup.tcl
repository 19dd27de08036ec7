source flow/util.tcl
source flow/eco_common.tcl

# The setup ECO (stage 12_eco_setup), on the electrical ECO's routed database (12_eco_drv),
# between it and the finishing stage. It sizes cells up and swaps the inputs of commutative
# pins on the paths that miss setup in the extracted layout, adds and removes no cell, places
# only the resized cells again (every other cell stays where it is), and routes only the nets
# whose pins moved, in the wiring of the rest.
#
# The ECO stage's setup repair on the extracted layout stops after three passes over the
# failing endpoints. On run 040's electrical ECO database, with sign-off's Liberty files and
# the flow's extraction (which read -0.477 ns, as sign-off did), three passes of sizing and
# pin swaps took the estimate to -0.224 ns (50 cells) and passes until no progress to -0.008
# ns (98 cells): the trellis loop's worst paths end in weak gates (a nand3_1 on 51 fF of wire
# at 0.75 ns of slew, 0.87 ns of delay) that sizing reaches (design review F26).
#
# A resized cell is placed again alone, every other cell locked, at the nearest legal site of
# its new width. Where that is more than max_move_um from its old place, the cell takes back
# its old master and place, and the sizing is estimated again. Clock-tree cells are not sized
# (the resizer leaves clock nets alone), and no clock net loses its wires unless a register
# on it was resized.
#
# The result is kept only where, extracted in a session of its own with no open net, setup at
# slow is at least keep_min_gain better than the input's, hold misses no more than the input's
# at any corner the flow times, and no more pins are over their slew or capacitance limit at
# slow; otherwise the electrical ECO's database passes on unchanged. Both outcomes are in the
# stage's report.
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
read_liberty -corner fast_1p32V_m40C [cell_lib fast_1p32V_m40C]
foreach master $sram_masters {
  read_liberty -corner fast_1p32V_m40C $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
read_db $out/12_eco_drv.odb
read_flow_constraints
# the nets that change are estimated at the extraction's slow-corner capacitance (flow/util.tcl)
set slow_capacitance_scale 1.26
set_parasitics

set dont_use_cells {}
foreach pattern $dont_use {
  lappend dont_use_cells {*}[get_lib_cells */$pattern -quiet]
}
set_dont_use $dont_use_cells

# the same layers and reserves as the routing stage and the ECOs
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_routing_layers -signal $signal_layers -clock $clock_layers

set keep_min_gain 0.010
set max_move_um 25.0
# The resizer judges a resized cell's nets on their extracted parasitics (the source
# "detailed_routing" keeps them), since a cell sized in place keeps its wires but for a few
# microns at its pins. On Steiner estimates of those nets (the source "placement", at 1.26
# times the capacitance at slow), a trial on run 040's electrical ECO database estimated
# -0.402 ns and its extraction read -0.576 ns: the routes of these nets in the dense trellis
# are longer than their Steiner trees.
set parasitics_src detailed_routing

proc elapsed {} {
  return [expr {[clock seconds] - $::start}]
}

# a figure of an earlier stage's report; a missing report or line stops the stage
proc report_value {stage key} {
  set file $::out/$stage.rpt
  if {![file exists $file]} {
    error "$file: no such report"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$key (\\S+)\$" $text -> value]} {
    error "$file: no line '$key'"
  }
  return $value
}

# The input's extraction: the electrical ECO's own where it kept its result; otherwise its
# database is the ECO's, whose extraction it is.
set drv_kept [report_value 12_eco_drv kept]
if {$drv_kept ni {0 1}} {
  error "12_eco_drv.rpt: kept is '$drv_kept'"
}
set input_spef [expr {$drv_kept ? "12_eco_drv_after" : "12_eco_after"}]
set lines [list "input 12_eco_drv (its electrical edits kept: $drv_kept), extraction $input_spef"]

proc pass_input_on {lines why} {
  lappend lines "kept 0" "reason $why"
  file copy -force $::out/12_eco_drv.odb $::out/12_eco_setup.odb
  file copy -force $::out/12_eco_drv.drc $::out/12_eco_setup.drc
  foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
    file copy -force $::out/${::input_spef}_$corner.spef $::out/12_eco_setup_after_$corner.spef
  }
  lappend lines "runtime_s [elapsed]"
  write_report 12_eco_setup $lines
  exit
}

# --- the extracted layout as the electrical ECO left it
read_corner_spefs $input_spef
lappend lines {*}[slack_lines before]
set pins_over [drv_pins $out/12_eco_setup.before]
lappend lines "drv_pins_before [llength $pins_over]"
set setup_before [worst_slack max]
set hold_before [worst_slack min]
report_checks -scenes slow_1p08V_125C -path_delay max -fields {fanout capacitance slew} -digits 3 > $out/12_eco_setup.before_paths
if {$setup_before >= 0.0} {
  pass_input_on $lines "setup is met"
}

# --- sizing on the extracted layout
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
est::set_parasitics_src $parasitics_src
rename design_is_routed design_is_routed_by_wires
proc design_is_routed {args} {
  return 0
}

proc resized_cells {cells_before} {
  set resized {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      error "$name was added, though the setup ECO only sizes"
    }
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      dict set resized $name $inst
    }
  }
  if {[llength [[block] getInsts]] != [dict size $cells_before]} {
    error "cells were removed, though the setup ECO only sizes"
  }
  return $resized
}
proc find_cell {name} {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $cell] != 1} {
    set cell [get_cells -quiet $name]
  }
  if {[llength $cell] != 1} {
    error "cell $name not found"
  }
  return $cell
}

# --- sizing, and the resized cells placed again alone; a cell that would move too far takes
# back its old size and is left alone by the next sizing round
set reverted {}
set rounds 0
set sizing 1
while 1 {
  incr rounds
  if {$sizing} {
    repair_timing -setup -setup_margin 0.0 -sequence "sizeup,swap"
    lappend lines [format "round %d sizing estimate %.3f" $rounds [worst_slack max]]
  }
  set resized [resized_cells $cells_before]
  set locked [lock_cells $resized]
  detailed_placement
  unlock_cells $locked
  set far {}
  dict for {name inst} $resized {
    lassign [lindex [dict get $cells_before $name] 1] x0 y0
    lassign [$inst getLocation] x1 y1
    set moved [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {$moved > $max_move_um} {
      dict set far $name $moved
    }
  }
  lappend lines "round $rounds resized [dict size $resized] too_far [dict size $far]"
  if {![dict size $far]} break
  if {$rounds == 6} {
    error "[dict size $far] resized cells still over $max_move_um um from their places after $rounds rounds"
  }
  dict for {name moved} $far {
    set master [lindex [dict get $cells_before $name] 0]
    lappend lines [format "reverted %s to %s: %.1f um from its place as a %s" $name $master $moved \
      [[[dict get $resized $name] getMaster] getName]]
    set cell [find_cell $name]
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    set_dont_touch $cell
    dict set reverted $name $moved
  }
  # every changed cell goes back to its old place before the next round
  foreach name [concat [dict keys $far] [dict keys $resized]] {
    set inst [[block] findInst $name]
    lassign [dict get $cells_before $name] master location orient
    $inst setOrient $orient
    $inst setLocation {*}$location
  }
  # after three sizing rounds, the far cells are only taken back
  if {$rounds >= 3} {
    set sizing 0
  }
}
foreach name [dict keys $reverted] {
  unset_dont_touch [find_cell $name]
}
rename design_is_routed {}
rename design_is_routed_by_wires design_is_routed
check_placement -verbose
set displacement 0.0
dict for {name inst} $resized {
  lassign [lindex [dict get $cells_before $name] 1] x0 y0
  lassign [$inst getLocation] x1 y1
  set moved [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set displacement [expr {max($displacement, $moved)}]
}
# every other cell stands exactly where it stood
dict for {name state} $cells_before {
  if {[dict exists $resized $name]} continue
  set inst [[block] findInst $name]
  if {[cell_state $inst] ne $state} {
    error "$name moved or changed, though only the resized cells are placed again"
  }
}
lappend lines "rounds $rounds" "cells_reverted [dict size $reverted]" "cells_kept_resized [dict size $resized]" \
  [format "largest_move_um %.1f" $displacement]
dict for {name inst} $resized {
  lappend lines "resized $name [lindex [dict get $cells_before $name] 0] -> [[$inst getMaster] getName]"
}

set touched {}
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
    continue
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $resized [[$iterm getInst] getName]]} {
      dict set touched $name $net
      break
    }
  }
}
set clock_nets 0
dict for {name net} $touched {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
}
lappend lines "nets_touched [dict size $touched]" "clock_nets_touched $clock_nets"
# every net takes its extracted parasitics back; on Steiner estimates the touched ones are
# estimated again from the new placement
suppress_message STA 1650
suppress_message STA 1651
read_corner_spefs $input_spef
unsuppress_message STA 1650
unsuppress_message STA 1651
if {$parasitics_src eq "placement"} {
  foreach name [dict keys $touched] {
    est::estimate_parasitic_net [sta::find_net $name]
  }
}
lappend lines {*}[slack_lines estimate]
set setup_estimate [worst_slack max]
lappend lines [format "setup_estimate %.3f" $setup_estimate]
if {![dict size $resized] || $setup_estimate < $setup_before + $keep_min_gain} {
  pass_input_on $lines "the estimate gains less than $keep_min_gain ns"
}

# --- routing: only the touched nets lose their wires
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
set_thread_count $threads
detailed_route -output_drc $out/12_eco_setup.drc -verbose 1
set antenna_rounds 0
set antenna_nets [check_antennas -report_file $out/12_eco_setup.antenna]
while {$antenna_nets && $antenna_rounds < 3} {
  set locked [lock_cells {}]
  repair_antennas sg13g2_antennanp -iterations 5 -allow_congestion
  unlock_cells $locked
  detailed_route -output_drc $out/12_eco_setup.drc -verbose 1
  incr antenna_rounds
  set antenna_nets [check_antennas -report_file $out/12_eco_setup.antenna]
}
set router_violations [drt::detailed_route_num_drvs]
lappend lines "antenna_rounds $antenna_rounds" "antenna_nets $antenna_nets" "router_violations $router_violations" "routed_s [elapsed]"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
connect_supplies
# the database is written before extraction, which drops the router's patches
save_stage 12_eco_setup

# --- the result, extracted in a session of its own, with no open net
set kept 0
if {$router_violations == 0 && $antenna_nets == 0 && [catch {
  exec env ECO_EXTRACT=12_eco_setup_after ECO_EXTRACT_DB=12_eco_setup openroad -no_init -no_splash -exit -threads $threads flow/eco.tcl >@ stdout 2>@ stderr
  if {[catch {exec python3 scripts/check_spef_opens.py $out/12_eco_setup_after.spef $out/12_eco_setup.opens} result]} {
    error "open nets or no opens check: $result"
  }
  puts $result
  suppress_message STA 1650
  suppress_message STA 1651
  read_corner_spefs 12_eco_setup_after
  unsuppress_message STA 1650
  unsuppress_message STA 1651
  lappend lines {*}[slack_lines after]
  set pins_after [drv_pins $out/12_eco_setup.after]
  lappend lines "drv_pins_after [llength $pins_after]"
  set setup_after [worst_slack max]
  set hold_after [worst_slack min]
  lappend lines [format "setup_after %.3f" $setup_after] [format "hold_after %.3f" $hold_after]
  report_checks -scenes slow_1p08V_125C -path_delay max -fields {fanout capacitance slew} -digits 3 > $out/12_eco_setup.paths
  report_checks -scenes fast_1p32V_m40C -path_delay min -fields {fanout capacitance slew} -digits 3 >> $out/12_eco_setup.paths
  set kept [expr {$setup_after >= $setup_before + $keep_min_gain && min($hold_after, 0.0) >= min($hold_before, 0.0)
    && [llength $pins_after] <= [llength $pins_over]}]
} message]} {
  lappend lines "failed {$message}"
  set kept 0
}
if {!$kept} {
  pass_input_on $lines "the extracted result is not better, or it could not be judged"
}
lappend lines "kept 1" "instances [llength [[block] getInsts]]" [format "cell_area_um2 %.0f" [standard_cell_area]]
lappend lines "runtime_s [elapsed]"
write_report 12_eco_setup $lines
