source flow/util.tcl

# the tree exists, so the port budgets count from its mean arrival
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
read_db $out/10_cts.odb
read_flow_constraints
set_parasitics

set dont_use_cells {}
foreach pattern $dont_use {
  lappend dont_use_cells {*}[get_lib_cells */$pattern -quiet]
}
set_dont_use $dont_use_cells

# A diode beside each memory input and beside each gate that a memory output drives
# (flow/diodes.tcl), legalized with every other cell in place, before global routing.
source flow/diodes.tcl
lassign [place_block_diodes route] diodes diodes_served
legalize_diodes $diodes
set diode_lines [diode_report route $diodes $diodes_served $out/11_route.diodes]
puts [join $diode_lines "\n"]
connect_supplies

# Metal2 and Metal3 keep part of their tracks in reserve for pin access, where detailed
# routing spends most of its time on this kit; less is reserved than the 0.65, 0.5 and 0.15
# that served smaller blocks, which overflowed 9,715 times on run 003's placement. Under the
# upright input buffers the correlator, the term buffer's port logic and the pass-through bus
# share a strip 118 um high, where the global route of run 048 overflowed 48 times with 0.30 on
# Metal3 and 0.05 on Metal5 (clk_core -0.899 ns) and twice with Metal5 unreserved; with 0.25 on
# Metal3 as well it had none (clk_core -0.526 ns, the loop +0.087 ns).
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route, with the overflow table kept for the report. Detailed routing starts only
# from a global route without overflow, so an overflow saves the database for reading and
# stops the stage.
tee -variable global_log [list global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $out/11_route.congestion -verbose]
set file [open $out/11_route.global w]
puts $file $global_log
close $file
set overflow none
foreach line [split $global_log "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
    set overflow $total
  }
}
if {$overflow eq "none"} {
  error "no overflow total in the global route's report"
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

# Setup is judged here, not repaired: repair against global routes took run 006 from -0.67 to
# -1.43 ns. The 20 worst endpoints are kept, to be set against their extracted slack later.
estimate_parasitics -global_routing
set global_lines [slack_lines global]
set file [open $out/11_route.endpoints w]
foreach path [find_timing_paths -scenes slow_1p08V_125C -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1] {
  puts $file "[get_full_name [get_property $path endpoint]] [format %.3f [get_property $path slack]]"
}
close $file
set core_wns [get_property [lindex [find_timing_paths -scenes slow_1p08V_125C -path_group clk_core -path_delay max -sort_by_slack -group_path_count 1] 0] slack]
# an exploratory run may route further from closure, named on make's command line
if {[info exists ::env(ROUTE_SETUP_FLOOR)] && $::env(ROUTE_SETUP_FLOOR) ne ""} {
  set route_setup_floor $::env(ROUTE_SETUP_FLOOR)
}
if {$overflow > 0 || $core_wns < $route_setup_floor} {
  save_stage 11_route_global
  write_report 11_route [concat $diode_lines [list "global_route_overflow $overflow"] $global_lines]
  error [format "global route: overflow %d, clk_core setup %.3f ns (detailed routing needs no overflow and at least %.2f ns)" $overflow $core_wns $route_setup_floor]
}

# Diodes and jumpers where the global routes break the antenna rules. Each round reroutes the
# changed nets globally; in run 013 the later rounds stopped on GRT-0232 (congestion too high)
# after 20 minutes, from a global route without overflow, so the rounds may leave congestion
# for the detailed router to settle.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -allow_congestion
check_placement -verbose

# The router's threads are pinned to the flow's share of the machine.
set_thread_count $threads
detailed_route -output_drc $out/11_route.drc -verbose 1

# Detailed routing can break the rules again on long nets, and each round of repair costs
# another pass of the router.
set antenna_rounds 0
while {[check_antennas -report_file $out/11_route.antenna] && $antenna_rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 5 -allow_congestion
  detailed_route -output_drc $out/11_route.drc -verbose 1
  incr antenna_rounds
}
set antenna_nets [check_antennas -report_file $out/11_route.antenna]
set router_violations [drt::detailed_route_num_drvs]

# plain fill cells only, since decap cells break Metal1 spacing on this kit
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
connect_supplies

save_stage 11_route

write_report 11_route [concat \
  [list "instances [llength [[block] getInsts]]" [format "cell_area_um2 %.0f" [standard_cell_area]]] \
  $diode_lines \
  [list "global_route_overflow $overflow" "antenna_rounds $antenna_rounds" "antenna_nets $antenna_nets" "router_violations $router_violations"] \
  $global_lines]
