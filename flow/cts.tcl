source flow/util.tcl

# both corners, so that repair after the tree sees setup at the slow one and hold at the fast one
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
read_db $out/9_repair.odb
read_flow_constraints
set_parasitics

set dont_use_cells {}
foreach pattern $dont_use {
  lappend dont_use_cells {*}[get_lib_cells */$pattern -quiet]
}
set_dont_use $dont_use_cells

# The kit's fanout limit of 8 holds on clock nets too. Leaves take at most 8 sinks, and every
# branching point gets a buffer, without which the radio tree drove 16 and 32 loads from one.
# The clock nets take no wider rule: with one, global routing stopped to drop the rule from
# one congested clock net after another.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -repair_clock_nets \
  -distance_between_buffers 150 -branching_point_buffers_distance 30 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -apply_ndr none


detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# clock tree structure, seen from the sinks
set delay_cell sg13g2_buf_4
set delay_step 0.12
set clock_gate_pattern sg13g2_*lgcp*

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match $::clock_gate_pattern [[$inst getMaster] getName]]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# sinks and clock gate inputs that a net reaches through buffers
proc terminals {net} {
  if {[info exists ::terminal_cache($net)]} {
    return $::terminal_cache($net)
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [[$iterm getMTerm] getName] eq "A"} {
      # the tree's dummy loads are buffers with nothing on their output
      set below [[$inst findITerm X] getNet]
      if {$below ne "NULL"} {
        lappend found {*}[terminals $below]
      }
    } else {
      lappend found $iterm
    }
  }
  set ::terminal_cache($net) $found
  return $found
}

proc driving_buffer {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    return ""
  }
  return [$driver getInst]
}

# The places where delay reaches exactly the given pins: the highest net whose every terminal
# is among them, or else the pin itself on its own net.
proc delay_points {iterms} {
  array unset ::terminal_cache
  set wanted [lsort -unique $iterms]
  set points {}
  foreach iterm $wanted {
    set net [$iterm getNet]
    set own 1
    foreach terminal [terminals $net] {
      if {[lsearch -sorted $wanted $terminal] < 0} {
        set own 0
        break
      }
    }
    if {!$own} {
      dict lappend points $net $iterm
      continue
    }
    while {[set buffer [driving_buffer $net]] ne ""} {
      set above [[$buffer findITerm A] getNet]
      set inside 1
      foreach terminal [terminals $above] {
        if {[lsearch -sorted $wanted $terminal] < 0} {
          set inside 0
          break
        }
      }
      if {!$inside} break
      set net $above
    }
    dict set points $net all
  }
  return $points
}

# Delay buffers stand beside the load they drive, so that the chain adds no long wire.
proc load_location {net loads} {
  if {$loads eq "all"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  return [list [microns $x] [microns $y]]
}

proc mean_latency {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Adds buffers ahead of the given terminals until the mean latency at the measured pins comes
# within half a buffer of the target, measured late at the slow corner.
proc delay_group {label terminals measured target} {
  set before [mean_latency $measured]
  set mean $before
  set step $::delay_step
  set added 0
  while {$target - $mean > 0.5 * $step && $added < 60} {
    # at most eight at a time, since a first step measured too small once asked for so many
    # that clk_ctrl overshot to 11.5 ns (run 006)
    set count [expr {$added ? min(8, max(1, int(round(($target - $mean) / $step)))) : 1}]
    set points [delay_points $terminals]
    for {set k 0} {$k < $count} {incr k} {
      dict for {net loads} $points {
        set location [load_location $net $loads]
        if {$loads eq "all"} {
          insert_buffer -buffer_cell $::delay_cell -net [get_nets [$net getName]] -location $location \
            -buffer_name clock_delay -net_name clock_delay_net
        } else {
          insert_buffer -buffer_cell $::delay_cell -net [get_nets [$net getName]] -load_pins [lmap iterm $loads {sta_pin $iterm}] \
            -location $location -buffer_name clock_delay -net_name clock_delay_net
        }
      }
      set points [delay_points $terminals]
    }
    incr added $count
    estimate_parasitics -placement
    set last $mean
    set mean [mean_latency $measured]
    set step [expr {($mean - $last) / $count}]
    if {$step <= 0.0} {
      error "delay buffers ahead of $label did not move its latency"
    }
  }
  puts [format "balance %s: %.3f to %.3f ns, target %.3f, %d buffers" $label $before $mean $target $added]
  lappend ::balance_lines [format "balance_%s %.3f %.3f" $label $before $mean]
}

# Each clock gate, each memory and the ungated registers of a clock form a group of sinks.
# A gate's group holds the sinks below it down to the next gate.
proc clock_groups {port} {
  set groups {}
  set queue [list [list [[[block] findBTerm $port] getNet] $port {}]]
  while {[llength $queue]} {
    set next {}
    foreach item $queue {
      lassign $item net label parents
      array unset ::terminal_cache
      foreach iterm [terminals $net] {
        set inst [$iterm getInst]
        if {[is_clock_gate $inst]} {
          set gate [plain_name [$inst getName]]
          dict set groups $gate [list terminals [list $iterm] measured {} parents [concat $parents [list $label]]]
          lappend next [list [[$inst findITerm GCLK] getNet] $gate [concat $parents [list $label]]]
        } elseif {[[$inst getMaster] isBlock]} {
          set memory [plain_name [$inst getName]]
          dict set groups $memory [list terminals [list $iterm] measured [list [sta_pin $iterm]] parents [concat $parents [list $label]]]
        } elseif {$label eq $port} {
          dict lappend groups $port.registers.iterms $iterm
        } else {
          dict set groups $label measured [concat [dict get $groups $label measured] [list [sta_pin $iterm]]]
        }
      }
    }
    set queue $next
  }
  set iterms [dict get $groups $port.registers.iterms]
  dict unset groups $port.registers.iterms
  dict set groups $port [list terminals $iterms measured [lmap iterm $iterms {sta_pin $iterm}] parents {}]
  return $groups
}

# Delay goes ahead of a gate, never after it, so that the gate's enable gains the same time.
# A gate takes the least delay that any group below it still needs.
proc balance_clock {port} {
  set groups [clock_groups $port]
  set target 0.0
  dict for {label group} $groups {
    if {[llength [dict get $group measured]]} {
      set target [expr {max($target, [mean_latency [dict get $group measured]])}]
    }
  }
  set order [lsort -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} \
    [lmap label [dict keys $groups] {list $label [dict get $groups $label parents]}]]
  foreach item $order {
    set label [lindex $item 0]
    set measured {}
    dict for {other group} $groups {
      if {$other eq $label || ($label ne $port && $label in [dict get $group parents])} {
        if {[llength [dict get $group measured]]} {
          lappend measured [dict get $group measured]
        }
      }
    }
    if {![llength $measured]} continue
    set need 1e9
    set representative {}
    foreach pins $measured {
      set gap [expr {$target - [mean_latency $pins]}]
      if {$gap < $need} {
        set need $gap
        set representative $pins
      }
    }
    delay_group $label [dict get $groups $label terminals] $representative [expr {[mean_latency $representative] + $need}]
  }
}

set balance_lines {}
balance_clock clk_core
balance_clock clk_ctrl
balance_clock clk_radio

# Paths between the core and control clocks are timed as synchronous, so the control tree is
# delayed at its root until its crossing registers see the core tree's latency at theirs.
proc crossing_registers {from to} {
  set launch {}
  set capture {}
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 -endpoint_path_count 50 -unique_paths_to_endpoint]
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {![get_property $start is_port]} {
      lappend launch [get_full_name [get_cells -of_objects $start]]
    }
    if {![get_property $end is_port]} {
      lappend capture [get_full_name [get_cells -of_objects $end]]
    }
  }
  return [list [lsort -unique $launch] [lsort -unique $capture]]
}
lassign [crossing_registers clk_core clk_ctrl] core_launch ctrl_capture
lassign [crossing_registers clk_ctrl clk_core] ctrl_launch core_capture
set core_crossing [lmap name [lsort -unique [concat $core_launch $core_capture]] {get_pins $name/CLK}]
set ctrl_crossing [lmap name [lsort -unique [concat $ctrl_launch $ctrl_capture]] {get_pins $name/CLK}]
if {![llength $core_crossing] || ![llength $ctrl_crossing]} {
  error "no registers found on paths between clk_core and clk_ctrl"
}
set ctrl_port_net [[[block] findBTerm clk_ctrl] getNet]
array unset terminal_cache
delay_group clk_ctrl.crossing [terminals $ctrl_port_net] $ctrl_crossing [mean_latency $core_crossing]

# the pass-through's first stage at the west pins and its second at the east pins
set pass_inputs [get_ports {pt_in_data[*] pt_in_valid pt_in_side[*]}]
set pass_outputs [get_ports {pt_out_data[*] pt_out_valid pt_out_side[*]}]
set west_stage [lsort -unique [lmap path [find_timing_paths -from $pass_inputs -group_path_count 1000 -endpoint_path_count 1] {
  get_full_name [get_cells -of_objects [get_property $path endpoint]]
}]]
set east_stage [lsort -unique [lmap path [find_timing_paths -to $pass_outputs -group_path_count 1000 -endpoint_path_count 1] {
  get_full_name [get_cells -of_objects [get_property $path startpoint]]
}]]
set west_clock [lmap name $west_stage {get_pins $name/CLK}]
set east_clock [lmap name $east_stage {get_pins $name/CLK}]
set west_latency [mean_latency $west_clock]
set east_latency [mean_latency $east_clock]
if {$west_latency < $east_latency} {
  delay_group clk_radio.west [lmap pin $west_clock {sta::sta_to_db_pin $pin}] $west_clock $east_latency
} else {
  delay_group clk_radio.east [lmap pin $east_clock {sta::sta_to_db_pin $pin}] $east_clock $west_latency
}

# the delay buffers join the clock nets they extend
foreach inst [[block] getInsts] {
  if {[string match clock_delay* [$inst getName]]} {
    [[$inst findITerm X] getNet] setSigType CLOCK
  }
}
detailed_placement

# Port budgets count from the clocks' mean arrival at their registers, so the constraints are
# read again now that the tree exists.
set ::clock_tree_built 1
read_flow_constraints
# The raw resets are bounded to one period from the mean clock arrival, which the test-mode
# bypass of the reset synchronizers cannot meet once the tree adds its latency. The bypass is
# static in both sign-off modes, so the flow holds test_mode at 0 from here on and leaves scan_en
# free for the shift paths.
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

# strings of single-load rebuffer cells that repair may have left (see util.tcl)
set chained [remove_rebuffer_chains]

# The kit allows 2.5 ns of slew, at which long single-load nets cost over a nanosecond, so
# slew is repaired against 40% of that before timing.
estimate_parasitics -placement
repair_design -slew_margin 60
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
# Setup repair strings new rebuffer chains (eight buf_1 in series, 1.1 ns, on the trellis loop
# in run 004), so they are taken out and the nets they leave are repaired for slew once more.
incr chained [remove_rebuffer_chains]
estimate_parasitics -placement
repair_design -slew_margin 60
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05

detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
save_stage 10_cts

file delete $out/10_cts.paths
foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $out/10_cts.paths
  report_checks -scenes $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $out/10_cts.paths
}
report_checks -scenes slow_1p08V_125C -path_delay max -path_group clk_core -fields {fanout capacitance slew} -digits 3 >> $out/10_cts.paths
report_checks -scenes fast_1p32V_m40C -path_delay min -path_group clk_core -fields {fanout capacitance slew} -digits 3 >> $out/10_cts.paths

set lines [list "instances [llength [[block] getInsts]]" [format "cell_area_um2 %.0f" [standard_cell_area]]]
set clock_buffers 0
foreach inst [[block] getInsts] {
  if {[is_buffer $inst] && [set net [[$inst findITerm X] getNet]] ne "NULL" && [$net getSigType] eq "CLOCK"} {
    incr clock_buffers
  }
}
lappend lines "clock_buffers $clock_buffers" "rebuffers_removed $chained"
lappend lines {*}$balance_lines
foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
  foreach clock {clk_core clk_ctrl clk_radio} {
    foreach {check delay} {setup max hold min} {
      set worst none
      set total 0.0
      foreach path [find_timing_paths -scenes $corner -path_group $clock -path_delay $delay -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
      }
      set path [find_timing_paths -scenes $corner -path_group $clock -path_delay $delay -sort_by_slack -group_path_count 1]
      if {[llength $path]} {
        set worst [format %.3f [get_property [lindex $path 0] slack]]
      }
      lappend lines "${check}_wns_${clock}_$corner $worst"
      lappend lines [format "${check}_tns_${clock}_$corner %.3f" $total]
    }
  }
}
write_report 10_cts $lines
