source flow/util.tcl

set base $::env(BASE)
set ::clock_tree_built 1
read_kit
read_db $base/final.odb
read_flow_constraints
set_parasitics
# as in the routing stages: the test-mode bypass of the reset synchronizers is static in both
# sign-off modes
set_case_analysis 0 [get_ports test_mode]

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

proc find_instance {name} {
  foreach inst [[block] getInsts] {
    if {[plain_name [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "no instance $name in [file normalize $::base/final.odb]"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[plain_name [$inst getName]]/$pin is not connected"
  }
  return $net
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_name {iterm} {
  return "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Spare cells, kept ties and their tie nets are dont_touch, so each is lifted around its edit.
proc rewire {iterm net} {
  set objects [list [$iterm getInst]]
  if {[$iterm getNet] ne "NULL"} {
    lappend objects [$iterm getNet]
  }
  if {$net ne "NULL"} {
    lappend objects $net
  }
  set kept [lmap object $objects {expr {[$object isDoNotTouch] ? $object : [continue]}}]
  foreach object $kept {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

proc distance {a b} {
  lassign [inst_center $a] ax ay
  lassign [inst_center $b] bx by
  return [expr {hypot($ax - $bx, $ay - $by)}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# the tie cell of a kept constant, found through the unit paths that synthesis wrote
proc kept_tie {path} {
  set file [open $::base/1_synth.units]
  set kept 0
  foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq $path && [lindex $line 1] eq "eq_eco_const"} {
      set kept 1
    }
  }
  close $file
  if {!$kept} {
    error "$path is not a kept constant (eq_eco_const) in $::base/1_synth.units"
  }
  set found {}
  foreach inst [[block] getInsts] {
    if {[string first $path. [plain_name [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1 || [[[lindex $found 0] getMaster] getName] ne [lindex $::tie_low 0]} {
    error "$path holds [llength $found] cells, not one [lindex $::tie_low 0]"
  }
  return [lindex $found 0]
}

# Kit cell functions from the Liberty file, so that the nets that B connects can be proved to
# carry the signals it needs, whatever names the flow left on them.
set functions {}
set file [open $cell_lib_slow]
set cell ""
set pin ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} continue
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} continue
  if {[regexp {^\s*function\s*:\s*"([^"]+)"} $line -> function]} {
    dict set functions $cell $pin $function
  }
}
close $file

# The value of a net for one assignment of its leaves (flop outputs and ports, by name).
# Combinational cells are evaluated from their Liberty function.
proc net_value {net leaves} {
  set name [plain_name [$net getName]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [dict get $leaves [$bterm getName]]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "net $name has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential]} {
    return [dict get $leaves [plain_name [$inst getName]]]
  }
  set function [dict get $::functions $master [[$driver getMTerm] getName]]
  if {[regexp {[^A-Za-z0-9_!*+^()&| ]} $function]} {
    error "$master: the function '$function' is not in the form that this script reads"
  }
  set expression ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|]} $function] {
    switch -- $token {
      * - & {append expression " & "}
      + - | {append expression " | "}
      ^ {append expression " ^ "}
      ! - ( - ) - 0 - 1 {append expression $token}
      default {append expression [net_value [pin_net $inst $token] $leaves]}
    }
  }
  return [expr "($expression) & 1"]
}

# leaves (flop instances and ports) of a net's cone
proc cone_leaves {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list [$bterm getName]]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} {
    return [list [plain_name [$inst getName]]]
  }
  set leaves {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend leaves {*}[cone_leaves [$iterm getNet]]
  }
  return [lsort -unique $leaves]
}

# whether a net equals an expression over named leaves, for every assignment of the leaves
# that the expression and the net's cone use
proc proves {net expected names} {
  set leaves [lsort -unique [concat [cone_leaves $net] [dict values $names]]]
  if {[llength $leaves] > 12} {
    return 0
  }
  set check [list [dict keys $names] [list expr $expected]]
  for {set pattern 0} {$pattern < (1 << [llength $leaves])} {incr pattern} {
    set values {}
    set index 0
    foreach leaf $leaves {
      dict set values $leaf [expr {($pattern >> $index) & 1}]
      incr index
    }
    set arguments [lmap leaf [dict values $names] {dict get $values $leaf}]
    if {[net_value $net $values] != [expr {[apply $check {*}$arguments] & 1}]} {
      return 0
    }
  }
  return 1
}

# every net and its pins before the change, to find the nets whose wires must go
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [pin_name $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before {}
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_signature $net]
}
proc instance_record {} {
  set record {}
  foreach inst [[block] getInsts] {
    lappend record [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort $record]
}
set instances_before [instance_record]
set routed_before {}
foreach net [[block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set routed_before [$net getName] 1
  }
}

# CTRL provisions
set w_halve [pin_net [find_instance registers.w_halve_reg] Q]
set read_select [pin_net [find_instance registers.read_ctrl_reg] Q]
set halve_tie [kept_tie registers.halve_tie]
set halve_net [pin_net $halve_tie L_LO]
puts "halve_bit: [plain_name [$halve_net getName]], driven by the kept tie [plain_name [$halve_tie getName]]"
puts "HALVE data: [plain_name [$w_halve getName]] (registers.w_halve_reg/Q)"

# The read path is in A already: a gate takes the read select, or a buffered copy of it, and
# halve_bit together.
set read_copies [list $read_select]
foreach iterm [input_loads $read_select] {
  if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    lappend read_copies [pin_net [$iterm getInst] X]
  }
}
set read_gate ""
foreach iterm [input_loads $halve_net] {
  foreach other [[$iterm getInst] getITerms] {
    if {[$other isInputSignal] && [$other getNet] in $read_copies} {
      set read_gate [$iterm getInst]
    }
  }
}
if {$read_gate eq ""} {
  error "no gate takes halve_bit with the CTRL read select"
}
puts "CTRL read select: [plain_name [$read_select getName]], meets halve_bit at [plain_name [$read_gate getName]]"

# The byte-0 write enable of CTRL is found by its function among the nets of the CTRL enable
# register's next-state cone, because the floorplan's buffer removal drops the kept net's
# name (run 006).
set enable_names {
  aw_pending registers.aw_pending_reg
  w_pending registers.w_pending_reg
  bvalid registers.axi_bvalid_reg
  bready axi_bready
  aw_ctrl registers.aw_ctrl_reg
  strobe registers.w_strobe[0]_reg
}
set enable_function {$aw_pending & $w_pending & (!$bvalid | $bready) & $aw_ctrl & $strobe}
set ctrl_enable_reg [find_instance registers.ctrl_enable_reg]
set candidates {}
set queue [list [pin_net $ctrl_enable_reg D]]
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} continue
  lappend candidates $net
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}
set write_enable ""
foreach net $candidates {
  set leaves [cone_leaves $net]
  set outside 0
  foreach leaf $leaves {
    if {$leaf ni [dict values $enable_names]} {
      set outside 1
    }
  }
  if {![llength $leaves] || $outside} continue
  if {[proves $net $enable_function $enable_names]} {
    set write_enable $net
    break
  }
}
if {$write_enable eq ""} {
  error "no net in the cone of registers.ctrl_enable_reg/D is the CTRL byte-0 write enable"
}
puts "CTRL byte-0 write enable: [plain_name [$write_enable getName]], proved equal to write_fire & aw_ctrl & w_strobe\[0\]"

# The HALVE flop resets through D like the other CTRL flops that feed the core, from the
# reset of the CTRL registers, which is proved to be the synchronizer's output in func.
set reset_root [pin_net [find_instance registers.axi_bvalid_reg] RESET_B]
set reset_names {synchronized ctrl_reset_sync.sync.q_reg test_mode test_mode raw rst_ctrl_n}
if {![proves $reset_root {$test_mode ? $raw : $synchronized} $reset_names]} {
  error "[plain_name [$reset_root getName]] at registers.axi_bvalid_reg/RESET_B is not the CTRL reset"
}
# its copies behind buffers, one of which feeds the flop
while {1} {
  set driver [$reset_root getFirstOutput]
  if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
  set reset_root [pin_net [$driver getInst] A]
}
set reset_nets {}
set queue [list $reset_root]
while {[llength $queue]} {
  set queue [lassign $queue net]
  lappend reset_nets $net
  foreach iterm [input_loads $net] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend queue [pin_net [$iterm getInst] X]
    }
  }
}

# spare groups and whether each is still as inserted: gate inputs on the group's own ties,
# gate outputs open and the flop's output only on its chain
set groups {}
foreach inst [[block] getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group member]} {
    dict set groups $group $member $inst
  }
}
proc group_unused {group members} {
  foreach member {inverter0 inverter1 nand0 nand1 nor0 nor1 aoi0 mux0 mux1 flop0 tie_high} {
    if {![dict exists $members $member]} {
      return 0
    }
  }
  dict for {member inst} $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
      set net [$iterm getNet]
      set name [expr {$net eq "NULL" ? "" : [$net getName]}]
      set pin [[$iterm getMTerm] getName]
      if {[string match tie* $member]} {
        if {$net eq "NULL"} {
          return 0
        }
        foreach load [$net getITerms] {
          if {![string match spare_${group}_* [[$load getInst] getName]]} {
            return 0
          }
        }
      } elseif {$member eq "flop0"} {
        if {$pin eq "Q" && $name ne "spare_${group}_q"} {
          return 0
        }
        if {$pin eq "D" && ![regexp "^spare_${group}_low\\d+$" $name]} {
          return 0
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        return 0
      } elseif {[$iterm isInputSignal] && ![regexp "^spare_${group}_(low\\d+|high)$" $name]} {
        return 0
      }
    }
  }
  return 1
}

# the port behind a clock pin, through buffers and inverters only; empty where a gate lies between
proc ungated_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return ""
    }
    set net [pin_net $inst A]
  }
  return ""
}

# The HALVE flop: the spare scan flop of a complete, unused group on an ungated clk_ctrl leaf,
# the clock of the CTRL bank, nearest to the CTRL register's flops.
set bank_leaf [pin_net $ctrl_enable_reg CLK]
if {[ungated_root $bank_leaf] ne "clk_ctrl"} {
  error "registers.ctrl_enable_reg is not on an ungated clk_ctrl leaf"
}
set ctrl_flops [list $ctrl_enable_reg]
foreach bit {0 1 2 3} {
  lappend ctrl_flops [find_instance registers.ctrl_shift\[$bit\]_reg]
}
set ctrl_x [expr {[tcl::mathop::+ {*}[lmap inst $ctrl_flops {lindex [inst_center $inst] 0}]] / [llength $ctrl_flops]}]
set ctrl_y [expr {[tcl::mathop::+ {*}[lmap inst $ctrl_flops {lindex [inst_center $inst] 1}]] / [llength $ctrl_flops]}]
set ranked {}
dict for {group members} $groups {
  if {![group_unused $group $members]} continue
  set flop [dict get $members flop0]
  set leaf [pin_net $flop CLK]
  if {[ungated_root $leaf] ne "clk_ctrl"} continue
  lassign [inst_center $flop] x y
  lappend ranked [list [expr {hypot($x - $ctrl_x, $y - $ctrl_y)}] $group [plain_name [$leaf getName]]]
}
set ranked [lsort -real -index 0 $ranked]
if {![llength $ranked]} {
  error "no complete, unused spare group has its flop on an ungated clk_ctrl leaf"
}
puts [format "spare flops of unused groups on ungated clk_ctrl leaves, by distance to the CTRL flops at %.1f %.1f:" $ctrl_x $ctrl_y]
foreach item [lrange $ranked 0 4] {
  lassign $item distance group leaf
  puts [format "  spare_%s_flop0 %7.1f um  leaf %s" $group $distance $leaf]
}

# Taking a group must leave every site within reach of another complete unused group. On run
# 017's database the nearest group (spare_136, 8.4 um from the CTRL flops) was part of the
# lattice, and without it the worst site lay 85.8 um from a complete unused group (limit 80).
# Each of the nearest candidates is judged by the worst distance, from rows sampled every 4 um
# within 130 um of it (keep-outs left out), to all cells of the nearest other unused group;
# the nearest candidate under the limit less 3 um is taken.
set unused_groups {}
dict for {g m} $groups {
  if {[group_unused $g $m]} {
    dict set unused_groups $g [lmap inst [dict values $m] {inst_center $inst}]
  }
}
set hard {}
foreach blockage [[block] getBlockages] {
  if {[$blockage isSoft]} continue
  set b [$blockage getBBox]
  lappend hard [list [microns [$b xMin]] [microns [$b yMin]] [microns [$b xMax]] [microns [$b yMax]]]
}
proc group_centre {cells} {
  set n [llength $cells]
  return [list [expr {[tcl::mathop::+ {*}[lmap c $cells {lindex $c 0}]] / $n}] [expr {[tcl::mathop::+ {*}[lmap c $cells {lindex $c 1}]] / $n}]]
}
proc reach_without {group} {
  lassign [group_centre [dict get $::unused_groups $group]] gx gy
  set others {}
  dict for {g cells} $::unused_groups {
    if {$g eq $group} continue
    lassign [group_centre $cells] ox oy
    if {hypot($ox - $gx, $oy - $gy) < 330.0} {
      lappend others $cells
    }
  }
  set worst 0.0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {abs($y - $gy) > 130.0} continue
    set x0 [expr {max([microns [$box xMin]], $gx - 130.0)}]
    set x1 [expr {min([microns [$box xMax]], $gx + 130.0)}]
    for {set x $x0} {$x <= $x1} {set x [expr {$x + 4.0}]} {
      set blocked 0
      foreach rect $::hard {
        lassign $rect bx0 by0 bx1 by1
        if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
          set blocked 1
          break
        }
      }
      if {$blocked} continue
      set best 1e30
      foreach cells $others {
        set far 0.0
        foreach c $cells {
          set far [expr {max($far, hypot([lindex $c 0] - $x, [lindex $c 1] - $y))}]
        }
        set best [expr {min($best, $far)}]
      }
      set worst [expr {max($worst, $best)}]
    }
  }
  return $worst
}
set chosen ""
set judged {}
foreach item [lrange $ranked 0 5] {
  lassign $item distance candidate candidate_leaf
  set left [reach_without $candidate]
  lappend judged [list $left $distance $candidate $candidate_leaf]
  puts [format "  spare_%s: %.1f um from the CTRL flops, worst nearby site %.1f um from another unused group without it" $candidate $distance $left]
  if {$chosen eq "" && $left <= $spare_reach - 3.0} {
    set chosen [list $distance $candidate $candidate_leaf $left]
  }
}
if {$chosen eq ""} {
  lassign [lindex [lsort -real -index 0 $judged] 0] left distance candidate candidate_leaf
  set chosen [list $distance $candidate $candidate_leaf $left]
  set why "no candidate keeps the reach, so the one that loses least"
} else {
  set why "the nearest that keeps every nearby site within reach"
}
lassign $chosen distance group leaf reach_left
set members [dict get $groups $group]
set flop [dict get $members flop0]
puts [format "HALVE flop: spare_%s_flop0, %s (%.1f um from the CTRL flops, %.1f um reach left), on %s (the CTRL bank's own leaf is %s), with spare_%s_mux0, spare_%s_nand0 and spare_%s_inverter0 of the same group" \
  $group $why $distance $reach_left $leaf [plain_name [$bank_leaf getName]] $group $group $group]

# the reset copy nearest the flop that can take another load
set reset_net ""
set best 1e30
foreach net $reset_nets {
  set loads [input_loads $net]
  if {[llength $loads] >= 8} continue
  foreach iterm $loads {
    set d [distance $flop [$iterm getInst]]
    if {$d < $best} {
      set best $d
      set reset_net $net
    }
  }
}
if {$reset_net eq ""} {
  error "every copy of the CTRL reset has eight loads"
}
puts [format "CTRL reset: %s, the copy with a load nearest the flop (%.1f um)" [plain_name [$reset_net getName]] $best]

# The tail state's start bit. State 0 is the tail state (tail bits 1, 1, 1).
set tail_state 0
set start_tie [kept_tie start_bit8_ties\[$tail_state\].tie]
set start_net [pin_net $start_tie L_LO]
set start_loads [input_loads $start_net]
if {![llength $start_loads]} {
  error "the tail state's start bit ([plain_name [$start_net getName]]) has no load"
}

# The tie-high of the spare group nearest the load takes it. It still ties its own flop's
# reset, so lending its constant leaves the group's gates and flop free.
set high_tie ""
set best 1e30
foreach inst [[block] getInsts] {
  if {![regexp {^spare_\d+_tie_high$} [$inst getName]]} continue
  set net [[$inst findITerm L_HI] getNet]
  if {$net eq "NULL" || [llength [input_loads $net]] + [llength $start_loads] > 8} continue
  set d [distance $inst [[lindex $start_loads 0] getInst]]
  if {$d < $best} {
    set best $d
    set high_tie $inst
  }
}
if {$high_tie eq ""} {
  error "no spare tie-high can take the tail state's start bit"
}
set high_net [pin_net $high_tie L_HI]
puts [format "tail state %d start bit 8: %s moves from %s to %s, the nearest spare tie-high with room (%.1f um)" \
  $tail_state [join [lmap iterm $start_loads {pin_name $iterm}] ", "] [plain_name [$start_tie getName]] [plain_name [$high_tie getName]] $best]

# Global routes of every net first, so that the router follows the changes below.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental -allow_congestion

# tail state start bit
foreach iterm $start_loads {
  rewire $iterm $high_net
}

# HALVE flop: Q on halve_bit, which keeps the flop's place in the scan chain
set mux [dict get $members mux0]
set nand [dict get $members nand0]
set inverter [dict get $members inverter0]
set chain_net [pin_net $flop Q]
set chain_loads [input_loads $chain_net]
rewire [$halve_tie findITerm L_LO] NULL
rewire [$flop findITerm Q] $halve_net
foreach iterm $chain_loads {
  rewire $iterm $halve_net
}
odb::dbNet_destroy $chain_net

# hold mux, then the synchronous reset as NAND2 and inverter
set hold_net [odb::dbNet_create [block] registers.halve_hold]
set clear_net [odb::dbNet_create [block] registers.halve_next_n]
set next_net [odb::dbNet_create [block] registers.halve_next]
foreach {inst pin net} [list \
  $mux A0 $halve_net $mux A1 $w_halve $mux S $write_enable $mux X $hold_net \
  $nand A $hold_net $nand B $reset_net $nand Y $clear_net \
  $inverter A $clear_net $inverter Y $next_net \
  $flop D $next_net] {
  rewire [$inst findITerm $pin] $net
}

# the new next state, proved from the cells as now connected
set next_names [list halve [plain_name [$flop getName]] data registers.w_halve_reg]
dict set next_names reset ctrl_reset_sync.sync.q_reg
dict set next_names test_mode test_mode
dict set next_names raw rst_ctrl_n
set next_function "(\$test_mode ? \$raw : \$reset) & (($enable_function) ? \$data : \$halve)"
if {![proves $next_net $next_function [dict merge $enable_names $next_names]]} {
  error "the HALVE flop's D is not reset & (byte-0 write ? w_halve : HALVE)"
}
puts "HALVE next state proved: reset & (byte-0 write ? w_halve : HALVE)"

# The core's loads of the HALVE bit (the per-burst register's sampling gate in the LLR unit)
# take it through two spare inverters of the unused group nearest them. Run 020's B drove the
# read gate, the scan chain and the core from one net, which broke the antenna rule on Metal3
# at the read gate (cumulative ratio 203.05, limit 200) and held shift-mode hold at -0.017 ns
# at the fast corner into trellis.llr_unit.halve_reg. The inverters' input adds gate area to
# the long net, and their delay lies on that hold path. The group is chosen as the HALVE flop's
# was: the nearest whose loss leaves every nearby site within reach of another unused group.
set core_loads {}
foreach iterm [input_loads $halve_net] {
  if {[string match trellis.* [plain_name [[$iterm getInst] getName]]]} {
    lappend core_loads $iterm
  }
}
if {![llength $core_loads]} {
  error "halve_bit has no load in the trellis"
}
set core_x [expr {[tcl::mathop::+ {*}[lmap iterm $core_loads {lindex [inst_center [$iterm getInst]] 0}]] / [llength $core_loads]}]
set core_y [expr {[tcl::mathop::+ {*}[lmap iterm $core_loads {lindex [inst_center [$iterm getInst]] 1}]] / [llength $core_loads]}]
dict unset unused_groups $group
set core_ranked {}
dict for {g cells} $unused_groups {
  lassign [group_centre $cells] x y
  lappend core_ranked [list [expr {hypot($x - $core_x, $y - $core_y)}] $g]
}
set core_group ""
foreach item [lrange [lsort -real -index 0 $core_ranked] 0 5] {
  lassign $item core_distance candidate
  set left [reach_without $candidate]
  puts [format "  spare_%s: %.1f um from the core's HALVE loads, worst nearby site %.1f um from another unused group without it" $candidate $core_distance $left]
  if {$left <= $spare_reach - 3.0} {
    set core_group $candidate
    set core_reach_left $left
    break
  }
}
if {$core_group eq ""} {
  error "no unused spare group near the core's HALVE loads keeps the reach"
}
set core_members [dict get $groups $core_group]
set first [dict get $core_members inverter0]
set second [dict get $core_members inverter1]
set core_n_net [odb::dbNet_create [block] trellis.halve_core_n]
set core_net [odb::dbNet_create [block] trellis.halve_core]
foreach {inst pin net} [list $first A $halve_net $first Y $core_n_net $second A $core_n_net $second Y $core_net] {
  rewire [$inst findITerm $pin] $net
}
foreach iterm $core_loads {
  rewire $iterm $core_net
}
if {![proves $core_net {$halve} [list halve [plain_name [$flop getName]]]]} {
  error "the core's HALVE net is not the HALVE flop's output"
}
puts [format "core HALVE loads (%s) through spare_%s_inverter0 and inverter1 (%.1f um from them, %.1f um reach left), proved equal to HALVE" \
  [join [lmap iterm $core_loads {pin_name $iterm}] ", "] $core_group $core_distance $core_reach_left]

# Only the nets whose pins changed lose their wires.
set touched {}
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    lappend touched $net
  }
}

# Only the touched nets lose their wires. Run 006's trial of this script also rerouted every
# net whose wires jog onto A's off-grid memory and port pins, since the router had stopped
# writing such nets (DRT-1010); on run 017's final database that rerouted 536 more nets and
# left FM1's A_ADDR[1] net at an antenna ratio of 205 (limit 200), while the same script
# without them routed with no violation, no antenna miss and no DRT-1010.
set jog_nets {}
foreach net [concat $touched $jog_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets rerouted for the change: [join [lmap net $touched {plain_name [$net getName]}] {, }]"
puts "nets rerouted for their jogs: [llength $jog_nets]"
global_route -end_incremental -allow_congestion

# setup slack through the HALVE flop, on global routes (the tail state's start bit is a constant)
estimate_parasitics -global_routing
set slack_lines {}
foreach {label pin} [list \
  halve_to_core [plain_name [$flop getName]]/Q \
  halve_next [plain_name [$flop getName]]/D] {
  set path [find_timing_paths -through [get_pins [string map {[ \\[ ] \\]} $pin]] -path_delay max -sort_by_slack -group_path_count 1]
  set slack [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
  lappend slack_lines "estimated_setup_slack_$label $slack"
}

set_thread_count $threads
detailed_route -output_drc $out/12_eco.drc -verbose 1
set antenna_nets [check_antennas -report_file $out/eco_revb.antenna]

set router_violations [drt::detailed_route_num_drvs]
check_route eco_revb $router_violations $antenna_nets $out/12_eco.drc $out/eco_revb.antenna

# B adds, moves and resizes no cell, fill included.
if {[instance_record] ne $instances_before} {
  error "an instance was added, moved or resized"
}

# every net that had wires in A has them in B
set unrouted {}
dict for {name routed} $routed_before {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [plain_name $name]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets have no wires after routing: [join [lrange $unrouted 0 9] {, }]"
}

# B's routed database goes where the finishing stage reads it, so that B's GDS, netlist and
# parasitics are written exactly as A's.
connect_supplies
write_db $out/12_eco.odb

write_report eco_revb [concat [list \
  "halve_flop spare_${group}_flop0" \
  [format "halve_group_reach_left_um %.1f" $reach_left] \
  "halve_gates spare_${group}_mux0 spare_${group}_nand0 spare_${group}_inverter0" \
  "halve_clock_leaf $leaf" \
  "halve_core_inverters spare_${core_group}_inverter0 spare_${core_group}_inverter1" \
  [format "halve_core_group_reach_left_um %.1f" $core_reach_left] \
  "write_enable [plain_name [$write_enable getName]]" \
  "reset [plain_name [$reset_net getName]]" \
  "tail_tie_high [plain_name [$high_tie getName]]" \
  "nets_rerouted [llength $touched]" \
  "nets_rerouted_jogs [llength $jog_nets]" \
  "instances [llength [[block] getInsts]]" \
  "router_violations $router_violations" \
  "antenna_nets $antenna_nets"] $slack_lines]
