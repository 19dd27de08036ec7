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
  typ_1p20V_25C [concat [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib] \
    [lmap master $sram_masters {string cat $kit/sg13g2_sram/lib/ $master _typ_1p20V_25C.lib}]] \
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
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# latencies of the named sinks, or a failure for each sink that has none
proc latencies {label pins} {
  set values {}
  foreach pin $pins {
    set value [latency $pin]
    if {$value eq ""} {
      fail "$label: no clock arrival at [get_full_name $pin]"
    } else {
      lappend values $value
    }
  }
  return $values
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

proc is_sink {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || ([$master isSequential] && ![string match sg13g2_*lgcp* [$master getName]])}]
}

# sinks of each clock: register and memory clock pins, clock gates left out
set sinks {}
set registers {}
foreach inst [[block] getInsts] {
  if {![is_sink $inst]} continue
  set pin_name [expr {[[$inst getMaster] isBlock] ? "A_CLK" : "CLK"}]
  if {[$inst findITerm $pin_name] eq "NULL"} continue
  set pin [get_pins [$inst getName]/$pin_name]
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] $pin
    if {![[$inst getMaster] isBlock]} {
      dict lappend registers [get_name $clock] $pin
    }
  }
}

# A tree: no sink hangs on the port net itself. Antenna diodes and the root buffer or gate may.
foreach clock {clk_core clk_ctrl clk_radio} {
  if {![dict exists $sinks $clock]} {
    fail "$clock reaches no register"
    continue
  }
  set port_net [[[block] findBTerm $clock] getNet]
  set direct 0
  foreach iterm [$port_net getITerms] {
    if {[is_sink [$iterm getInst]]} {
      incr direct
    }
  }
  if {$direct} {
    fail "$clock has no tree: its port drives $direct sinks directly"
  }
  set values [latencies $clock [dict get $sinks $clock]]
  if {![llength $values]} continue
  lassign [summary $values] low mean high
  puts [format "%s_sinks %d" $clock [llength [dict get $sinks $clock]]]
  puts [format "%s_insertion_ns min %.3f mean %.3f max %.3f" $clock $low $mean $high]
  puts [format "%s_skew_ns %.3f" $clock [expr {$high - $low}]]
}

# The chip advances clk_core and clk_ctrl together, by clk_core's mean arrival at its registers,
# and the constraints time each port on clk_ctrl from clk_ctrl's own mean with ctrl_offset more
# on both sides. So the two means may differ by ctrl_offset at most, at every corner. Case
# analysis of the modes changes no clock arrival, so the func constraints serve both modes.
if {![info exists ctrl_offset] || ![string is double -strict $ctrl_offset]} {
  fail "clock means: constraints/func.sdc sets no ctrl_offset"
} elseif {![dict exists $registers clk_core] || ![dict exists $registers clk_ctrl]} {
  fail "clock means: clk_core or clk_ctrl reaches no register"
} else {
  set core_values [latencies "clk_core registers" [dict get $registers clk_core]]
  set ctrl_values [latencies "clk_ctrl registers" [dict get $registers clk_ctrl]]
  if {[llength $core_values] && [llength $ctrl_values]} {
    set core_mean [lindex [summary $core_values] 1]
    set ctrl_mean [lindex [summary $ctrl_values] 1]
    set offset [expr {$ctrl_mean - $core_mean}]
    puts [format "register_mean_ns clk_core %.3f (%d registers) clk_ctrl %.3f (%d registers)" \
      $core_mean [llength $core_values] $ctrl_mean [llength $ctrl_values]]
    puts [format "ctrl_offset_ns %.3f (limit %.3f)" $offset $ctrl_offset]
    if {abs($offset) > $ctrl_offset} {
      fail [format "clk_ctrl's mean arrival %.3f ns from clk_core's, over the constraints' %.3f" $offset $ctrl_offset]
    }
  }
}

# The trellis loop closes in one cycle through the state-metric registers and the branch
# registers beside its adders, so skew among them comes straight off the loop's 7.5 ns. The
# designed tree aims at 150 ps there.
set trellis_skew_limit 0.150
set metric_pins {}
set branch_pins {}
foreach pin [dict get $sinks clk_core] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[string match {trellis.metric\[*} $name]} {
    lappend metric_pins $pin
  } elseif {[string match {trellis.branch_reg\[*} $name] || [string match {trellis.branch_diff_reg\[*} $name]
            || [string match {trellis.next_bias_reg\[*} $name]} {
    lappend branch_pins $pin
  }
}
puts [format "trellis_registers metric %d branch %d" [llength $metric_pins] [llength $branch_pins]]
if {![llength $metric_pins]} {
  fail "trellis: no state-metric registers (trellis.metric) on clk_core"
}
if {![llength $branch_pins]} {
  fail "trellis: no branch registers (trellis.branch_reg, branch_diff_reg, next_bias_reg) on clk_core"
}
set values [latencies trellis [concat $metric_pins $branch_pins]]
if {[llength $values]} {
  lassign [summary $values] low mean high
  set skew [expr {$high - $low}]
  puts [format "trellis_insertion_ns min %.3f mean %.3f max %.3f" $low $mean $high]
  puts [format "trellis_skew_ns %.3f (limit %.3f)" $skew $trellis_skew_limit]
  if {$skew > $trellis_skew_limit} {
    fail [format "trellis skew %.3f ns over %.3f" $skew $trellis_skew_limit]
  }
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
set core_to_ctrl [crossing clk_core clk_ctrl]
set ctrl_to_core [crossing clk_ctrl clk_core]
if {![llength $core_to_ctrl] || ![llength $ctrl_to_core]} {
  fail "crossing: no register paths found in both directions between clk_core and clk_ctrl"
} else {
  set core_side {}
  set ctrl_side {}
  set worst 0.0
  foreach pair [concat $core_to_ctrl $ctrl_to_core] {
    lassign $pair launch capture
    set launch_latency [latency [get_pins $launch/CLK]]
    set capture_latency [latency [get_pins $capture/CLK]]
    if {$launch_latency eq "" || $capture_latency eq ""} {
      fail "crossing: no clock arrival at $launch or $capture"
      continue
    }
    if {abs($capture_latency - $launch_latency) > abs($worst)} {
      set worst [expr {$capture_latency - $launch_latency}]
    }
    foreach name [list $launch $capture] value [list $launch_latency $capture_latency] {
      set clock [get_name [lindex [get_property [get_pins $name/CLK] clocks] 0]]
      dict set [expr {$clock eq "clk_core" ? "core_side" : "ctrl_side"}] $name $value
    }
  }
  if {[dict size $core_side] && [dict size $ctrl_side]} {
    lassign [summary [dict values $core_side]] core_low core_mean core_high
    lassign [summary [dict values $ctrl_side]] ctrl_low ctrl_mean ctrl_high
    puts [format "crossing_registers clk_core %d clk_ctrl %d pairs %d" [dict size $core_side] [dict size $ctrl_side] \
      [expr {[llength $core_to_ctrl] + [llength $ctrl_to_core]}]]
    puts [format "crossing_insertion_ns clk_core mean %.3f (%.3f to %.3f) clk_ctrl mean %.3f (%.3f to %.3f)" \
      $core_mean $core_low $core_high $ctrl_mean $ctrl_low $ctrl_high]
    puts [format "crossing_skew_ns mean %.3f worst_pair %.3f" [expr {$ctrl_mean - $core_mean}] $worst]
  }
}

# The pass-through's two stages: the registers after its inputs and before its outputs. Port
# budgets count from the radio registers' mean arrival, and sign-off holds every register on a
# port path to 3% of the period or 0.5 ns of that mean, whichever is larger, in a block with macros.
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
set radio_values [expr {[dict exists $registers clk_radio] ? [latencies clk_radio [dict get $registers clk_radio]] : {}}]
set west_values [latencies "pass-through west" [lmap name $west {get_pins $name/CLK}]]
set east_values [latencies "pass-through east" [lmap name $east {get_pins $name/CLK}]]
if {[llength $west] != [llength $pass_inputs] || [llength $east] != [llength $pass_outputs]} {
  fail "pass-through stages: [llength $west] registers behind [llength $pass_inputs] inputs, [llength $east] ahead of [llength $pass_outputs] outputs"
} elseif {![llength $radio_values] || ![llength $west_values] || ![llength $east_values]} {
  fail "pass-through stages: no arrivals to compare"
} else {
  set window [expr {max(0.03 * [get_property [get_clocks clk_radio] period], 0.5)}]
  lassign [summary $radio_values] radio_low radio_mean radio_high
  lassign [summary $west_values] west_low west_mean west_high
  lassign [summary $east_values] east_low east_mean east_high
  set worst 0.0
  foreach value [concat $west_values $east_values] {
    if {abs($value - $radio_mean) > abs($worst)} {
      set worst [expr {$value - $radio_mean}]
    }
  }
  puts [format "pass_stage_insertion_ns radio mean %.3f west mean %.3f (%.3f to %.3f) east mean %.3f (%.3f to %.3f)" \
    $radio_mean $west_mean $west_low $west_high $east_mean $east_low $east_high]
  puts [format "pass_stage_offset_ns west %.3f east %.3f worst_register %.3f (window %.3f)" \
    [expr {$west_mean - $radio_mean}] [expr {$east_mean - $radio_mean}] $worst $window]
  if {abs($worst) > $window} {
    fail [format "pass-through stage register %.3f ns from the radio mean, window %.3f" $worst $window]
  }
}

if {[llength $failures]} {
  puts "clock check: [llength $failures] failed"
  exit 1
}
puts "clock check: passed"
