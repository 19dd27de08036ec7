source flow/util.tcl

set ::clock_tree_built 1

# Corners by the kit's names. The extraction rules are nominal, so the slow and fast corners
# take 12% more and 12% less capacitance, as sign-off's extraction does.
set corners {}
foreach {corner cells memories scale} {
  slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C 1.12
  typ_1p20V_25C typ_1p20V_25C typ_1p20V_25C 1.0
  fast_1p32V_m40C fast_1p32V_m40C fast_1p32V_m55C 0.88
} {
  set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib]
  foreach master $sram_masters {
    lappend libs $kit/sg13g2_sram/lib/${master}_$memories.lib
  }
  dict set corners $corner [dict create libs $libs scale $scale]
}
set timed_corners {slow_1p08V_125C fast_1p32V_m40C}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}

define_corners {*}$timed_corners
foreach corner $timed_corners {
  foreach lib [dict get $corners $corner libs] {
    read_liberty -corner $corner $lib
  }
}
# revision A finishes the electrical ECO's database, revision B its own ECO's (FINISH_FROM)
set finish_from $::env(FINISH_FROM)
read_db $out/$finish_from.odb
# sign-off's functional mode, with scan and test inputs held by case analysis
read_sdc constraints/func.sdc
set_parasitics

# the database, the DEF and the netlist before extraction, which drops the router's patches
connect_supplies
write_db $out/final.odb
write_def $out/final.def
set fill_masters {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_verilog -remove_cells $fill_masters $out/final.v
write_abstract_lef -bloat_occupied_layers $out/final.lef

# GDS from the DEF, with the kit's cell and memory layouts. The technology file names its LEF
# files by absolute path, because KLayout reads relative ones from the DEF's folder.
set template [open $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt]
set technology [read $template]
close $template
set lef_entries [join [lmap lef [concat [list $tech_lef $cell_lef] $sram_lefs] {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology
regsub {<map-file>[^<]*</map-file>} $technology "<map-file>$::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map</map-file>" technology
set file [open $out/klayout.lyt w]
puts -nonewline $file $technology
close $file
set layouts [concat [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds] [lmap master $sram_masters {string cat $kit/sg13g2_sram/gds/ $master .gds}]]
# the memories' layouts hold empty placeholder cells of their bit arrays
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=$design -rd in_def=$out/final.def -rd in_files=[join $layouts " "] \
  -rd seal_file= -rd layer_map= -rd out_file=$out/final.gds -rd tech_file=$out/klayout.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py > $out/final_gds.log 2>@1

# parasitics, one file for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $out/final.spef
set file [open $out/final.spef]
set nominal [read $file]
close $file
dict for {corner settings} $corners {
  set file [open $out/final_$corner.spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT [dict get $settings scale] PF"]
  close $file
}
foreach corner $timed_corners {
  read_spef -corner $corner $out/final_$corner.spef
}
report_parasitic_annotation -report_unannotated > $out/13_final.annotation

file delete $out/13_final.paths
foreach corner $timed_corners {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $out/13_final.paths
  report_checks -scenes $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $out/13_final.paths
}
report_checks -scenes slow_1p08V_125C -path_delay max -fields {fanout capacitance slew} -digits 3 >> $out/13_final.paths
report_checks -scenes fast_1p32V_m40C -path_delay min -fields {fanout capacitance slew} -digits 3 >> $out/13_final.paths

set lines [list "instances [llength [[block] getInsts]]" [format "cell_area_um2 %.0f" [standard_cell_area]]]
foreach corner $timed_corners {
  foreach clock {clk_core clk_ctrl clk_radio} {
    foreach {check delay} {setup max hold min} {
      set total 0.0
      foreach path [find_timing_paths -scenes $corner -path_group $clock -path_delay $delay -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
      }
      set path [find_timing_paths -scenes $corner -path_group $clock -path_delay $delay -sort_by_slack -group_path_count 1]
      set worst [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
      lappend lines "${check}_wns_${clock}_$corner $worst"
      lappend lines [format "${check}_tns_${clock}_$corner %.3f" $total]
    }
  }
}

# markers left by the last detailed route
set file [open $out/$finish_from.drc]
set router_violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
lappend lines "router_violations $router_violations"

# signal and clock wiring by layer
set layers [[ord::get_db_tech] getLayers]
set layer_length [lrepeat [llength $layers] 0]
foreach net [[block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [set wire [$net getWire]] eq "NULL"} continue
  set index 0
  foreach value [drt::route_layer_lengths $wire] {
    lset layer_length $index [expr {[lindex $layer_length $index] + $value}]
    incr index
  }
}
set total 0
foreach layer $layers value $layer_length {
  if {[$layer getType] eq "ROUTING"} {
    incr total $value
  }
}
lappend lines [format "wire_length_um %.0f" [microns $total]]
foreach layer $layers value $layer_length {
  if {[$layer getType] eq "ROUTING" && $value > 0} {
    lappend lines [format "wire_length_[$layer getName]_um %.0f" [microns $value]]
  }
}

# layout picture: cells, memories and wiring, without fill, names or labels
set ::env(QT_QPA_PLATFORM) offscreen
gui::show [string map [list @file $out/final.png] {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Shape Types/*" visible true
  save_image -resolution 1.0 @file
}] false

write_report 13_final $lines
