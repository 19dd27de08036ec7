source flow/util.tcl
source flow/diodes.tcl

set start [clock seconds]
# Extraction with the kit's rules, which are nominal: the slow and fast corners take 12% more
# and 12% less capacitance, as the finishing stage and sign-off's extraction do.
proc write_corner_spefs {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $::out/$name.spef
  set file [open $::out/$name.spef]
  set nominal [read $file]
  close $file
  foreach {corner scale} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
    set file [open $::out/${name}_$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $file
  }
}

# A detailed route is accepted only with no violation left, by the router's count and in its
# marker report, and no antenna net, by the count and in the antenna report. A missing report
# fails as well.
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

# Extraction drops the router's patches from the database in memory (57,564 minimum-area
# markers in run 006, and 155,693 violations in the first pass of an ECO route that followed
# it), so the routed database is extracted in a session of its own.
if {[info exists ::env(ECO_EXTRACT)]} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_db $out/$::env(ECO_EXTRACT_DB).odb
  write_corner_spefs $::env(ECO_EXTRACT)
  exit
}

# The overflow total of a global route's report; a report without one fails the stage.
proc global_overflow {log} {
  set overflow none
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
      set overflow $total
    }
  }
  if {$overflow eq "none"} {
    error "no overflow total in the global route's report"
  }
  return $overflow
}

# The ECO's global route in a session of its own, on the saved database (see below); writes
# its report and its guides.
if {[info exists ::env(ECO_GLOBAL)]} {
  read_db $out/$::env(ECO_GLOBAL).odb
  set_global_routing_layer_adjustment Metal2 0.45
  set_global_routing_layer_adjustment Metal3 0.25
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.0
  set_routing_layers -signal $signal_layers -clock $clock_layers
  tee -variable global_log [list global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $out/$::env(ECO_GLOBAL).congestion -verbose]
  set file [open $out/$::env(ECO_GLOBAL).global w]
  puts $file $global_log
  close $file
  write_guides $out/$::env(ECO_GLOBAL).guide
  exit
}

# Mending opens. The detailed route of run 017's ECO left a clock trunk net in two pieces,
# without a violation or a message (correlator_gate_gate_B_trunk_4_net; the router also
# reroutes nets that the ECO did not touch). The nets that the extraction finds open lose
# their wires and are routed again, in a session of its own on the saved database. Cells and
# fill stay where they are, so that the same mending serves revision B's metal-only ECO.
if {[info exists ::env(ECO_MEND)]} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_db $out/12_eco.odb
  set file [open $::env(ECO_MEND)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set_global_routing_layer_adjustment Metal2 0.45
  set_global_routing_layer_adjustment Metal3 0.25
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.0
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental -allow_congestion
  foreach name $names {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      error "open net $name not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "mend: $name loses its wires"
  }
  global_route -end_incremental -allow_congestion
  set_thread_count $threads
  detailed_route -output_drc $out/12_eco_mend.drc -verbose 1
  set router_violations [drt::detailed_route_num_drvs]
  set antenna_nets [check_antennas -report_file $out/12_eco_mend.antenna]
  puts "mend_router_violations $router_violations"
  puts "mend_antenna_nets $antenna_nets"
  check_route mend $router_violations $antenna_nets $out/12_eco_mend.drc $out/12_eco_mend.antenna
  save_stage 12_eco
  exit
}

# Extracts the saved database in a session of its own and mends open nets, twice at most; an
# open that stays fails the stage. Returns the report lines.
proc mend_opens {} {
  set rounds 0
  set opened {}
  while 1 {
    exec env ECO_EXTRACT=12_eco_after ECO_EXTRACT_DB=12_eco openroad -no_init -no_splash -exit -threads $::threads flow/eco.tcl >@ stdout 2>@ stderr
    if {![catch {exec python3 scripts/check_spef_opens.py $::out/12_eco_after.spef $::out/12_eco.opens} result]} {
      puts $result
      break
    }
    puts $result
    if {[string match "*check_spef_opens:*" $result] || ![file exists $::out/12_eco.opens]} {
      error "the opens check did not run: $result"
    }
    set file [open $::out/12_eco.opens]
    lappend opened {*}[split [string trim [read $file]] "\n"]
    close $file
    if {$rounds == 2} {
      error "nets still open after $rounds rounds of mending: [join [lsort -unique $opened] {, }]"
    }
    exec env ECO_MEND=$::out/12_eco.opens openroad -no_init -no_splash -exit -threads $::threads flow/eco.tcl >@ stdout 2>@ stderr
    incr rounds
  }
  set opened [lsort -unique $opened]
  if {[llength $opened]} {
    puts "mended nets: [join $opened {, }]"
  }
  return [list "mend_rounds $rounds" "nets_mended [llength $opened]"]
}

# revision B's ECO ends with the same extraction and mending
if {[info exists ::env(ECO_MEND_ONLY)]} {
  set file [open $out/eco_revb.mend w]
  puts $file [join [mend_opens] "\n"]
  close $file
  exit
}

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
# the touch-up pass (below) starts from the first pass's routed database, and a figures
# session of the keep rule reads the database that it judges
if {[info exists ::env(ECO_FIGURES)]} {
  read_db $out/[lindex $::env(ECO_FIGURES) 0].odb
} else {
  read_db $out/[expr {[info exists ::env(ECO_TOUCH)] ? "12_eco" : "11_route"}].odb
}
read_flow_constraints
# the changed nets are estimated at the extraction's slow-corner capacitance (flow/util.tcl)
set slow_capacitance_scale 1.26
set_parasitics

set dont_use_cells {}
foreach pattern $dont_use {
  lappend dont_use_cells {*}[get_lib_cells */$pattern -quiet]
}
set_dont_use $dont_use_cells

# the same layers and reserves as the routing stage
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_routing_layers -signal $signal_layers -clock $clock_layers

# A corner file must name this design and carry the delimiters and units that its scale was
# written for, and at least one net, because the timer reads a file of another design or in
# other units without a complaint.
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

proc elapsed {} {
  return [expr {[clock seconds] - $::start}]
}

# cells and connections before the repair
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

# Every placed cell but the named ones is locked, so that legalizing cannot move a cell under
# wires that stay. Returns the locked cells.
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

# The trellis taps balanced again on the routed and extracted layout. The tree stage balances
# each gate's trellis taps and the two trellis gates on placement estimates, one delay buffer
# (about 0.15 ns at slow) at a time; routed and extracted, run 028's taps spread from 2.663 to
# 2.937 ns at slow (0.274 ns of trellis skew against 0.150, 0.210 at the tree stage). Its taps
# 5 and 6 below the branch-difference gate, which took a delay buffer each for a gap of 0.087
# and 0.120 ns, read 2.87 to 2.93 ns, the latest, and its worst setup path ran from
# branch_diff_reg[3] on tap 5 to metric[1][10] on the group gate's tap 2 (2.67 ns), 0.267 ns
# earlier. Here each tap's mean late arrival over its trellis registers is read on the
# extraction; every tap then takes the number of delay buffers, added at its top or taken from
# the tree stage's chain there, that brings it nearest a common target, which is chosen to make
# the spread of the tap means least. Returns the report's lines.
# The balance runs only with ECO_TRELLIS_BALANCE=1, make's variable, whose default is set in
# flow/backend.mk. On run 028's routed database (run 031's trials) it took the tap spread from
# 0.254 to 0.103 ns in the estimate, with a buffer on 12 of the 16 taps, and the estimate's
# worst setup from -0.499 ns (a plan with 15 buffers) to -0.590: a buffer added at a tap
# lengthens the clock path below the point where launch and capture part, whose late and early
# derates the loop's paths pay in full, and the state metrics launch and capture on every tap.
# That path ran from metric[3][8] on a buffered tap (3.056 ns late) to metric[6][11] on an
# unbuffered one (2.634 ns early, 0.243 ns of reconvergence credit). Routed again and
# extracted, the same pass read -0.641 ns (run 028's first pass without the balance: -0.617)
# and 0.121 ns of trellis skew at slow (0.274).
set trellis_tap_step 0.15
proc is_trellis_register {inst} {
  return [regexp {^trellis\.(metric|branch_reg|branch_diff_reg|next_bias_reg)\[} [plain_name [$inst getName]]]
}
# the designed tap above a clock pin: the first net up the tree that the tree stage named as
# one of its binary trees' nets (the stock builder's nets are clknet_*, delay nets clock_*)
proc trellis_tap_of {iterm} {
  set net [$iterm getNet]
  for {set k 0} {$k < 20 && $net ne "NULL"} {incr k} {
    set name [$net getName]
    if {[regexp {_tree_[0-9_]+_net$} $name] && ![regexp {^(clknet_|clock_|trellis_balance)} $name]} {
      return $net
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}
# the delay buffers at a tap's top, nearest the tap first
proc tap_delay_chain {tap} {
  set chain {}
  set net $tap
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^(clock_delay|trellis_balance)} [$inst getName]]} break
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    set above [[$inst findITerm A] getNet]
    set above_loads 0
    foreach iterm [$above getITerms] {
      incr above_loads [$iterm isInputSignal]
    }
    # only a buffer alone on the net above it, so that its removal delays nothing else
    if {$above_loads != 1} break
    lappend chain $inst
    set net $above
  }
  return $chain
}
proc trellis_tap_means {taps} {
  set means {}
  dict for {name pins} $taps {
    set total 0.0
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "trellis tap $name: no clock arrival at [get_full_name $pin]"
      }
      set total [expr {$total + $arrival}]
    }
    dict set means $name [expr {$total / [llength $pins]}]
  }
  return $means
}
proc balance_trellis_taps {} {
  set taps {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isSequential] || ![is_trellis_register $inst]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    set tap [trellis_tap_of $clock]
    if {$tap eq ""} {
      error "trellis register [$inst getName] hangs on no designed tap"
    }
    dict lappend taps [$tap getName] [get_pins [$inst getName]/CLK]
  }
  if {[dict size $taps] < 2} {
    error "trellis: [dict size $taps] designed taps found"
  }
  set means [trellis_tap_means $taps]
  set low [tcl::mathfunc::min {*}[dict values $means]]
  set high [tcl::mathfunc::max {*}[dict values $means]]
  set step $::trellis_tap_step
  # Of the plans whose spread comes within 10 ps of the least, the one that moves the trellis
  # as a whole the least is taken, then the one with the fewest buffers: on run 028's routed
  # database the least spread (0.115 ns) came with a buffer on 15 of the 16 taps, 0.15 ns
  # later for the whole trellis against the rest of clk_core, and the hold repair that
  # followed found 236 endpoints under its margin against 102 without the plan.
  set plans {}
  set registers 0
  dict for {name pins} $taps {
    incr registers [llength $pins]
  }
  for {set target [expr {$low - $step}]} {$target <= $high + $step} {set target [expr {$target + 0.005}]} {
    set moved {}
    set count_sum 0
    set shift 0.0
    dict for {name mean} $means {
      set removable [llength [tap_delay_chain [[block] findNet $name]]]
      set count [expr {max(-$removable, min(3, int(round(($target - $mean) / $step))))}]
      dict set moved $name [list $count [expr {$mean + $count * $step}]]
      incr count_sum [expr {abs($count)}]
      set shift [expr {$shift + $count * $step * [llength [dict get $taps $name]]}]
    }
    set values [lmap {name item} $moved {lindex $item 1}]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    lappend plans [list $spread [expr {abs($shift) / $registers}] $count_sum $moved]
  }
  set least [tcl::mathfunc::min {*}[lmap plan $plans {lindex $plan 0}]]
  set best ""
  foreach plan $plans {
    lassign $plan spread shift count_sum
    if {$spread > $least + 0.010} continue
    if {$best eq "" || $shift < [lindex $best 1] - 1e-6 || (abs($shift - [lindex $best 1]) <= 1e-6 && $count_sum < [lindex $best 2])} {
      set best $plan
    }
  }
  lassign $best spread shift cost moved
  set lines [list "trellis_taps [dict size $taps]" [format "trellis_tap_spread_extracted %.3f" [expr {$high - $low}]] \
    [format "trellis_tap_spread_planned %.3f" $spread] [format "trellis_shift_planned %.3f" $shift]]
  set added 0
  set removed 0
  # a change smaller than a third of a step is not worth the reroute of a tree
  if {$high - $low - $spread >= $step / 3} {
    dict for {name item} $moved {
      set count [lindex $item 0]
      set tap [[block] findNet $name]
      puts [format "trellis tap %s: %.3f ns, %+d delay buffers" $name [dict get $means $name] $count]
      for {set k 0} {$k < -$count} {incr k} {
        set buffer [lindex [tap_delay_chain $tap] 0]
        set above [[$buffer findITerm A] getNet]
        set driver [$above getFirstOutput]
        [$buffer findITerm A] disconnect
        [$buffer findITerm X] disconnect
        $driver disconnect
        $driver connect $tap
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $above
        incr removed
      }
      for {set k 0} {$k < $count} {incr k} {
        set load [lindex [lmap iterm [$tap getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        set box [[$load getInst] getBBox]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] -location [list [microns [$box xMin]] [microns [$box yMin]]] \
          -buffer_name trellis_balance -net_name trellis_balance_net
        incr added
      }
      # the nets at the tap's top are estimated from their placement; they lose their wires
      # with every other net below
      set net $tap
      while {1} {
        $net setSigType CLOCK
        est::estimate_parasitic_net [sta::find_net [$net getName]]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(clock_delay|trellis_balance)} [[$driver getInst] getName]]} {
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if {$net ne $tap} {
        $net setSigType CLOCK
        est::estimate_parasitic_net [sta::find_net [$net getName]]
      }
    }
    set after [trellis_tap_means $taps]
    set values [dict values $after]
    lappend lines [format "trellis_tap_spread_estimated %.3f" [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  lappend lines "trellis_tap_buffers_added $added" "trellis_tap_buffers_removed $removed"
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

# Cells that the repair added or changed, against the state before it
proc changed_cells {cells_before} {
  set changed {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
      dict set changed $name 1
    }
  }
  return $changed
}

# Only the named cells are legalized; every other cell stays where it is.
proc legalize_cells {cells} {
  set locked [lock_cells $cells]
  detailed_placement
  unlock_cells $locked
  check_placement -verbose
}

# The touch-up pass, in a session of its own on the first pass's routed, extracted and saved
# database. The reroute of the whole block leaves some nets longer than the repair estimated
# them: in run 027 the first pass estimated -0.497 ns of setup and read -0.827 ns once
# extracted, and 49 pins at slow were over their slew limit at sign-off, one of them on the
# worst setup path (trellis.cell2966, a nor2_2 that the reroute left driving 0.232 pF with 1.49
# ns of slew). Here the extracted layout is repaired as it is: design rules, setup by sizing and pin swaps, and hold, on
# every net's extracted parasitics but those of the nets that the repair changes, which are
# estimated. Only the touched nets lose their wires and are routed again, in the wiring of
# the rest. The pass is kept only where its extracted result is no worse than the first pass's
# in setup, hold and the count of pins over their limits; otherwise the first pass's database
# is restored. The lines of its report go to 12_eco.touch.
# Rounds of the touch-up pass. On run 027's database one round took setup from -0.827 to
# -0.533 ns extracted and the pins over their limits at slow from 54 to 12; a second round on
# its result, whose sizing again stopped at -0.485 ns, read -0.518 ns and 16 pins, was not
# kept, and took 58 minutes. A round beyond the limit ends at once and changes nothing. The
# round is off: with it, run 049 could not reach sign-off inside its session, and in run 048
# it was still routing after two hours.
set touch_rounds 0
# A round's session is stopped after this many seconds, and the first pass's result stands.
# Run 048's round was still in its detailed route after two hours, at its 13th iteration with
# 208 router violations left; run 030's whole round took 43 minutes.
set touch_seconds 2700
set first_pass_files {12_eco.odb 12_eco.drc 12_eco.antenna 12_eco_after.spef 12_eco_after_slow_1p08V_125C.spef 12_eco_after_fast_1p32V_m40C.spef}
if {[info exists ::env(ECO_TOUCH)]} {
  set round $::env(ECO_TOUCH)
  if {$round > $touch_rounds} {
    set file [open $out/12_eco.touch w]
    puts $file "touch${round}_kept 0\ntouch${round}_skipped 1"
    close $file
    puts "touch-up round $round: beyond the limit of $touch_rounds, nothing done"
    exit
  }
  # the first pass's database, markers and extraction are kept aside until the result is judged
  foreach file $first_pass_files {
    file copy -force $out/$file $out/first_$file
  }
  read_corner_spefs 12_eco_after
  set lines [slack_lines touch${round}_before]
  set pins_over [drv_pins $out/12_eco_touch${round}.before]
  lappend lines "touch${round}_drv_pins_before [llength $pins_over]"
  set setup_before [get_property [lindex [find_timing_paths -scenes slow_1p08V_125C -path_delay max -sort_by_slack -group_path_count 1] 0] slack]
  set hold_before [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0] slack]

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
  rename design_is_routed design_is_routed_by_wires
  proc design_is_routed {args} {
    return 0
  }
  with_test_inputs_free {repair_design -slew_margin 10 -cap_margin 10}
  if {$setup_before < 0.0} {
    repair_timing -setup -setup_margin 0.0 -max_passes 3 -sequence "sizeup,swap"
  }
  with_test_inputs_free {repair_design -slew_margin 10 -cap_margin 10}
  with_scan_enable_free {repair_timing -hold -hold_margin 0.05}
  rename design_is_routed {}
  rename design_is_routed_by_wires design_is_routed
  # a diode for each memory pin or gate that the repair put on a memory's net (flow/diodes.tcl)
  lassign [place_block_diodes touch${round}] diodes diodes_served
  legalize_cells [changed_cells $cells_before]
  lappend lines {*}[diode_report touch${round} $diodes $diodes_served $out/12_eco_touch${round}.diodes]

  set changed [changed_cells $cells_before]
  set added 0
  foreach name [dict keys $changed] {
    if {![dict exists $cells_before $name]} {
      incr added
    }
  }
  set touched {}
  foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set touched $name 1
      continue
    }
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        dict set touched $name 1
        break
      }
    }
  }
  lappend lines "touch${round}_cells_added $added" "touch${round}_cells_changed [dict size $changed]" "touch${round}_nets_touched [dict size $touched]"
  foreach name [dict keys $touched] {
    est::estimate_parasitic_net [sta::find_net $name]
  }
  lappend lines {*}[slack_lines touch${round}_estimate]

  # The touched nets get new guides from the incremental global route and every other net keeps
  # the guides of the first pass's route. All wires are then taken up and the detailed router
  # routes the block inside those guides, so that the untouched nets run where they ran. A
  # detailed route of the touched nets alone, in the wiring of the rest, stopped on run 027's
  # database with a pin that the wires left no access to (DRT-1231, fanout22218/X), and run
  # 020's reroute of 1,085 touched nets so left 71 of them 0.1 pF heavier (design review F15).
  global_route -end_incremental -allow_congestion
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  set locked [lock_cells {}]
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -allow_congestion
  unlock_cells $locked
  check_placement -verbose
  set_thread_count $threads
  detailed_route -output_drc $out/12_eco_touch${round}.drc -verbose 1
  set antenna_rounds 0
  set antenna_nets [check_antennas -report_file $out/12_eco_touch${round}.antenna]
  while {$antenna_nets && $antenna_rounds < 3} {
    set locked [lock_cells {}]
    repair_antennas sg13g2_antennanp -iterations 5 -allow_congestion
    unlock_cells $locked
    detailed_route -output_drc $out/12_eco_touch${round}.drc -verbose 1
    incr antenna_rounds
    set antenna_nets [check_antennas -report_file $out/12_eco_touch${round}.antenna]
  }
  set router_violations [drt::detailed_route_num_drvs]
  lappend lines "touch${round}_antenna_rounds $antenna_rounds" "touch${round}_antenna_nets $antenna_nets" "touch${round}_router_violations $router_violations"
  # a route that is not accepted stops the round, and the first pass's result is restored
  check_route touch$round $router_violations $antenna_nets $out/12_eco_touch${round}.drc $out/12_eco_touch${round}.antenna
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  connect_supplies

  save_stage 12_eco
  file copy -force $out/12_eco_touch${round}.drc $out/12_eco.drc
  file copy -force $out/12_eco_touch${round}.antenna $out/12_eco.antenna
  set kept 0
  # a stage that fails here (an open that mending leaves, a corner file that cannot be read)
  # leaves the first pass's result in place
  if {[catch {
    lappend lines {*}[mend_opens]
    read_corner_spefs 12_eco_after
    lappend lines {*}[slack_lines touch${round}_after]
    set pins_after [drv_pins $out/12_eco_touch${round}.after]
    set setup_after [get_property [lindex [find_timing_paths -scenes slow_1p08V_125C -path_delay max -sort_by_slack -group_path_count 1] 0] slack]
    set hold_after [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0] slack]
    lappend lines "touch${round}_drv_pins_after [llength $pins_after]"
    report_checks -scenes slow_1p08V_125C -path_delay max -fields {fanout capacitance slew} -digits 3 > $out/12_eco_touch${round}.paths
    report_checks -scenes fast_1p32V_m40C -path_delay min -fields {fanout capacitance slew} -digits 3 >> $out/12_eco_touch${round}.paths
    set kept [expr {$setup_after >= $setup_before && min($hold_after, 0.0) >= min($hold_before, 0.0) && [llength $pins_after] <= [llength $pins_over]}]
  } message]} {
    lappend lines "touch${round}_failed {$message}"
    set kept 0
  }
  if {!$kept} {
    foreach file $first_pass_files {
      file copy -force $out/first_$file $out/$file
    }
  }
  lappend lines "touch${round}_kept $kept" "touch${round}_instances [llength [[block] getInsts]]" "touch${round}_s [elapsed]"
  set file [open $out/12_eco.touch w]
  puts $file [join $lines "\n"]
  close $file
  puts [join $lines "\n"]
  exit
}

# The keep rule's figures at each corner: the worst setup and hold slack over every clock, and
# the pins over their slew and over their capacitance limit.
proc figure_lines {} {
  set lines {}
  foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
    foreach {check delay} {setup max hold min} {
      set path [find_timing_paths -scenes $corner -path_delay $delay -sort_by_slack -group_path_count 1]
      lappend lines "${check}_wns_$corner [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]"
    }
    foreach {kind option} {slew -max_slew capacitance -max_capacitance} {
      set file $::out/12_eco_figures.$kind
      report_check_types -scenes $corner $option -violators -digits 3 > $file
      set channel [open $file]
      set report [split [read $channel] "\n"]
      close $channel
      set pins 0
      foreach line $report {
        if {[regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^max (slew|capacitance)$} $line]
            || [regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line]} {
          continue
        }
        if {![regexp {^\S+\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line]} {
          error "$file: unparsed line '$line'"
        }
        incr pins
      }
      lappend lines "${kind}_pins_$corner $pins"
    }
  }
  return $lines
}

# a figures session: ECO_FIGURES is the database, its extraction and the file to write
if {[info exists ::env(ECO_FIGURES)]} {
  lassign $::env(ECO_FIGURES) database extraction figures
  read_corner_spefs $extraction
  set file [open $figures w]
  puts $file [join [figure_lines] "\n"]
  close $file
  exit
}

exec env ECO_EXTRACT=12_eco_before ECO_EXTRACT_DB=11_route openroad -no_init -no_splash -exit -threads $threads flow/eco.tcl >@ stdout 2>@ stderr
read_corner_spefs 12_eco_before
set lines [slack_lines before]
set file [open $out/12_eco.before.figures w]
puts $file [join [figure_lines] "\n"]
close $file
lappend lines "extracted_s [elapsed]"
report_checks -scenes slow_1p08V_125C -path_delay max -fields {fanout capacitance slew} -digits 3 > $out/12_eco.paths
report_checks -scenes fast_1p32V_m40C -path_delay min -fields {fanout capacitance slew} -digits 3 >> $out/12_eco.paths

# The 20 worst endpoints at global route against their extracted slack, slow corner. An
# endpoint that the timer cannot find fails the stage.
set file [open $out/11_route.endpoints]
set endpoint_lines {}
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line name global
  set pattern [string map {[ \\[ ] \\]} $name]
  set pin [get_pins -quiet $pattern]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pattern]
  }
  if {$pin eq ""} {
    error "endpoint $name of the global route not found"
  }
  set path [find_timing_paths -scenes slow_1p08V_125C -path_delay max -to $pin -group_path_count 1]
  if {![llength $path]} {
    error "no setup path to $name"
  }
  set extracted [get_property [lindex $path 0] slack]
  lappend endpoint_lines [format "%s global %.3f extracted %.3f difference %+.3f" $name $global $extracted [expr {$extracted - $global}]]
}
close $file
set file [open $out/12_eco.endpoints w]
puts $file [join $endpoint_lines "\n"]
close $file

set setup_miss [expr {[sta::worst_slack_cmd max] < 0.0}]
set hold_miss [expr {[sta::worst_slack_cmd min] < 0.0}]
# ECO_REPAIR=0 on make's command line passes the routed database on unrepaired, with its
# extraction and opens check: run 018's ECO route was still at 1,195 violations after ten
# iterations and 90 minutes (1,696 after eight, mostly Metal2 and Metal3 shorts).
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "0"} {
  lappend lines "repair_skipped 1"
  set setup_miss 0
  set hold_miss 0
}
set repaired 0
set route_failed ""
if {$setup_miss || $hold_miss} {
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

  # The global router must follow the repair in incremental mode: outside it, the first pin
  # swap crashed it (segmentation fault in addDirtyNet, run 006). Congestion is allowed, as in
  # the mending and revision B's ECO: the routed wires that stay fill some GCells beyond the
  # global router's reserves, and without it the router went on to drop a clock trunk's rule
  # and stopped in its 3D maze (GRT-0183, heap underflow, on a repaired net in run 019's
  # trial). The detailed router resolves what the guides leave congested.
  global_route -start_incremental -allow_congestion

  # On a routed design repair_timing has the resizer build buffer trees on the router's routes,
  # which the router derives from the wires and which reach only part of the pins on some nets,
  # so rebuffering stopped (RSZ-0074, "found route to 1 pins, expected 6", run 006). The routed
  # test is answered "no" for these repairs, so that the resizer buffers on Steiner trees and
  # estimates only the nets that it changes. Every other net keeps its extracted parasitics.
  est::set_parasitics_src placement
  rename design_is_routed design_is_routed_by_wires
  proc design_is_routed {args} {
    return 0
  }

  # Setup is repaired by sizing and pin swaps alone; buffers are neither added nor removed for
  # it (on run 017's routed database the first removal stopped the stage, GRT-0703, no segment
  # of the routing at the pin position of the merged net). Legalizing the resized cells in the
  # dense trellis moves some of them (up to 83 um in run 019's trial on run 018's routed
  # database), so the estimate below takes every net of a moved cell from its new placement.
  # That trial read -2.045 ns extracted, -0.619 after sizing 185 cells and -0.623 once legalized
  # with those nets re-estimated. Run 017's ECO had kept the moved cells' nets at their old
  # extracted parasitics and read -0.94 ns against -1.948 extracted.
  set setup_wns [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0] slack]
  lappend lines [format "setup_wns_at_repair %.3f" $setup_wns]
  lappend lines "setup_repair $setup_miss"
  # Design rules come first, so that sizing can reach the buffers that their repair adds: in
  # run 019's trial two buf_1 that the fanout repair put on a loop path after sizing cost it
  # 1.4 ns (-0.619 ns after sizing, -1.394 at the estimate).
  with_test_inputs_free {repair_design -slew_margin 10 -cap_margin 10}
  # the trellis taps (off unless asked, see balance_trellis_taps), once the resizer has begun
  # to estimate the nets that it changes (an estimate of a net before it stopped the session,
  # signal 11 in the average cut resistance)
  if {[info exists ::env(ECO_TRELLIS_BALANCE)] && $::env(ECO_TRELLIS_BALANCE) eq "1"} {
    lappend lines {*}[balance_trellis_taps]
  }
  if {$setup_miss} {
    repair_timing -setup -setup_margin 0.0 -max_passes 3 -sequence "sizeup,swap"
  }

  # Slew, capacitance and fanout are held to their limits with a small margin only, since the
  # wider margin of placement would rebuffer nets that the extraction has already judged.
  # Hold is repaired after the design rules and again after a second design-rule pass: on run
  # 017 the design-rule repair that followed hold repair sized the delay cell that the tree
  # stage had put ahead of TB1's A_DIN[16] (a dlygate4sd3_1 on 0.60 pF, 3.1 ns slew) up to a
  # buf_8, and the path ended at -0.293 ns of hold with the estimate reading +0.154.
  with_test_inputs_free {repair_design -slew_margin 10 -cap_margin 10}
  with_scan_enable_free {repair_timing -hold -hold_margin 0.05}
  with_test_inputs_free {repair_design -slew_margin 10 -cap_margin 10}
  with_scan_enable_free {repair_timing -hold -hold_margin 0.05}
  rename design_is_routed {}
  rename design_is_routed_by_wires design_is_routed

  # a diode for each memory pin or gate that the repair put on a memory's net (flow/diodes.tcl)
  lassign [place_block_diodes eco] diodes diodes_served

  # only new and resized cells are legalized
  set changed_cells {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
      dict set changed_cells $name 1
    }
  }
  legalize_cells $changed_cells
  set changed_cells [changed_cells $cells_before]
  lappend lines {*}[diode_report eco $diodes $diodes_served $out/12_eco.diodes]

  # what the repair changed
  set added 0
  set resized 0
  foreach name [dict keys $changed_cells] {
    if {![dict exists $cells_before $name]} {
      incr added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[[[block] findInst $name] getMaster] getName]} {
      incr resized
    }
  }
  set removed [expr {[dict size $cells_before] + $added - [llength [[block] getInsts]]}]
  set touched {}
  set rewired {}
  foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set touched $name 1
      lappend rewired $name
      continue
    }
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        dict set touched $name 1
        break
      }
    }
  }
  lappend lines "cells_added $added" "cells_resized $resized" "cells_removed $removed" "nets_touched [dict size $touched]" "nets_rewired [llength $rewired]"

  # The estimate of the result. Nets that no change touched take their extracted parasitics
  # back; every touched net (new, rewired, or on a resized or moved cell) is estimated from
  # its placement at the extraction's slow-corner capacitance, since all of them lose their
  # wires below.
  # The reader warns of every pin that a rewired net lost.
  suppress_message STA 1650
  suppress_message STA 1651
  read_corner_spefs 12_eco_before
  unsuppress_message STA 1650
  unsuppress_message STA 1651
  foreach name [dict keys $touched] {
    est::estimate_parasitic_net [sta::find_net $name]
  }
  lappend lines {*}[slack_lines estimate]
  lappend lines "estimated_s [elapsed]"
  report_checks -scenes slow_1p08V_125C -path_delay max -fields {fanout capacitance slew} -digits 3 >> $out/12_eco.paths
  report_checks -scenes fast_1p32V_m40C -path_delay min -fields {fanout capacitance slew} -digits 3 >> $out/12_eco.paths

  # Every signal net loses its wires and the whole block is routed again, from a fresh global
  # route, as the routing stage routes it. Run 020's ECO rerouted only the 1,085 touched nets,
  # in the room that the others' wires left: 71 of them came back over 0.1 pF heavier (net23354
  # 0.244 to 0.931 pF) and setup fell from -0.478 ns estimated to -3.524 ns extracted, and with
  # no reserves in the incremental global route to -7.518 ns (design review F15). The global
  # router's guides do not see the wires that stay, so the detailed router had to leave the
  # guides of the touched nets where the wires filled them.
  global_route -end_incremental -allow_congestion
  set rerouted 0
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  lappend lines "nets_rerouted $rerouted"
  tee -variable global_log [list global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $out/12_eco.congestion -verbose]
  set file [open $out/12_eco.global w]
  puts $file $global_log
  close $file
  set overflow [global_overflow $global_log]
  lappend lines "global_route_overflow $overflow"
  # Run 030's ECO read 2 overflows on Metal5 here, after 50 iterations, where a global route
  # of the same database saved and read in a session of its own read none, at 50 and at 100
  # iterations alike (the guides and the usage that this session's incremental route leaves
  # behind are the likely difference). On an overflow the database goes to such a session,
  # whose guides are read back when it routes without overflow; otherwise the stage stops.
  if {$overflow > 0} {
    save_stage 12_eco_global
    exec env ECO_GLOBAL=12_eco_global openroad -no_init -no_splash -exit -threads $threads flow/eco.tcl >@ stdout 2>@ stderr
    set file [open $out/12_eco_global.global]
    set overflow [global_overflow [read $file]]
    close $file
    lappend lines "global_route_overflow_own_session $overflow"
    if {$overflow > 0} {
      write_report 12_eco $lines
      error "ECO global route: overflow $overflow"
    }
    read_guides $out/12_eco_global.guide
  }
  # antenna repair as in the routing stage; only the diodes are placed
  set locked [lock_cells {}]
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -allow_congestion
  unlock_cells $locked
  check_placement -verbose

  set_thread_count $threads
  detailed_route -output_drc $out/12_eco.drc -verbose 1
  set antenna_rounds 0
  set antenna_nets [check_antennas -report_file $out/12_eco.antenna]
  while {$antenna_nets && $antenna_rounds < 3} {
    set locked [lock_cells {}]
    repair_antennas sg13g2_antennanp -iterations 5 -allow_congestion
    unlock_cells $locked
    detailed_route -output_drc $out/12_eco.drc -verbose 1
    incr antenna_rounds
    set antenna_nets [check_antennas -report_file $out/12_eco.antenna]
  }
  set router_violations [drt::detailed_route_num_drvs]
  lappend lines "antenna_rounds $antenna_rounds" "antenna_nets $antenna_nets" "router_violations $router_violations" "routed_s [elapsed]"
  # A reroute that fails its route check (run 049: three antenna nets left after three rounds)
  # is not kept: the routed database passes on, as when the result loses on the keep rule.
  if {[catch {check_route 12_eco $router_violations $antenna_nets $out/12_eco.drc $out/12_eco.antenna} message]} {
    set route_failed [lindex [split [string trim $message] "\n"] 0]
    lappend lines "route_check_failed {$route_failed}"
  } else {
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
  }
  set repaired 1
} else {
  # nothing to repair: the routing stage's markers stand for this stage's
  file copy -force $out/11_route.drc $out/12_eco.drc
  file copy -force $out/11_route.antenna $out/12_eco.antenna
}
connect_supplies

# The database is written before extraction, which drops the router's patches.
if {$route_failed eq ""} {
  save_stage 12_eco

  # no net may be open (scripts/check_spef_opens.py)
  lappend lines {*}[mend_opens]
}

if {$repaired && $route_failed eq ""} {
  read_corner_spefs 12_eco_after
  set after [slack_lines after]
  lappend lines {*}$after
  report_checks -scenes slow_1p08V_125C -path_delay max -fields {fanout capacitance slew} -digits 3 >> $out/12_eco.paths
  report_checks -scenes fast_1p32V_m40C -path_delay min -fields {fanout capacitance slew} -digits 3 >> $out/12_eco.paths

  # extracted result against the estimate, worst slack only
  foreach line $after {
    lassign $line key value
    regsub {^after_} $key estimate_ estimate_key
    set index [lsearch -index 0 $lines $estimate_key]
    if {[string match *_wns_* $key] && $index >= 0 && "none" ni [list $value [lindex $lines $index 1]]} {
      lappend lines [format "estimate_error_[string range $key 6 end] %.3f" [expr {$value - [lindex $lines $index 1]}]]
    }
  }
}
lappend lines "instances [llength [[block] getInsts]]" [format "cell_area_um2 %.0f" [standard_cell_area]]

# The touch-up pass on the saved database (above), whose lines join this report, in as many
# rounds as touch_rounds allows; a round runs when the one before it was kept and left a setup
# miss or a pin over its limit.
if {$repaired && $route_failed eq ""} {
  for {set round 1} {$round <= $touch_rounds} {incr round} {
    file delete $out/12_eco.touch
    foreach file $first_pass_files {
      file delete $out/first_$file
    }
    # a round that stops (a router error, a crash) leaves the result before it, restored here
    if {[catch {exec env ECO_TOUCH=$round timeout $touch_seconds openroad -no_init -no_splash -exit -threads $threads flow/eco.tcl >@ stdout 2>@ stderr} message]} {
      if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
        set message "stopped after $touch_seconds s"
      }
      lappend lines "touch${round}_kept 0" "touch${round}_stopped {[lindex [split [string trim $message] "\n"] end]}"
      foreach file $first_pass_files {
        if {[file exists $out/first_$file]} {
          file copy -force $out/first_$file $out/$file
        }
      }
      break
    }
    set file [open $out/12_eco.touch]
    set touch_lines [split [string trim [read $file]] "\n"]
    close $file
    lappend lines {*}$touch_lines
    set result {}
    foreach line $touch_lines {
      dict set result [lindex $line 0] [lindex $line 1]
    }
    foreach key [list touch${round}_kept touch${round}_drv_pins_after touch${round}_after_setup_wns_clk_core_slow_1p08V_125C] {
      if {![dict exists $result $key]} {
        dict set result $key none
      }
    }
    if {[dict get $result touch${round}_kept] != 1 || ([dict get $result touch${round}_drv_pins_after] == 0
        && [dict get $result touch${round}_after_setup_wns_clk_core_slow_1p08V_125C] >= 0.0)} {
      break
    }
  }
}
# Keep rule. The result is kept only where, at every corner, its extracted setup and hold WNS
# are no worse than the routed database's and no more pins are over their slew or capacitance
# limit; otherwise the routed database passes on as the stage's result. WNS is the worst slack
# over every clock, taken as 0 where all paths meet.
proc read_figures {file} {
  set channel [open $file]
  set figures {}
  foreach line [split [string trim [read $channel]] "\n"] {
    if {![regexp {^(\w+) (-?[0-9.]+|none)$} $line -> key value]} {
      close $channel
      error "$file: unparsed line '$line'"
    }
    dict set figures $key $value
  }
  close $channel
  if {![dict size $figures]} {
    error "$file: no figures"
  }
  return $figures
}
proc keep_decision {before after} {
  set losses {}
  set lines {}
  foreach key [lsort [dict keys $before]] {
    if {![regexp {^(setup_wns|hold_wns|slew_pins|capacitance_pins)_(\w+)$} $key -> figure corner]} {
      error "unknown figure $key"
    }
    if {![dict exists $after $key]} {
      error "figure $key of the routed database is missing from the result's"
    }
    set old [dict get $before $key]
    set new [dict get $after $key]
    lappend lines "keep_$key $old $new"
    if {$old eq "none" && $new eq "none"} continue
    if {"none" in [list $old $new]} {
      error "$key is $old before and $new after"
    }
    if {[string match *_wns $figure]} {
      set lost [expr {min($new, 0.0) < min($old, 0.0)}]
    } else {
      set lost [expr {$new > $old}]
    }
    if {$lost} {
      lappend losses "$key $old to $new"
    }
  }
  foreach key [dict keys $after] {
    if {![dict exists $before $key]} {
      error "figure $key of the result is missing from the routed database's"
    }
  }
  if {[llength $losses]} {
    lappend lines "eco_result passed_on, the routed database, because the result lost [join $losses {, }]"
    return [list 0 $lines]
  }
  lappend lines "eco_result kept, no corner lost setup or hold WNS or gained pins over their slew or capacitance limit"
  return [list 1 $lines]
}

if {$route_failed ne ""} {
  set kept 0
  lappend lines "eco_result passed_on, the routed database, because the reroute failed its route check"
} elseif {$repaired} {
  exec env "ECO_FIGURES=12_eco 12_eco_after $out/12_eco.after.figures" openroad -no_init -no_splash -exit -threads $threads flow/eco.tcl >@ stdout 2>@ stderr
  lassign [keep_decision [read_figures $out/12_eco.before.figures] [read_figures $out/12_eco.after.figures]] kept keep_lines
  lappend lines {*}$keep_lines
} else {
  set kept 0
  lappend lines "eco_result passed_on, the routed database, because nothing was repaired"
}
# The routed database passes on with its own markers, and its opens are checked and mended as
# the result's were; the mending also extracts it for the next stage.
if {$repaired && !$kept} {
  file copy -force $out/11_route.odb $out/12_eco.odb
  file copy -force $out/11_route.drc $out/12_eco.drc
  file copy -force $out/11_route.antenna $out/12_eco.antenna
  lappend lines {*}[lmap line [mend_opens] {expr {"passed_on_$line"}}]
}
lappend lines "runtime_s [elapsed]"
if {[catch {check_route 12_eco 0 0 $out/12_eco.drc $out/12_eco.antenna} message]} {
  write_report 12_eco $lines
  error $message
}
write_report 12_eco $lines
