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

# The logic forms one band between the north and south memory rows; the upright memories at
# the west end stand inside it.
set memories [find_memories]
proc row_box {roles} {
  set boxes [lmap role $roles {[dict get $::memories $role] getBBox}]
  return [list \
    [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}
lassign [row_box {TB0 FM0 RB0}] - - - row_s_top
lassign [row_box {TB1 FM1 RB1}] - row_n_bottom - -
set core [[block] getCoreArea]
set band_middle [expr {($row_s_top + $row_n_bottom) / 2}]

# The designed trees either run along the band's middle line and split in x alone (band), or
# split in both directions with their points at the registers' centroids (both). Split both
# ways, the trees read less trellis skew and clock slew after the tree stage but had more
# buffers, and the legalizing that follows the hold repair then moved cells further: setup
# after the tree stage read -2.293 to -6.818 ns in run 049's attempts, against -0.423 ns in
# run 048 on the band line.
set tree_split band
proc band_of {x y} {
  return B
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
}

# the stock builder's dummy loads drive nothing
proc is_dummy {inst} {
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc iterm_location {iterm} {
  set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The tree's buffers crowd the north port gap of row N, where the default reach of the
# legalizer left 15 cells without a site (DPL-0036, run 008). Those go once more with a
# wider reach.
proc legalize {} {
  if {[catch {detailed_placement} message]} {
    puts "legalizing again with a wider reach after: $message"
    detailed_placement -max_displacement {600 200}
  }
}

# Trunk buffers are placed at their points and legalized with the rest. They stay inside the
# core, so that the one at a port does not fall outside the rows.
set trunk_cell sg13g2_buf_16

# A tree point inside a memory's keep-out moves to the nearest point outside every keep-out,
# across x where an upright memory's keep-out holds it. The binary trees' points stand at their registers' centroids, which
# for registers both above and below the upright memories lie inside them; legalized from
# there, the buffers went to whatever site was free. Moved up or down instead, they crowded
# the strips above and below the memories (third attempt of run 049).
set keepout_boxes [lmap blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
proc in_keepout {x y} {
  foreach box $::keepout_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}
proc free_point {x y} {
  if {![in_keepout $x $y]} {
    return [list $x $y]
  }
  set margin [dbu 6.0]
  set upright 0
  foreach box $::keepout_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 && $y1 - $y0 > $x1 - $x0} {
      set upright 1
    }
  }
  set best ""
  foreach box $::keepout_boxes {
    lassign $box x0 y0 x1 y1
    foreach candidate [list [list [expr {$x0 - $margin}] $y 0] [list [expr {$x1 + $margin}] $y 0] \
        [list $x [expr {$y0 - $margin}] $upright] [list $x [expr {$y1 + $margin}] $upright]] {
      lassign $candidate cx cy across_y
      if {$cx < [$::core xMin] || $cx > [$::core xMax] || $cy < [$::core yMin] || $cy > [$::core yMax] || [in_keepout $cx $cy]} continue
      set distance [expr {abs($cx - $x) + abs($cy - $y) + $across_y * [dbu 1000.0]}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $cx $cy]
      }
    }
  }
  if {$best eq ""} {
    error [format "no free point near %.1f %.1f um" [microns $x] [microns $y]]
  }
  return [lrange $best 1 2]
}

proc tree_point {x y} {
  if {$::tree_split eq "band"} {
    return [list $x $::band_middle]
  }
  return [free_point $x $y]
}

proc trunk_buffer {name input x y {cell ""}} {
  set master [[ord::get_db] findMaster [expr {$cell eq "" ? $::trunk_cell : $cell}]]
  set inst [odb::dbInst_create [block] $master $name]
  set x [expr {min(max($x, [$::core xMin] + [$master getWidth]), [$::core xMax] - 2 * [$master getWidth])}]
  set y [expr {min(max($y, [$::core yMin] + [$master getHeight]), [$::core yMax] - 2 * [$master getHeight])}]
  if {$::tree_split eq "both"} {
    lassign [free_point $x $y] x y
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create [block] ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  lappend ::trunk_nets $net
  return $net
}

# The trellis: the state-metric registers of the add-compare-select unit and every register
# that launches a path into them.
proc launch_registers {insts} {
  set found {}
  set seen {}
  set queue [lmap inst $insts {$inst findITerm D}]
  while {[llength $queue]} {
    set next {}
    foreach iterm $queue {
      set net [$iterm getNet]
      if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
      set inst [$driver getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[[$inst getMaster] isSequential]} {
        lappend found $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend next $input
        }
      }
    }
    set queue $next
  }
  return $found
}
set unit_file [open $out/1_synth.units]
set acs_paths {}
foreach line [split [string trim [read $unit_file]] "\n"] {
  if {[lindex $line 1] eq "eq_acs"} {
    lappend acs_paths [lindex $line 0]
  }
}
close $unit_file
if {[llength $acs_paths] != 1} {
  error "[llength $acs_paths] instances of eq_acs in the netlist, not one"
}
set metric_registers {}
foreach inst [[block] getInsts] {
  if {[string match "[lindex $acs_paths 0].metric*" [plain_name [$inst getName]]] && [[$inst getMaster] isSequential]} {
    lappend metric_registers $inst
  }
}
if {![llength $metric_registers]} {
  error "no state-metric registers found under [lindex $acs_paths 0]"
}
set trellis {}
foreach inst [concat $metric_registers [launch_registers $metric_registers]] {
  dict set trellis [$inst getName] 1
}

# the points that a clock gate's hookup passes, from its tap's driver to the gate
proc hookup_path {x0 y0 x1 y1} {
  return [list [list $x0 $y0] [list $x1 $y1]]
}

proc path_length {path} {
  set length 0
  for {set k 1} {$k < [llength $path]} {incr k} {
    lassign [lindex $path [expr {$k - 1}]] xa ya
    lassign [lindex $path $k] xb yb
    set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
  }
  return $length
}

# the point at a given length along a path, each leg taken straight
proc point_along {path length} {
  for {set k 1} {$k < [llength $path]} {incr k} {
    lassign [lindex $path [expr {$k - 1}]] xa ya
    lassign [lindex $path $k] xb yb
    set leg [expr {abs($xb - $xa) + abs($yb - $ya)}]
    if {$length <= $leg || $k == [llength $path] - 1} {
      set fraction [expr {$leg > 0 ? min(1.0, double($length) / $leg) : 1.0}]
      return [list [expr {$xa + ($xb - $xa) * $fraction}] [expr {$ya + ($yb - $ya) * $fraction}]]
    }
    set length [expr {$length - $leg}]
  }
  return [lindex $path end]
}

# A tree below a port or a clock gate: a root buffer at the driver, repeaters up to the level
# of each group's centre and along it to the centre, then in each group a binary tree down to
# regions of about region_width on a side. Registers hang on the region taps, and the
# stock builder makes the trees below them. Every group is reached through the same number of
# stages, which is returned. No buffer of the trunk drives more than about trunk_span of wire
# to each of its loads.
set trunk_span 250.0
set region_width 300.0
# A tap spans at most this much in y. Split at 300 um in y as well, run 049's first trees had
# 2,605 buffers against run 048's 1,382, and the extra buf_16 crowded the strips above and
# below the upright memories to a density of 0.84, so that legalizing pushed BMU cells up to
# 474 um along them and the BMU missed setup by 4.2 ns.
set region_height 450.0
set trunk_nets {}
set leaf_nets {}
set memory_pins {}
proc build_tree {label input origin_x origin_y root_cell} {
  set registers {}
  set gates {}
  foreach iterm [$input getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend ::memory_pins [list $input $iterm]
      $iterm disconnect
    } elseif {[is_clock_gate $inst]} {
      lappend gates $iterm
    } elseif {[[$inst getMaster] isSequential]} {
      lappend registers $iterm
      $iterm disconnect
    } else {
      error "$label drives [$inst getName] ([[$inst getMaster] getName]), which is neither a register, a gate nor a memory"
    }
  }
  if {![llength $registers]} {
    error "$label clocks no register"
  }

  # The trellis registers of a tree form a group of their own, with a binary tree of its own.
  # Run 018 hung them on one tap, and the stock builder
  # spread its tree below it over the trellis's 1.4 mm (buffers legalized up to 200 um from
  # their loads): 0.740 ns of trellis skew at the tree stage and 0.717 ns once extracted. With
  # the binary tree the same placement read 0.279 ns (run 019's trial from run 018's repaired
  # placement).
  set sinks {}
  foreach iterm $registers {
    lassign [iterm_location $iterm] x y
    set group [expr {[dict exists $::trellis [[$iterm getInst] getName]] ? "B_trellis" : [band_of $x $y]}]
    dict lappend sinks $group [list $x $y $iterm]
  }
  set first_net [llength $::trunk_nets]
  set root [trunk_buffer ${label}_root $input $origin_x $origin_y $root_cell]
  set stages {}

  # repeater points from the root to each group's centre, and the tree below each centre
  set span [dbu $::trunk_span]
  set plans {}
  dict for {group items} $sinks {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [tree_point $centre $y] centre y
    set path [list [list $origin_x $origin_y] [list $origin_x $y] [list $centre $y]]
    set length [path_length $path]
    set count [expr {max(1, int(ceil($length / double($span))))}]
    set points {}
    for {set k 1} {$k <= $count} {incr k} {
      lappend points [lmap value [point_along $path [expr {$length * double($k) / $count}]] {expr {round($value)}}]
    }
    set levels [split_levels $items $centre $y]
    dict set plans $group [list $points $levels [tree_stages $levels]]
  }

  set longest 0
  dict for {group plan} $plans {
    set longest [expr {max($longest, [llength [lindex $plan 0]] + [lindex $plan 2])}]
  }

  dict for {group plan} $plans {
    lassign $plan points levels below
    # the same number of stages to every group's taps, the extra repeaters at the start
    while {[llength $points] + $below < $longest} {
      set points [linsert $points 0 [lindex $points 0]]
    }
    set net $root
    set k 0
    foreach point $points {
      dict set stages $net [expr {[llength $points] - $k + $below}]
      set net [trunk_buffer ${label}_${group}_trunk_[incr k] $net {*}$point]
    }
    if {![llength $levels]} {
      set levels [list [list [list [dict get $sinks $group] {*}[lindex $points end] -1]]]
    }
    set taps [build_levels ${label}_${group} $levels $net stages]
    foreach tap $taps {
      lassign $tap items net
      dict set stages $net 0
      foreach item $items {
        [lindex $item 2] connect $net
      }
      lappend ::leaf_nets [$net getName]
    }
  }
  set own_nets [lrange $::trunk_nets $first_net end]

  # Each gate gets its own tree first, then hangs on the net of this tree whose stages below
  # match its own, counting the repeaters that its distance needs. Of those nets the nearest is
  # taken, with one stage counted as 1000 um.
  foreach iterm $gates {
    set gate [$iterm getInst]
    set gate_stages [expr {1 + [place_gate $gate]}]
    lassign [iterm_location $iterm] x y
    $iterm disconnect
    set chosen ""
    set best ""
    dict for {net below} $stages {
      set loads 0
      foreach load [$net getITerms] {
        incr loads [$load isInputSignal]
      }
      if {$loads >= 8 || $below == 0} continue
      lassign [iterm_location [$net getFirstOutput]] net_x net_y
      set path [hookup_path $net_x $net_y $x $y]
      set distance [path_length $path]
      set repeaters [expr {max(0, int(ceil($distance / double($span))) - 1)}]
      set cost [expr {abs($below - $gate_stages - $repeaters) * [dbu 1000.0] + $distance}]
      if {$best eq "" || $cost < $best} {
        set best $cost
        set chosen [list $net $repeaters $path $distance]
      }
    }
    if {$chosen eq ""} {
      error "no net of $label has room for [$gate getName]"
    }
    lassign $chosen net repeaters path distance
    for {set k 1} {$k <= $repeaters} {incr k} {
      lassign [point_along $path [expr {$distance * double($k) / ($repeaters + 1)}]] point_x point_y
      set net [trunk_buffer ${label}_to_[$gate getId]_$k $net [expr {round($point_x)}] [expr {round($point_y)}]]
    }
    $iterm connect $net
  }

  foreach net $own_nets {
    if {[dict get $stages $net] == 0} continue
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads > 8} {
      error "trunk net [$net getName] has $loads loads, above the kit's fanout limit of 8"
    }
  }
  return [expr {$longest + 1}]
}

# The levels of a group's binary tree, from the centre down to regions of about
# region_width by region_height. Every node of a level splits across the side that exceeds its
# limit most, near the median of its registers, at the widest gap between the first and the
# third quarter, so that taps get about as many registers and no tap spans a gap. A level is
# added while a node is wider or taller than its limit. Each node is {registers x y parent}, at its registers' centroid
# moved out of the keep-outs. Run 048 split the loop region (850 x 660 um) in x alone, into
# taps of 212 x 660 um, and the stock trees below them read 0.251 ns of trellis skew.
proc node_spread {part axis} {
  set values [lmap item $part {lindex $item $axis}]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
proc split_levels {items centre_x centre_y} {
  set levels [list [list [list $items $centre_x $centre_y -1]]]
  set limit_x [dbu $::region_width]
  set limit_y [dbu $::region_height]
  set depth 0
  while {$::tree_split eq "band" && [node_spread $items 0] / (1 << $depth) > $limit_x} {
    incr depth
  }
  while 1 {
    if {$::tree_split eq "band"} {
      if {[llength $levels] > $depth} break
    } else {
      set wide 0
      foreach node [lindex $levels end] {
        set part [lindex $node 0]
        if {[llength $part] >= 2 && ([node_spread $part 0] > $limit_x || [node_spread $part 1] > $limit_y)} {
          set wide 1
        }
      }
      if {!$wide} break
    }
    set nodes {}
    set parent 0
    foreach node [lindex $levels end] {
      set part [lindex $node 0]
      set count [llength $part]
      if {$count < 2} {
        lappend nodes [list $part [lindex $node 1] [lindex $node 2] $parent]
        incr parent
        continue
      }
      set axis [expr {$::tree_split eq "both" && double([node_spread $part 1]) / $limit_y > double([node_spread $part 0]) / $limit_x ? 1 : 0}]
      set part [lsort -integer -index $axis $part]
      set spread [node_spread $part $axis]
      set cut [expr {$count / 2}]
      set score ""
      for {set k [expr {max(1, $count / 4)}]} {$k <= max(1, 3 * $count / 4)} {incr k} {
        set gap [expr {[lindex $part $k $axis] - [lindex $part [expr {$k - 1}] $axis]}]
        set value [expr {$gap - 0.5 * $spread * abs($k - $count / 2.0) / $count}]
        if {$score eq "" || $value > $score} {
          set score $value
          set cut $k
        }
      }
      foreach half [list [lrange $part 0 [expr {$cut - 1}]] [lrange $part $cut end]] {
        set x [expr {[tcl::mathop::+ {*}[lmap item $half {lindex $item 0}]] / [llength $half]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $half {lindex $item 1}]] / [llength $half]}]
        lappend nodes [list $half {*}[tree_point $x $y] $parent]
      }
      incr parent
    }
    lappend levels $nodes
  }
  return $levels
}

# repeaters that each level puts between a node and its children, the same for the whole level
proc level_repeaters {levels} {
  set counts {}
  for {set index 1} {$index < [llength $levels]} {incr index} {
    set count 0
    foreach node [lindex $levels $index] {
      lassign $node - x y parent
      lassign [lindex $levels [expr {$index - 1}] $parent] - parent_x parent_y
      set distance [expr {abs($x - $parent_x) + abs($y - $parent_y)}]
      set count [expr {max($count, int(ceil($distance / [dbu $::trunk_span])) - 1)}]
    }
    lappend counts $count
  }
  return $counts
}

proc tree_stages {levels} {
  if {![llength $levels]} {
    return 0
  }
  return [expr {[llength $levels] - 1 + [tcl::mathop::+ 0 {*}[level_repeaters $levels]]}]
}

# Buffers of a band's binary tree below the net at its centre. Records the stages below each
# net and returns the taps as {registers net}.
proc build_levels {label levels input stages_name} {
  upvar $stages_name stages
  set counts [level_repeaters $levels]
  set nets [list $input]
  set remaining [tree_stages $levels]
  for {set index 1} {$index < [llength $levels]} {incr index} {
    set count [lindex $counts [expr {$index - 1}]]
    set parents [lindex $levels [expr {$index - 1}]]
    set next {}
    set node 0
    foreach child [lindex $levels $index] {
      lassign $child - x y parent
      set net [lindex $nets $parent]
      lassign [lindex $parents $parent] - parent_x parent_y
      incr node
      set path [hookup_path $parent_x $parent_y $x $y]
      set length [path_length $path]
      for {set k 1} {$k <= $count + 1} {incr k} {
        dict set stages $net [expr {$remaining - $k + 1}]
        lassign [point_along $path [expr {$length * double($k) / ($count + 1)}]] point_x point_y
        set net [trunk_buffer ${label}_tree_${index}_${node}_$k $net [expr {round($point_x)}] [expr {round($point_y)}]]
      }
      lappend next $net
    }
    set remaining [expr {$remaining - $count - 1}]
    set nets $next
  }
  set taps {}
  foreach node [lindex $levels end] net $nets {
    lappend taps [list [lindex $node 0] $net]
  }
  return $taps
}

# A clock gate stands at its registers' centroid in x, on the middle line of the band that
# holds most of them, where its tree's first buffer goes.
proc place_gate {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    lassign [iterm_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    error "clock gate [$gate getName] clocks no register"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [tree_point $x $y] x y
  set master [$gate getMaster]
  $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  set label [string map {. _ \\ {}} [plain_name [$gate getName]]]
  return [build_tree $label $net $x $y sg13g2_buf_8]
}

foreach clock {clk_core clk_ctrl clk_radio} {
  set bterm [[block] findBTerm $clock]
  set box [$bterm getBBox]
  build_tree $clock [$bterm getNet] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $trunk_cell
}
set leaf_nets [lsort -unique $leaf_nets]

# The roots and the trunks from them to each band's centre take double width and spacing on
# Metal4 and Metal5; the binary trees below the centres do not. With the rule on every net of
# the designed trees (175 nets), run 012's placement kept an overflow in band A and the router
# dropped the rule net by net (GRT-0273), starting over each time. With it on the 52 root and
# trunk nets alone, the same placement routed globally without overflow in 45 s.
create_ndr -name clock_trunk -width {Metal4 0.4 Metal5 0.4} -spacing {Metal4 0.42 Metal5 0.42}
set ndr_nets 0
foreach net $trunk_nets {
  if {[string match *_trunk_*_net [$net getName]] || [string match *_root_net [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr ndr_nets
  }
}

# The stock builder makes only the trees below the taps. The kit's fanout limit of 8 holds on
# clock nets too, so leaves take at most 8 sinks. Its trees take no wider rule:
# with one, global routing stopped to drop the rule from one congested clock net after another.
clock_tree_synthesis -clk_nets $leaf_nets \
  -sink_clustering_enable -sink_clustering_size 8 -repair_clock_nets \
  -distance_between_buffers 150 -branching_point_buffers_distance 30 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -apply_ndr none

# nets of a clock's register tree that drive register clock pins, gates excluded
proc register_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      set registers 0
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          set below [[$inst findITerm X] getNet]
          if {$below ne "NULL"} {
            lappend next $below
          }
        } elseif {[[$inst getMaster] isSequential] && ![is_clock_gate $inst] && ![[$inst getMaster] isBlock]} {
          incr registers
        }
      }
      if {$registers} {
        lappend leaves [list $net $loads]
      }
    }
    set queue $next
  }
  return $leaves
}

proc mean_latency {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# the clock pins of the registers that take a memory's read data, through buffers and inverters
proc capture_clocks {memory} {
  set pins {}
  set queue {}
  foreach output [$memory getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend queue [$output getNet]
    }
  }
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isSequential] && ![is_clock_gate $inst] && ![[$inst getMaster] isBlock]} {
          dict set pins [$inst getName] [sta_pin [$inst findITerm CLK]]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
          set out [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
          if {[$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set queue $next
  }
  if {![dict size $pins]} {
    error "no register takes the read data of [$memory getName]"
  }
  return [dict values $pins]
}

# A memory clock pin goes on a leaf of its own register tree that has room. Of the leaves
# within 150 um of the pin, or else the nearest, it takes the one whose arrival is closest to
# that of the registers that capture its read data.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set memory_reach [dbu 150.0]
set memory_lines {}
set own_buffers {}
foreach item $memory_pins {
  lassign $item root iterm
  lassign [iterm_location $iterm] x y
  set capture [capture_clocks [$iterm getInst]]
  set candidates {}
  foreach leaf [register_leaves $root] {
    lassign $leaf net loads
    if {$loads >= 8} continue
    set driver [$net getFirstOutput]
    lassign [iterm_location $driver] leaf_x leaf_y
    lappend candidates [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] [get_property [sta_pin $driver] arrival_max_rise] $net]
  }
  if {![llength $candidates]} {
    error "no leaf below [$root getName] has room for [[$iterm getInst] getName]"
  }
  set candidates [lsort -real -index 0 $candidates]
  set reach [expr {max($memory_reach, [lindex $candidates 0 0])}]
  set target [mean_latency $capture]
  set chosen ""
  foreach candidate $candidates {
    lassign $candidate distance arrival net
    if {$distance > $reach} break
    if {$chosen eq "" || abs($arrival - $target) < abs([lindex $chosen 1] - $target)} {
      set chosen $candidate
    }
  }
  lassign $chosen distance arrival net

  # An upright memory's clock pin lies in the middle of its pin side, about 210 um inside the
  # channel that its keep-out and its neighbour's close to cells, so a buffer of its own at the
  # channel's nearer end drives that wire alone. In the third attempt of run 048 the pins of IB0
  # and IB1 hung on leaves 190 and 200 um away and read 0.29 and 0.25 ns of slew at slow.
  set memory [$iterm getInst]
  if {[$memory getOrient] in {R90 R270 MXR90 MYR90}} {
    set box [$memory getBBox]
    set end_y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - [dbu 8.0] : [$box yMax] + [dbu 8.0]}]
    set net [trunk_buffer memory_clock_[$memory getId] $net $x $end_y sg13g2_buf_8]
    lappend own_buffers [list $memory $iterm $root $capture [[$net getFirstOutput] getInst]]
  }
  $iterm connect $net
  lappend memory_lines [list [$iterm getInst] [sta_pin $iterm] $capture]
  puts [format "memory %s on %s, %.1f um from its driver" [[$iterm getInst] getName] [$net getName] [microns $distance]]
}

legalize
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The own buffer and its wire make an upright memory's clock later than the leaf that it hangs
# on, by 0.4 ns at slow in the tree-stage trial of run 049, which costs hold on the write side
# and setup on the read side. The buffer moves to the net of the same tree, leaf or inner, whose
# arrival plus that offset comes closest to the capture registers' mean.
proc nets_below {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
          set below [[[$iterm getInst] findITerm X] getNet]
          if {$below ne "NULL"} {
            lappend next $below
          }
        }
      }
    }
    set queue $next
  }
  return $nets
}
foreach item $own_buffers {
  lassign $item memory iterm root capture buffer
  set input [$buffer findITerm A]
  set offset [expr {[get_property [sta_pin $iterm] arrival_max_rise] - [get_property [sta_pin $input] arrival_max_rise]}]
  set target [expr {[mean_latency $capture] - $offset}]
  lassign [iterm_location $input] x y
  set best ""
  foreach net [nets_below $root] {
    if {$net eq [$input getNet] || [$net getFirstOutput] eq "NULL"} continue
    set loads 0
    foreach load [$net getITerms] {
      incr loads [$load isInputSignal]
    }
    if {$loads >= 8} continue
    set driver [$net getFirstOutput]
    lassign [iterm_location $driver] net_x net_y
    if {abs($net_x - $x) + abs($net_y - $y) > $memory_reach} continue
    set arrival [get_property [sta_pin $driver] arrival_max_rise]
    if {$best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
      set best [list $arrival $net]
    }
  }
  set current [get_property [sta_pin [[$input getNet] getFirstOutput]] arrival_max_rise]
  if {$best ne "" && abs([lindex $best 0] - $target) < abs($current - $target) - 0.02} {
    $input disconnect
    $input connect [lindex $best 1]
    puts [format "memory %s: own buffer moved to %s, offset %.3f ns" [$memory getName] [[lindex $best 1] getName] $offset]
  }
}
estimate_parasitics -placement

# The stock trees' inner buffers drive buf_16. Extraction reads far more capacitance on their
# nets than the placement estimate, most of it coupling to the trellis's dense signal wires: in
# run 017 the net from clkbuf_3_4_0 of the branch-difference tree spanned 264 um and was
# estimated at 0.046 pF, and extracted at 0.196 pF nominal (0.129 of it coupling) and 0.227 at
# the slow corner. Its tree then arrived 0.49 ns later than estimated at
# branch_diff_reg[218], the state metrics' 0.13 ns, and the worst loop paths lost that skew.
# Twice the drive halves the delay that unplanned wire capacitance adds; the leaves, with
# short nets to eight sinks, keep their size.
set buf16_cell [lindex [get_lib_cells */sg13g2_buf_16] 0]
set upsized {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] || [string match clkbuf_leaf_* $name] || ![is_buffer $inst]} continue
  if {[[$inst getMaster] getName] eq "sg13g2_buf_16"} continue
  set drives_buffer 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      set drives_buffer 1
      break
    }
  }
  if {$drives_buffer} {
    dict set upsized $name [[$inst getMaster] getName]
    replace_cell [get_cells $name] $buf16_cell
  }
}
# A net that now drives several buf_16 inputs can break the clock-path slew (0.268 ns at slow
# below the group gate in the first run with every inner buffer upsized): where a buffer's
# input is over 0.15 ns, it keeps its first size.
estimate_parasitics -placement
set clock_buffers_kept 0
dict for {name master} $upsized {
  if {[get_property [get_pins $name/A] slew_max] > 0.15} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    incr clock_buffers_kept
  }
}
set clock_buffers_upsized [expr {[dict size $upsized] - $clock_buffers_kept}]
puts "clock_internal_buffers_upsized $clock_buffers_upsized kept $clock_buffers_kept"
legalize
estimate_parasitics -placement


# the nets of a clock's tree, from the port through buffers and gates
proc tree_nets {clock} {
  set nets {}
  set queue [list [[[block] findBTerm $clock] getNet]]
  while {[llength $queue]} {
    lappend nets {*}$queue
    set next {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [is_dummy $inst]} continue
        if {[is_buffer $inst]} {
          lappend next [[$inst findITerm X] getNet]
        } elseif {[is_clock_gate $inst]} {
          lappend next [[$inst findITerm GCLK] getNet]
        }
      }
    }
    set queue $next
  }
  return $nets
}

# The stock builder can leave a leaf's driver far from its registers: in run 011 a buf_8 at
# x 823 um drove six registers at x 1,191 to 1,587 um, with 0.178 pF of wire and 0.358 ns of
# slew at the registers (slow corner), while every other clock pin stayed under 0.161 ns.
# A tree net whose sinks see more than 0.15 ns at slow on placement parasitics, which leaves
# part of the 0.18 ns clock-path limit for the routed wires, is mended. A leaf (no buffer among
# its sinks) gets a buf_8 at its sinks' centroid, which brought run 011's six registers to
# 0.126 ns. On a net that drives buffers, a buffer ahead of all sinks would add a stage to
# every register below it (in run 013 one such buffer made four leaves of the
# branch-difference tree the trellis's latest, 2.96 to 2.98 ns against 2.89 for the rest), so
# only its sinks over the limit move to a new buffer. The mending comes ahead of the balancing
# below, which then counts the stages that it adds: after the balancing, it took run 018's
# trellis skew from 0.296 to 0.461 ns. The sign-off checks read every pin of the routed trees.
set leaf_slew_limit 0.150
set split_leaves 0
set internal_over 0
set rehung 0
# the clock gate or port above a net
proc gate_of_net {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has neither a port nor a driver"
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}
# leaves (nets that drive no buffer) of each gate's tree
set leaves_by_gate {}
foreach clock {clk_core clk_ctrl clk_radio} {
  foreach net [tree_nets $clock] {
    if {[$net getFirstOutput] eq "NULL"} continue
    set leaf 1
    foreach it [$net getITerms] {
      if {[$it isInputSignal] && ([is_buffer [$it getInst]] || [is_clock_gate [$it getInst]])} { set leaf 0; break }
    }
    if {$leaf} { dict lappend leaves_by_gate [gate_of_net $net] $net }
  }
}
# the mean arrival at the registers of each gate's leaves
estimate_parasitics -placement
set gate_latency {}
dict for {gate nets} $leaves_by_gate {
  set pins {}
  foreach net $nets {
    foreach it [$net getITerms] {
      if {[$it isInputSignal]} {
        lappend pins [sta_pin $it]
      }
    }
  }
  dict set gate_latency $gate [mean_latency $pins]
}
estimate_parasitics -placement
foreach clock {clk_core clk_ctrl clk_radio} {
  foreach net [tree_nets $clock] {
    set sinks {}
    set worst 0.0
    set sum_x 0.0
    set sum_y 0.0
    set drives_buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend sinks $iterm
      set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
      lassign [iterm_location $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      if {[is_buffer [$iterm getInst]]} {
        set drives_buffers 1
      }
    }
    if {$worst <= $leaf_slew_limit || [llength $sinks] < 2} continue
    # Leaves too, with registers more than 60 um from their buffer: in run 019's first trial a
    # leaf that held trellis.init_reg and init_backward_reg, which feed all eight states and
    # stand apart, was split and still read 0.199 ns; moved to other leaves, 0.108 ns.
    set reach [expr {$drives_buffers ? 150.0 : 60.0}]
    if {1} {
      # A register over the limit and more than 150 um from its net's driver moves to a leaf of
      # the same gate's tree with room (fewer than eight sinks) within 150 um, the one whose
      # arrival lies nearest the mean of that gate's leaves, which adds no stage. In run 018's
      # tree, trellis.init_reg and init_backward_reg hung 650 um from their driver (0.268 ns);
      # with a buffer beside them and a buf_16 beside the driver they arrived at 3.714 ns
      # against a trellis mean of 3.226, and global routing then read -0.708 ns of setup;
      # moved to the nearest leaf alone, one landed on a leaf 0.57 ns early.
      set driver [$net getFirstOutput]
      set moved 0
      if {$driver ne "NULL"} {
        lassign [iterm_location $driver] dx dy
        set gate [gate_of_net $net]
        foreach iterm $sinks {
          if {[is_buffer [$iterm getInst]] || [get_property [sta_pin $iterm] slew_max] <= $leaf_slew_limit} continue
          lassign [iterm_location $iterm] x y
          if {hypot([microns [expr {$x - $dx}]], [microns [expr {$y - $dy}]]) <= $reach} continue
          set best ""
          set best_d 1e30
          set best_gap 1e30
          if {![dict exists $::gate_latency $gate]} continue
          set target [dict get $::gate_latency $gate]
          foreach leaf [dict get $::leaves_by_gate $gate] {
            if {$leaf eq $net} continue
            set n 0
            set leaf_sink ""
            foreach it [$leaf getITerms] {
              if {[$it isInputSignal]} {
                incr n
                set leaf_sink $it
              }
            }
            if {$n >= 8 || $leaf_sink eq ""} continue
            lassign [iterm_location [$leaf getFirstOutput]] lx ly
            set d [expr {hypot([microns [expr {$x - $lx}]], [microns [expr {$y - $ly}]])}]
            if {$d >= 150.0} continue
            set gap [expr {abs([get_property [sta_pin $leaf_sink] arrival_max_rise] - $target)}]
            if {$gap < $best_gap} {
              set best_gap $gap
              set best_d $d
              set best $leaf
            }
          }
          if {$best ne ""} {
            puts [format "clock net %s: register %s moves to leaf %s, %.1f um from its driver, %.3f ns from its gate's mean" [$net getName] [[$iterm getInst] getName] [$best getName] $best_d $best_gap]
            $iterm disconnect
            $iterm connect $best
            incr moved
            incr ::rehung
          }
        }
      }
      if {$moved} {
        estimate_parasitics -placement
        set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set worst [tcl::mathfunc::max 0.0 {*}[lmap iterm $sinks {get_property [sta_pin $iterm] slew_max}]]
        if {$worst <= $leaf_slew_limit} continue
      }
    }
    if {$drives_buffers} {
      # Only the sinks over the limit move to a new buffer at their centroid, so that the
      # stage is added below them alone. Run 018's first trees left trellis.init_reg and
      # init_backward_reg 650 um from their group-gate net's driver (0.268 ns), and six
      # buf_8 inputs of the branch-difference tree at 0.21 ns on one buf_16 net.
      incr internal_over
      set over [lmap iterm $sinks {expr {[get_property [sta_pin $iterm] slew_max] > $leaf_slew_limit ? $iterm : [continue]}}]
      set cell sg13g2_buf_8
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $over {
        lassign [iterm_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {[is_buffer [$iterm getInst]]} {
          set cell sg13g2_buf_16
        }
      }
      set location [list [microns [expr {$sum_x / [llength $over]}]] [microns [expr {$sum_y / [llength $over]}]]]
      puts [format "clock net %s: %d sinks, worst slew %.3f ns, drives buffers, %d sinks to a %s at %.1f %.1f" \
        [$net getName] [llength $sinks] $worst [llength $over] $cell {*}$location]
      insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [lmap iterm $over {sta_pin $iterm}] \
        -location $location -buffer_name clock_internal_split_${internal_over}_ -net_name clock_internal_split_${internal_over}_net
      # Sinks far from the driver get a second buffer, a buf_16 beside the driver, which drives
      # the long wire to the first: in run 018 a buf_8 at the centroid of registers 650 um away
      # left 0.238 ns at its own input, and a buf_16 beside the driver alone 0.258 ns at the
      # registers.
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lassign [iterm_location $driver] driver_x driver_y
        set driver_location [list [microns $driver_x] [microns $driver_y]]
        if {hypot([lindex $location 0] - [lindex $driver_location 0], [lindex $location 1] - [lindex $driver_location 1]) > 150.0} {
          set split [lindex [lmap inst [[block] getInsts] {expr {[string match clock_internal_split_${internal_over}_* [$inst getName]] ? $inst : [continue]}}] 0]
          if {$split eq ""} {
            error "the buffer inserted on [$net getName] was not found"
          }
          insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins [list [sta_pin [$split findITerm A]]] \
            -location $driver_location -buffer_name clock_internal_near_${internal_over}_ -net_name clock_internal_near_${internal_over}_net
          puts [format "  and a sg13g2_buf_16 beside its driver at %.1f %.1f" {*}$driver_location]
        }
      }
      continue
    }
    incr split_leaves
    set location [list [microns [expr {$sum_x / [llength $sinks]}]] [microns [expr {$sum_y / [llength $sinks]}]]]
    puts [format "clock net %s: %d sinks, worst slew %.3f ns, buffer at %.1f %.1f" [$net getName] [llength $sinks] $worst {*}$location]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins [lmap iterm $sinks {sta_pin $iterm}] \
      -location $location -buffer_name clock_leaf_split_$split_leaves -net_name clock_leaf_split_${split_leaves}_net
  }
}
estimate_parasitics -placement

# clock tree structure, seen from the sinks
set delay_cell sg13g2_buf_4
set delay_step 0.12

# sinks and clock gate inputs that a net reaches through buffers
proc terminals {net} {
  if {[info exists ::terminal_cache($net)]} {
    return $::terminal_cache($net)
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set inst [$iterm getInst]
    if {[is_dummy $inst]} continue
    if {[is_buffer $inst] && [[$iterm getMTerm] getName] eq "A"} {
      lappend found {*}[terminals [[$inst findITerm X] getNet]]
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
set balance_lines {}

# the register and memory clock pins of a clock, and the gate or port above each
proc clock_sinks {clock} {
  set sinks {}
  set queue [list [list [[[block] findBTerm $clock] getNet] $clock]]
  while {[llength $queue]} {
    set next {}
    foreach item $queue {
      lassign $item net group
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_dummy $inst]} {
          continue
        } elseif {[is_buffer $inst]} {
          lappend next [list [[$inst findITerm X] getNet] $group]
        } elseif {[is_clock_gate $inst]} {
          lappend next [list [[$inst findITerm GCLK] getNet] $inst]
        } else {
          lappend sinks [list $iterm $group]
        }
      }
    }
    set queue $next
  }
  return $sinks
}

# The taps of each gate's trellis tree are balanced to its latest tap first. The stock builder
# gives the taps' trees different depths: on run 021's final layout the eight taps below the
# group gate read 2.778 to 2.995 ns at slow (late arrival, extracted), three of them one stage
# later than the rest and one two stages later, and the worst loop path ran from a register
# on the latest tap (trellis.metric[5][1], 2.98 ns) to one on an early tap (metric[1][0],
# 2.52 ns early arrival), 0.275 ns of skew after reconvergence. Each earlier tap gets delay
# buffers at its top until its registers' mean comes within half a buffer of the latest tap's.
set trellis_tap_pins {}
foreach name $leaf_nets {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "tap net $name of the designed trees was not found after the stock builder"
  }
  array unset terminal_cache
  set pins {}
  foreach iterm [terminals $net] {
    if {[dict exists $trellis [[$iterm getInst] getName]]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins]} {
    dict set trellis_tap_pins $name $pins
  }
}
if {![dict size $trellis_tap_pins]} {
  error "no tap of the designed trees clocks a trellis register"
}
set trellis_taps_by_gate {}
dict for {name pins} $trellis_tap_pins {
  dict lappend trellis_taps_by_gate [gate_of_net [[block] findNet $name]] $name
}
set trellis_taps_delayed 0
dict for {gate names} $trellis_taps_by_gate {
  set means {}
  foreach name $names {
    dict set means $name [mean_latency [lmap iterm [dict get $trellis_tap_pins $name] {sta_pin $iterm}]]
  }
  set latest_tap [tcl::mathfunc::max {*}[dict values $means]]
  foreach name $names {
    if {$latest_tap - [dict get $means $name] <= 0.5 * $delay_step} continue
    set iterms [dict get $trellis_tap_pins $name]
    delay_group trellis_tap.[plain_name $name] $iterms [lmap iterm $iterms {sta_pin $iterm}] $latest_tap
    incr trellis_taps_delayed
  }
}
lappend balance_lines "trellis_taps [dict size $trellis_tap_pins] delayed $trellis_taps_delayed"

# Trellis registers clocked below different gates are balanced to the latest of those groups;
# no other group is padded.
set trellis_groups {}
foreach item [clock_sinks clk_core] {
  lassign $item iterm group
  if {[dict exists $trellis [[$iterm getInst] getName]]} {
    dict lappend trellis_groups $group [sta_pin $iterm]
  }
}
set latest [tcl::mathfunc::max {*}[lmap {group pins} $trellis_groups {mean_latency $pins}]]
dict for {group pins} $trellis_groups {
  if {$group eq "clk_core"} continue
  delay_group trellis.[plain_name [$group getName]] [list [$group findITerm CLK]] $pins $latest
}

# clk_core's port registers: sign-off holds each within 0.5 ns of their mean arrival at every
# corner. In run 017 the sample input's registers, near the south port, arrived at 1.482 ns
# against a mean of 2.137 ns at the slow corner once extracted (0.655 ns). The port registers
# more than half a delay buffer ahead of the mean are delayed to the others' mean. With 0.15 ns
# (run 021) a leaf that stood within it here read 0.511 ns ahead once routed.
proc port_registers {clock} {
  set names {}
  foreach path [find_timing_paths -from [all_inputs] -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_property $path endpoint]
    if {![get_property $end is_port]} {
      lappend names [get_full_name [get_cells -of_objects $end]]
    }
  }
  foreach path [find_timing_paths -from [get_clocks $clock] -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} {
      lappend names [get_full_name [get_cells -of_objects $start]]
    }
  }
  set pins {}
  foreach name [lsort -unique $names] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}
set core_port_clocks [port_registers clk_core]
if {![llength $core_port_clocks]} {
  error "no clk_core port registers found"
}
set core_port_mean [mean_latency $core_port_clocks]
set port_early [expr {0.5 * $delay_step}]
set early_port_clocks {}
set other_port_clocks {}
# A port register whose own launches have less than 0.6 ns of setup slack stays where it is:
# in run 018 the sample input's frame_error_reg, delayed by 0.27 ns, launched the sequencer's
# error counter at -0.248 ns after the tree and -0.714 ns on the global routes.
set port_clocks_kept 0
foreach pin $core_port_clocks {
  set launch [find_timing_paths -from $pin -path_delay max -group_path_count 1]
  set launch_slack [expr {[llength $launch] ? [get_property [lindex $launch 0] slack] : 1e30}]
  if {[get_property $pin arrival_max_rise] < $core_port_mean - $port_early && $launch_slack >= 0.6} {
    lappend early_port_clocks $pin
  } else {
    if {[get_property $pin arrival_max_rise] < $core_port_mean - $port_early} {
      incr port_clocks_kept
      puts [format "port register %s stays: launch slack %.3f ns" [get_full_name $pin] $launch_slack]
    }
    lappend other_port_clocks $pin
  }
}
lappend balance_lines "clk_core_port_registers_kept_for_setup $port_clocks_kept"
lappend balance_lines [format "clk_core_port_registers %d early %d mean %.3f" [llength $core_port_clocks] [llength $early_port_clocks] $core_port_mean]
# Each clock net's early port registers are delayed on their own, by what they lack. Delayed
# as one group (run 021), the group's mean met the target but its earliest leaf kept its lead:
# sample_input.beat_data[39] and seven neighbours, on a leaf close to the port, got no delay
# buffer, and read 0.511 ns ahead of the mean once routed (limit 0.5 ns).
if {[llength $early_port_clocks] && [llength $other_port_clocks]} {
  set port_target [mean_latency $other_port_clocks]
  set early_by_net {}
  foreach pin $early_port_clocks {
    dict lappend early_by_net [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
  dict for {name pins} $early_by_net {
    if {$port_target - [mean_latency $pins] <= 0.5 * $delay_step} continue
    delay_group clk_core.ports.[plain_name $name] [lmap pin $pins {sta::sta_to_db_pin $pin}] $pins $port_target
  }
  lappend balance_lines [format "clk_core_port_register_nets %d" [dict size $early_by_net]]
}

# The chip advances clk_core and clk_ctrl together, by clk_core's mean arrival at its registers,
# and the port budgets of both clocks count from that one advance (the constraints' ctrl_offset).
# So the control tree is delayed at its root until its registers' mean arrival is the core
# registers' mean, as the constraints measure it (macros and clock gates left out). Balanced
# on the crossing registers alone (up to run 049), clk_ctrl's registers stood 0.37 ns ahead of
# clk_core's mean at slow. Paths between the two clocks are timed as synchronous on the result,
# and the hold repair below takes what the crossing's registers lose.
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
proc register_clock_pins {clock} {
  set pins {}
  foreach item [clock_sinks $clock] {
    set iterm [lindex $item 0]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lappend pins [sta_pin $iterm]
  }
  if {![llength $pins]} {
    error "$clock reaches no register"
  }
  return $pins
}
set core_registers [register_clock_pins clk_core]
set ctrl_registers [register_clock_pins clk_ctrl]
delay_group clk_ctrl.registers [terminals $ctrl_port_net] $ctrl_registers [mean_latency $core_registers]

# The pass-through's first stage stands at the west pins and its second at the east pins. The
# trunk reaches both through the same number of stages, and the earlier stage is delayed to
# the later one only by what their leaf trees leave.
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
legalize
estimate_parasitics -placement

# figures of the trees, late arrivals at the slow corner
proc summary {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}] [lindex $sorted end]]
}

# the worst slew at any pin of a clock's tree
proc tree_slew {clock} {
  set worst 0.0
  foreach net [tree_nets $clock] {
    foreach iterm [$net getITerms] {
      set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
    }
  }
  return $worst
}

proc tree_lines {} {
  set lines {}
  set slews {}
  foreach clock {clk_core clk_ctrl clk_radio} {
    set pins [lmap item [clock_sinks $clock] {sta_pin [lindex $item 0]}]
    lassign [summary [lmap pin $pins {get_property $pin arrival_max_rise}]] low mean high
    lappend lines [format "%s_insertion_ns %.3f %.3f %.3f (%d sinks)" $clock $low $mean $high [llength $pins]]
    lappend lines [format "%s_skew_ns %.3f" $clock [expr {$high - $low}]]
    lappend slews {*}[lmap pin $pins {get_property $pin slew_max}]
  }
  set pins {}
  foreach item [clock_sinks clk_core] {
    if {[dict exists $::trellis [[[lindex $item 0] getInst] getName]]} {
      lappend pins [sta_pin [lindex $item 0]]
    }
  }
  lassign [summary [lmap pin $pins {get_property $pin arrival_max_rise}]] low mean high
  lappend lines [format "trellis_insertion_ns %.3f %.3f %.3f (%d registers)" $low $mean $high [llength $pins]]
  lappend lines [format "trellis_skew_ns %.3f" [expr {$high - $low}]]
  lassign [summary [lmap pin $::core_crossing {get_property $pin arrival_max_rise}]] core_low core_mean core_high
  lassign [summary [lmap pin $::ctrl_crossing {get_property $pin arrival_max_rise}]] ctrl_low ctrl_mean ctrl_high
  lappend lines [format "registers_mean_ns clk_core %.3f clk_ctrl %.3f" [mean_latency $::core_registers] [mean_latency $::ctrl_registers]]
  lappend lines [format "crossing_clk_core_ns %.3f %.3f %.3f" $core_low $core_mean $core_high]
  lappend lines [format "crossing_clk_ctrl_ns %.3f %.3f %.3f" $ctrl_low $ctrl_mean $ctrl_high]
  lassign [summary [lmap pin $::west_clock {get_property $pin arrival_max_rise}]] west_low west_mean west_high
  lassign [summary [lmap pin $::east_clock {get_property $pin arrival_max_rise}]] east_low east_mean east_high
  set radio_mean [lindex [summary [lmap item [clock_sinks clk_radio] {get_property [sta_pin [lindex $item 0]] arrival_max_rise}]] 1]
  lappend lines [format "pass_stage_1_ns %.3f %.3f %.3f" $west_low $west_mean $west_high]
  lappend lines [format "pass_stage_2_ns %.3f %.3f %.3f" $east_low $east_mean $east_high]
  lappend lines [format "pass_stage_from_radio_mean_ns %.3f %.3f" \
    [expr {max(abs($west_low - $radio_mean), abs($west_high - $radio_mean))}] [expr {max(abs($east_low - $radio_mean), abs($east_high - $radio_mean))}]]
  foreach item $::memory_lines {
    lassign $item memory pin capture
    lappend lines [format "memory_%s_ns %.3f capture %.3f" [plain_name [$memory getName]] [get_property $pin arrival_max_rise] [mean_latency $capture]]
  }
  lappend lines [format "clock_pin_slew_worst_ns %.3f" [tcl::mathfunc::max {*}$slews]]
  lappend lines [format "clock_tree_slew_worst_ns %.3f" [tcl::mathfunc::max {*}[lmap clock {clk_core clk_ctrl clk_radio} {tree_slew $clock}]]]
  return $lines
}
set tree_lines [linsert [tree_lines] 0 "clock_leaves_split $split_leaves" "clock_internal_nets_split $internal_over" "clock_registers_rehung $rehung"]
puts [join $tree_lines "\n"]
# Port budgets count from the clocks' mean arrival at their registers, so the constraints are
# read again now that the tree exists.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# Slew, capacitance and fanout against the constraints' limits with a fifth kept for the
# wires that routing adds, then setup and hold. Design rules are repaired again after each
# step that adds cells, hold buffers included. Setup is repaired with a margin for global
# routing: run 013's tree database read +0.043 ns on placement parasitics and -0.487 ns on its
# global routes, the same correlator path 0.62 ns slower with about a tenth more wire
# capacitance on each net; repaired with a 0.5 ns margin it read +0.215 and -0.232 ns, for
# 0.5% more cell area.
set cts_setup_margin 0.5
with_test_inputs_free {repair_design -slew_margin 20 -cap_margin 20}
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
set chained [remove_chains_on_failing_paths]
estimate_parasitics -placement
with_test_inputs_free {repair_design -slew_margin 20 -cap_margin 20}
estimate_parasitics -placement
with_scan_enable_free {repair_timing -hold -hold_margin 0.05}
estimate_parasitics -placement
with_test_inputs_free {repair_design -slew_margin 20 -cap_margin 20}

legalize

# Hold buffers and legalizing undo part of the setup repair: in run 012 setup stood at +0.052
# ns after the repair above and at -0.279 ns once hold was repaired (1,006 buffers) and the
# cells legalized. A second setup repair with legalizing, then one by sizing and pin swaps
# alone, took run 012's database to +0.043 ns, hold still met (+0.078 ns).
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
legalize
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin -sequence "sizeup,swap"
legalize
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
lappend lines "clock_buffers $clock_buffers" "clock_internal_buffers_upsized $clock_buffers_upsized" "clock_internal_buffers_kept $clock_buffers_kept" "clock_trunk_rule_nets $ndr_nets" "chain_buffers_removed $chained"
lappend lines {*}$balance_lines {*}$tree_lines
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
lappend lines {*}[loop_lines]
write_report 10_cts $lines
