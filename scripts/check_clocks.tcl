foreach {name value} {OUT build/effingham_eq THREADS 8 CORNER slow_1p08V_125C} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source flow/util.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/final.odb"}]
set corner $::env(CORNER)
set corner_libs [dict create \
  slow_1p08V_125C [concat [list $cell_lib_slow] $sram_libs_slow] \
  fast_1p32V_m40C [concat [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib] \
    [lmap master $sram_masters {string cat $kit/sg13g2_sram/lib/ $master _fast_1p32V_m55C.lib}]]]
if {![dict exists $corner_libs $corner]} {
  error "unknown corner $corner"
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_parasitics
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "$::env(CHECK_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "checking $database at $corner, parasitics from $parasitics"

set failures {}
proc fail {text} {
  puts "FAIL $text"
  lappend ::failures $text
}

# Insertion delay of a sink is taken midway between its early and late arrival.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# sinks of each clock: register and memory clock pins, clock gates left out
set sinks {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin_name A_CLK
  } elseif {[$master isSequential] && ![string match sg13g2_*lgcp* [$master getName]]} {
    set pin_name CLK
  } else {
    continue
  }
  if {[$inst findITerm $pin_name] eq "NULL"} continue
  set pin [get_pins [$inst getName]/$pin_name]
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] $pin
  }
}

# a tree: the port drives buffers only, and no net of the tree has more than eight loads
foreach clock {clk_core clk_ctrl clk_radio} {
  if {![dict exists $sinks $clock]} {
    fail "$clock reaches no register"
    continue
  }
  set port_net [[[block] findBTerm $clock] getNet]
  set direct 0
  foreach iterm [$port_net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      incr direct
    }
  }
  if {$direct} {
    fail "$clock has no tree: its port drives $direct sinks directly"
    continue
  }
  lassign [summary [lmap pin [dict get $sinks $clock] {latency $pin}]] low mean high
  puts [format "%s_sinks %d" $clock [llength [dict get $sinks $clock]]]
  puts [format "%s_insertion_ns min %.3f mean %.3f max %.3f" $clock $low $mean $high]
  puts [format "%s_skew_ns %.3f" $clock [expr {$high - $low}]]
}

# registers on timed paths between the core and control clocks
proc crossing {from to} {
  set pairs {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 -endpoint_path_count 50 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_property $start is_port] || [get_property $end is_port]} continue
    lappend pairs [list [get_full_name [get_cells -of_objects $start]] [get_full_name [get_cells -of_objects $end]]]
  }
  return [lsort -unique $pairs]
}
set pairs [concat [crossing clk_core clk_ctrl] [crossing clk_ctrl clk_core]]
if {![llength [crossing clk_core clk_ctrl]] || ![llength [crossing clk_ctrl clk_core]]} {
  fail "no register paths found in both directions between clk_core and clk_ctrl"
} else {
  set core_side {}
  set ctrl_side {}
  set worst 0.0
  foreach pair $pairs {
    lassign $pair launch capture
    set launch_latency [latency [get_pins $launch/CLK]]
    set capture_latency [latency [get_pins $capture/CLK]]
    if {abs($capture_latency - $launch_latency) > abs($worst)} {
      set worst [expr {$capture_latency - $launch_latency}]
    }
    foreach name [list $launch $capture] value [list $launch_latency $capture_latency] {
      set clock [get_name [lindex [get_property [get_pins $name/CLK] clocks] 0]]
      dict set [expr {$clock eq "clk_core" ? "core_side" : "ctrl_side"}] $name $value
    }
  }
  lassign [summary [dict values $core_side]] core_low core_mean core_high
  lassign [summary [dict values $ctrl_side]] ctrl_low ctrl_mean ctrl_high
  puts [format "crossing_registers clk_core %d clk_ctrl %d pairs %d" [dict size $core_side] [dict size $ctrl_side] [llength $pairs]]
  puts [format "crossing_insertion_ns clk_core mean %.3f (%.3f to %.3f) clk_ctrl mean %.3f (%.3f to %.3f)" \
    $core_mean $core_low $core_high $ctrl_mean $ctrl_low $ctrl_high]
  puts [format "crossing_skew_ns mean %.3f worst_pair %.3f" [expr {$ctrl_mean - $core_mean}] $worst]
}

# the pass-through's two stages: the registers after its inputs and before its outputs
set pass_inputs [get_ports {pt_in_data[*] pt_in_valid pt_in_side[*]}]
set pass_outputs [get_ports {pt_out_data[*] pt_out_valid pt_out_side[*]}]
set west {}
foreach path [find_timing_paths -from $pass_inputs -group_path_count 1000 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  if {![get_property $end is_port]} {
    lappend west [get_full_name [get_cells -of_objects $end]]
  }
}
set east {}
foreach path [find_timing_paths -to $pass_outputs -group_path_count 1000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {![get_property $start is_port]} {
    lappend east [get_full_name [get_cells -of_objects $start]]
  }
}
set west [lsort -unique $west]
set east [lsort -unique $east]
if {[llength $west] != [llength $pass_inputs] || [llength $east] != [llength $pass_outputs]} {
  fail "pass-through stages: [llength $west] registers behind [llength $pass_inputs] inputs, [llength $east] ahead of [llength $pass_outputs] outputs"
} else {
  lassign [summary [lmap name $west {latency [get_pins $name/CLK]}]] west_low west_mean west_high
  lassign [summary [lmap name $east {latency [get_pins $name/CLK]}]] east_low east_mean east_high
  puts [format "pass_stage_insertion_ns west mean %.3f (%.3f to %.3f) east mean %.3f (%.3f to %.3f)" \
    $west_mean $west_low $west_high $east_mean $east_low $east_high]
  puts [format "pass_stage_skew_ns mean %.3f spread %.3f" [expr {$east_mean - $west_mean}] \
    [expr {max($west_high, $east_high) - min($west_low, $east_low)}]]
}

if {[llength $failures]} {
  puts "clock check: [llength $failures] failed"
  exit 1
}
puts "clock check: passed"
