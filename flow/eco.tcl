source flow/util.tcl

# Timing ECO on the routed database: the routes are extracted at both corners, setup and hold
# are repaired against those parasitics by sizing, pin swaps and hold buffers, and the design
# is routed again. Writes 12_eco.odb, which the finishing stage reads.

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
read_db $out/11_route.odb
read_flow_constraints
set_parasitics

set dont_use_cells {}
foreach pattern $dont_use {
  lappend dont_use_cells {*}[get_lib_cells */$pattern -quiet]
}
set_dont_use $dont_use_cells

# the same layers and reserves as the routing stage
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extraction with the kit's rules, which are nominal: the slow and fast corners take 12% more
# and 12% less capacitance, as the finishing stage and sign-off's extraction do.
define_process_corner -ext_model_index 0 X
proc extract_corners {name} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $::out/$name.spef
  set file [open $::out/$name.spef]
  set nominal [read $file]
  close $file
  foreach {corner scale} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
    set file [open $::out/${name}_$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $file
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

extract_corners 12_eco_before
set lines [slack_lines before]
report_checks -scenes slow_1p08V_125C -path_delay max -fields {fanout capacitance slew} -digits 3 > $out/12_eco.paths
report_checks -scenes fast_1p32V_m40C -path_delay min -fields {fanout capacitance slew} -digits 3 >> $out/12_eco.paths

# what each net connects and where its cells stand, to find the nets the repair touched
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}
set before {}
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_signature $net]
}

set setup_miss [expr {[sta::worst_slack_cmd max] < 0.0}]
set hold_miss [expr {[sta::worst_slack_cmd min] < 0.0}]
set touched 0
set chained 0
if {$setup_miss || $hold_miss} {
  remove_fillers
  # The global router follows every change in incremental mode; outside it, a pin swap
  # crashed it (segmentation fault in addDirtyNet, run 006).
  global_route -start_incremental
  # No new buffers for setup: with global routes loaded the resizer builds buffer trees from
  # them and stopped on the routed database (RSZ-0074), so setup is repaired by sizing and
  # pin swaps. Hold buffers go in beside their loads.
  if {$setup_miss} {
    repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap"
    set chained [remove_rebuffer_chains]
  }
  repair_timing -hold -hold_margin 0.05
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -allow_congestion

  # Every net is then routed anew from a fresh global route. Rerouting only the touched nets
  # did not serve: the incremental global route ended congested and the detailed router then
  # refused its guides (DRT-0352, run 006), and the router's jogs onto off-grid memory and port
  # pins read back as wires that it cannot take up (DRT-1010).
  foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne [net_signature $net]} {
      incr touched
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $out/12_eco.congestion
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  check_placement -verbose
  set_thread_count $threads
  detailed_route -output_drc $out/12_eco.drc -verbose 1
  set antenna_rounds 0
  while {[check_antennas -report_file $out/12_eco.antenna] && $antenna_rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 5
    detailed_route -output_drc $out/12_eco.drc -verbose 1
    incr antenna_rounds
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
} else {
  # nothing to repair: the routing stage's markers stand for this stage's
  file copy -force $out/11_route.drc $out/12_eco.drc
}
connect_supplies

extract_corners 12_eco_after
lappend lines {*}[slack_lines after]
report_checks -scenes slow_1p08V_125C -path_delay max -fields {fanout capacitance slew} -digits 3 >> $out/12_eco.paths
report_checks -scenes fast_1p32V_m40C -path_delay min -fields {fanout capacitance slew} -digits 3 >> $out/12_eco.paths

save_stage 12_eco

set file [open $out/12_eco.drc]
set router_violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
write_report 12_eco [concat \
  [list "instances [llength [[block] getInsts]]" [format "cell_area_um2 %.0f" [standard_cell_area]]] \
  [list "nets_changed $touched" "rebuffers_removed $chained" "router_violations $router_violations"] \
  $lines]
