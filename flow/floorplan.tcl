source flow/util.tcl

read_kit
read_verilog $out/1_synth.v
link_design $design
read_flow_constraints

# The kept tie cells of the revision B provision stay exactly as they are.
set unit_file [open $out/1_synth.units]
foreach line [split [string trim [read $unit_file]] "\n"] {
  lassign $line path type
  if {$type ne "eq_eco_const"} continue
  foreach inst [[block] getInsts] {
    if {[string first $path. [plain_name [$inst getName]]] == 0} {
      $inst setDoNotTouch 1
    }
  }
}
close $unit_file

# buffers that technology mapping added; placement and repair buffer again where needed
set buffers {}
foreach inst [[block] getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    lappend buffers [$inst getName]
  }
}
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}

# cell area at the start of placement: the netlist, scan flops in place of plain ones, and spares
set db [ord::get_db]
set cell_area 0.0
set cell_count 0
set scan_growth {}
foreach inst [[block] getInsts] {
  if {![is_standard_cell $inst]} continue
  set master [$inst getMaster]
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[dict exists $scan_flops [$master getName]]} {
    set scan [$db findMaster [dict get $scan_flops [$master getName]]]
    dict set scan_growth [$inst getName] [expr {[master_area $scan] - $area}]
  }
}
set scan_area [tcl::mathop::+ 0.0 {*}[dict values $scan_growth]]

# constants get a tie cell for every eight loads after placement
set tie_loads 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ni [list [lindex $tie_low 0] [lindex $tie_high 0]] || [$inst isDoNotTouch]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      incr tie_loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
    }
  }
}
set tie_area [expr {ceil($tie_loads / 8.0) * [master_area [$db findMaster [lindex $tie_high 0]]]}]
set cell_area [expr {$cell_area + $tie_area}]

# spare groups with their own ties, a share of the instances once they are in
set group_area [expr {[spare_ties_low] * [master_area [$db findMaster [lindex $tie_low 0]]]}]
set group_area [expr {$group_area + [master_area [$db findMaster [lindex $tie_high 0]]]}]
foreach {kind master} $spare_group {
  set group_area [expr {$group_area + [master_area [$db findMaster $master]]}]
}
set group_size [expr {[llength $spare_group] / 2}]
set spare_groups [expr {int(ceil($spare_fraction * $cell_count / ((1.0 - $spare_fraction) * $group_size)))}]
set spare_area [expr {$spare_groups * $group_area}]
set start_area [expr {$cell_area + $scan_area + $spare_area}]

set memories [find_memories]
set width {}
set height 0.0
dict for {role inst} $memories {
  set master [$inst getMaster]
  dict set width $role [microns [$master getWidth]]
  set height [expr {max($height, [microns [$master getHeight]])}]
}

# The term and metric buffers and one 256x32 memory stand in each edge row, pins toward the
# middle. The input buffers stand upright at the west end in two facing pairs, centred between
# the rows so that the term buffers' pins keep a strip of logic above and below them. The
# trellis loop takes the height between the metric buffers. In loop_middle the metric buffers
# stand in the middle of the rows and the reorder buffers at the east end; in loop_west the
# metric buffers stand at the west end of the rows and the term buffers beside them, with the
# input buffers upright at the east end.
proc macro_places {core_width core_height} {
  upvar #0 width width height height
  set places {}
  set row_n [expr {$core_height - $height}]
  set pair [expr {2.0 * $::keepout_other_side}]
  set column_y [expr {round(($core_height - [dict get $width IB0]) / 2.0 / 3.78) * 3.78}]
  switch $::arrangement {
    loop_middle {
      set tb_x $::sample_gap
      set fm_x [expr {$tb_x + [dict get $width TB0] + $pair}]
      set rb_x [expr {$core_width - [dict get $width RB0]}]
      set column_x 0.0
    }
    loop_west {
      set fm_x 0.0
      set tb_x [expr {[dict get $width FM0] + $pair}]
      set rb_x [expr {$core_width - [dict get $width RB0]}]
      set column_x [expr {$core_width - 4.0 * $height - 2.0 * $::column_channel - $pair}]
    }
    default {
      error "unknown arrangement $::arrangement"
    }
  }
  dict set places TB0 [list $tb_x 0.0 MX]
  dict set places TB1 [list $tb_x $row_n R0]
  dict set places FM0 [list $fm_x 0.0 MX]
  dict set places FM1 [list $fm_x $row_n R0]
  dict set places RB0 [list $rb_x 0.0 MX]
  dict set places RB1 [list $rb_x $row_n R0]
  set x $column_x
  foreach {role side} {IB0 east IB1 west IB2 east IB3 west} {
    dict set places $role [list $x $column_y $side]
    set x [expr {$x + $height + ($side eq "east" ? $::column_channel : $pair)}]
  }
  return $places
}

# footprint of a placed memory: upright ones are turned, so width and height swap
proc macro_box {role place} {
  upvar #0 width width height height
  lassign $place x y orientation
  if {$orientation in {east west}} {
    return [list $x $y [expr {$x + $height}] [expr {$y + [dict get $width $role]}]]
  }
  return [list $x $y [expr {$x + [dict get $width $role]}] [expr {$y + $height}]]
}

# keep-out of one macro: the pin side faces the logic, the other sides keep a narrow margin
proc keepout_rect {role place} {
  lassign [macro_box $role $place] x0 y0 x1 y1
  set orientation [lindex $place 2]
  set margin [dict create south $::keepout_other_side north $::keepout_other_side west $::keepout_other_side east $::keepout_other_side]
  dict set margin [dict get {R0 south MX north east east west west} $orientation] $::keepout_pin_side
  return [list [expr {$x0 - [dict get $margin west]}] [expr {$y0 - [dict get $margin south]}] \
    [expr {$x1 + [dict get $margin east]}] [expr {$y1 + [dict get $margin north]}]]
}

# area of the union of rectangles inside a window
proc covered_area {rects window} {
  lassign $window wx0 wy0 wx1 wy1
  set clipped {}
  set xs [list $wx0 $wx1]
  set ys [list $wy0 $wy1]
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set x0 [expr {max($x0, $wx0)}]
    set y0 [expr {max($y0, $wy0)}]
    set x1 [expr {min($x1, $wx1)}]
    set y1 [expr {min($y1, $wy1)}]
    if {$x0 >= $x1 || $y0 >= $y1} continue
    lappend clipped [list $x0 $y0 $x1 $y1]
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach rect $clipped {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

set core_width [expr {round($core_width / 0.48) * 0.48}]
set core_height [expr {round($core_height / 3.78) * 3.78}]
set places [macro_places $core_width $core_height]
set rects {}
dict for {role place} $places {
  lappend rects [keepout_rect $role $place]
}
set total_free [expr {$core_width * $core_height - [covered_area $rects [list 0 0 $core_width $core_height]]}]

# The loop region spans the height between the metric buffers' keep-outs and is as wide as
# loop_density needs, centred on the metric buffers (in loop_middle, loop_east_room from the
# core's east edge) and kept off the core's edges by the pass-through's margin.
set loop_area 0.0
foreach inst [trellis_loop_cells] {
  set area [master_area [$inst getMaster]]
  set name [$inst getName]
  if {[dict exists $scan_growth $name]} {
    set area [expr {$area + [dict get $scan_growth $name]}]
  }
  set loop_area [expr {$loop_area + $area}]
}
lassign [macro_box FM0 [dict get $places FM0]] fm_x0 - fm_x1 fm0_top
lassign [macro_box FM1 [dict get $places FM1]] - fm1_bottom - -
set loop_y0 [expr {$fm0_top + $keepout_pin_side}]
set loop_y1 [expr {$fm1_bottom - $keepout_pin_side}]
set loop_width [expr {$loop_area / $loop_density / ($loop_y1 - $loop_y0)}]
set loop_x0 [expr {($fm_x0 + $fm_x1 - $loop_width) / 2.0}]
if {$arrangement eq "loop_middle"} {
  set loop_x0 [expr {$core_width - $loop_east_room - $loop_width}]
}
set loop_x0 [expr {min(max($loop_x0, $pass_margin), $core_width - $pass_margin - $loop_width)}]
set loop_x0 [expr {round($loop_x0 / 0.48) * 0.48}]
set loop_x1 [expr {$loop_x0 + round($loop_width / 0.48) * 0.48}]
set loop_box [list $loop_x0 $loop_y0 $loop_x1 $loop_y1]
set loop_free [expr {($loop_x1 - $loop_x0) * ($loop_y1 - $loop_y0) - [covered_area $rects $loop_box]}]

# The correlator region starts at the upright memories' keep-outs, spans the loop region's
# height less correlator_row_margin at each end and is as wide as correlator_density needs.
set correlator_area 0.0
set correlator_free 0.0
if {$correlator_fence} {
  if {$arrangement ne "loop_middle"} {
    error "the correlator region is planned for loop_middle only"
  }
  foreach inst [correlator_cells] {
    set area [master_area [$inst getMaster]]
    set name [$inst getName]
    if {[dict exists $scan_growth $name]} {
      set area [expr {$area + [dict get $scan_growth $name]}]
    }
    set correlator_area [expr {$correlator_area + $area}]
  }
  set columns_x1 [tcl::mathfunc::max {*}[lmap role {IB0 IB1 IB2 IB3} {lindex [keepout_rect $role [dict get $places $role]] 2}]]
  set correlator_x0 [expr {ceil($columns_x1 / 0.48) * 0.48}]
  set correlator_y0 [expr {round(($loop_y0 + $correlator_row_margin) / 3.78) * 3.78}]
  set correlator_y1 [expr {round(($loop_y1 - $correlator_row_margin) / 3.78) * 3.78}]
  set correlator_x1 [expr {$correlator_x0 + round($correlator_area / $correlator_density / ($correlator_y1 - $correlator_y0) / 0.48) * 0.48}]
  if {$correlator_x1 > $loop_x0 - $correlator_loop_gap} {
    error [format "the correlator region would end at %.2f um, less than %.0f um from the loop region (%.2f)" $correlator_x1 $correlator_loop_gap $loop_x0]
  }
  set correlator_box [list $correlator_x0 $correlator_y0 $correlator_x1 $correlator_y1]
  set correlator_free [expr {($correlator_x1 - $correlator_x0) * ($correlator_y1 - $correlator_y0) - [covered_area $rects $correlator_box]}]
}

set rest_free [expr {$total_free - $loop_free - $correlator_free}]
set rest_area [expr {$start_area - $loop_area - $correlator_area}]
set densities [list loop $loop_area $loop_free rest $rest_area $rest_free]
if {$correlator_fence} {
  lappend densities correlator $correlator_area $correlator_free
}
foreach {label used free} $densities {
  if {$used / $free > $band_density_limit} {
    error [format "the %s region would start at %.3f, above %.2f" $label [expr {$used / $free}] $band_density_limit]
  }
}

# die and rows
set die [list 0 0 [expr {$core_width + 2.0 * $core_margin_x}] [expr {$core_height + 2.0 * $core_margin_y}]]
set core [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
initialize_floorplan -die_area $die -core_area $core -site $site

# tracks on the cells' grid, 0.48 across and 0.42 up on every signal layer
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# memories and their keep-outs; an upright memory takes the turn that puts its pins on the
# side that the plan gives
proc snap {value} {
  return [expr {round($value / 0.005) * 0.005}]
}
proc pin_side {inst} {
  set box [$inst getBBox]
  set total 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set total [expr {$total + ([$pin xMin] + [$pin xMax]) / 2.0 - [$box xMin]}]
    incr count
  }
  return [expr {$total / $count < ([$box xMax] - [$box xMin]) / 2.0 ? "west" : "east"}]
}
dict for {role place} $places {
  lassign $place x y side
  set inst [dict get $memories $role]
  set location [list [snap [expr {$core_margin_x + $x}]] [snap [expr {$core_margin_y + $y}]]]
  if {$side in {east west}} {
    # place_macro checks the unturned footprint against the core, so turned ones are set directly
    foreach orientation {R90 R270} {
      $inst setOrient $orientation
      set box [$inst getBBox]
      lassign [$inst getLocation] origin_x origin_y
      $inst setLocation [expr {$origin_x + [dbu [lindex $location 0]] - [$box xMin]}] [expr {$origin_y + [dbu [lindex $location 1]] - [$box yMin]}]
      if {[pin_side $inst] eq $side} break
    }
    if {[pin_side $inst] ne $side} {
      error "$role: no turn puts its pins on the $side side"
    }
  } else {
    place_macro -macro_name [$inst getName] -location $location -orientation $side -exact
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lassign [macro_box $role $place] x0 y0 x1 y1
  if {abs([microns [$box xMin]] - $core_margin_x - $x0) > 0.01 || abs([microns [$box yMin]] - $core_margin_y - $y0) > 0.01 ||
      abs([microns [$box xMax]] - $core_margin_x - $x1) > 0.01 || abs([microns [$box yMax]] - $core_margin_y - $y1) > 0.01} {
    error "$role stands at [microns [$box xMin]] [microns [$box yMin]], not at the planned [expr {$core_margin_x + $x0}] [expr {$core_margin_y + $y0}]"
  }
  lassign [keepout_rect $role $place] x0 y0 x1 y1
  set region [list [expr {max($x0, 0.0) + $core_margin_x}] [expr {max($y0, 0.0) + $core_margin_y}] \
    [expr {min($x1, $core_width) + $core_margin_x}] [expr {min($y1, $core_height) + $core_margin_y}]]
  create_blockage -region $region
}
cut_rows -halo_width_x $keepout_other_side -halo_width_y $keepout_other_side

# Ports by side: north ports leave through the gap of the north row, south ports through the
# gap of the south row beside the input buffers, and the pass-through bus along the south row
# below the upright memories. Above them, in the third attempt of run 049, the bus's stages
# crowded the north strip and the north-east corner beside the LLR ports, and legalizing moved
# cells there by up to 200 um.
proc right_edge {role} {
  return [lindex [macro_box $role [dict get $::places $role]] 2]
}
proc left_edge {role} {
  return [lindex [macro_box $role [dict get $::places $role]] 0]
}
# In loop_middle the clock, reset and scan ports leave through the south row's gap east of the
# loop, so that the trees start beside the loop rather than under the upright memories.
switch $arrangement {
  loop_middle {
    set north [list [right_edge FM1] [left_edge RB1]]
    set samples [list [expr {-$keepout_other_side}] [left_edge TB0]]
    set south [list [right_edge FM0] [left_edge RB0]]
  }
  loop_west {
    set north [list [right_edge TB1] [left_edge RB1]]
    set samples [list [right_edge TB0] [left_edge RB0]]
    set south $samples
  }
}
foreach side {north samples south} {
  lassign [set $side] from to
  set ${side}_from [expr {$core_margin_x + $from + $keepout_other_side}]
  set ${side}_to [expr {$core_margin_x + $to - $keepout_other_side}]
}
set column_bottom [tcl::mathfunc::min {*}[lmap role {IB0 IB1 IB2 IB3} {lindex [macro_box $role [dict get $places $role]] 1}]]
set pass_from [expr {$core_margin_y + $height + $keepout_pin_side}]
set pass_to [expr {$core_margin_y + $column_bottom - $keepout_other_side}]
set sides [dict create \
  top [list [format "top:%.2f-%.2f" $north_from $north_to] {llr_* axi_*}] \
  samples [list [format "bottom:%.2f-%.2f" $samples_from $samples_to] {smp_*}] \
  bottom [list [format "bottom:%.2f-%.2f" $south_from $south_to] {clk_core clk_ctrl rst_core_n rst_ctrl_n scan_en test_mode scan_in* scan_out*}] \
  left [list [format "left:%.2f-%.2f" $pass_from $pass_to] {pt_in_*}] \
  right [list [format "right:%.2f-%.2f" $pass_from $pass_to] {pt_out_* clk_radio rst_radio_n}]]
set placed {}
set side_counts {}
dict for {side spec} $sides {
  lassign $spec region patterns
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  set_io_pin_constraint -pin_names $names -region $region
  dict set side_counts $side [llength $names]
  lappend placed {*}$names
}
set missing {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed} {
    lappend missing [get_full_name $port]
  }
}
if {[llength $missing]} {
  error "ports with no side in the plan: $missing"
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1 -min_distance_in_tracks

# later stages read the loop region from the database
odb::dbStringProperty_create [block] loop_region [join [lmap value [list [expr {$core_margin_x + $loop_x0}] [expr {$core_margin_y + $loop_y0}] \
  [expr {$core_margin_x + $loop_x1}] [expr {$core_margin_y + $loop_y1}]] {dbu $value}]]
if {$correlator_fence} {
  odb::dbStringProperty_create [block] correlator_region [join [lmap value [list [expr {$core_margin_x + $correlator_x0}] [expr {$core_margin_y + $correlator_y0}] \
    [expr {$core_margin_x + $correlator_x1}] [expr {$core_margin_y + $correlator_y1}]] {dbu $value}]]
}

save_stage 2_floorplan

set lines {}
lappend lines [format "arrangement %s" $arrangement]
lappend lines [format "die_um %.2f x %.2f" [lindex $die 2] [lindex $die 3]]
lappend lines [format "die_aspect %.3f" [expr {[lindex $die 2] / [lindex $die 3]}]]
lappend lines [format "core_um %.2f x %.2f" $core_width $core_height]
lappend lines [format "cell_area_um2 %.0f (netlist without mapping buffers, %d cells, and %.0f of ties)" $cell_area $cell_count $tie_area]
lappend lines [format "scan_growth_um2 %.0f (%d flops)" $scan_area [dict size $scan_growth]]
lappend lines [format "spare_area_um2 %.0f (%d groups)" $spare_area $spare_groups]
lappend lines [format "start_area_um2 %.0f" $start_area]
lappend lines [format "free_area_um2 %.0f" $total_free]
lappend lines [format "start_utilization %.3f" [expr {$start_area / $total_free}]]
lappend lines [format "loop_region_um %.2f %.2f %.2f %.2f (%.2f x %.2f, %.2f:1)" \
  [expr {$core_margin_x + $loop_x0}] [expr {$core_margin_y + $loop_y0}] [expr {$core_margin_x + $loop_x1}] [expr {$core_margin_y + $loop_y1}] \
  [expr {$loop_x1 - $loop_x0}] [expr {$loop_y1 - $loop_y0}] [expr {max($loop_x1 - $loop_x0, $loop_y1 - $loop_y0) / min($loop_x1 - $loop_x0, $loop_y1 - $loop_y0)}]]
lappend lines [format "loop_region area_um2 %.0f free_um2 %.0f density %.3f" $loop_area $loop_free [expr {$loop_area / $loop_free}]]
if {$correlator_fence} {
  lappend lines [format "correlator_region_um %.2f %.2f %.2f %.2f (%.2f x %.2f)" \
    [expr {$core_margin_x + $correlator_x0}] [expr {$core_margin_y + $correlator_y0}] [expr {$core_margin_x + $correlator_x1}] [expr {$core_margin_y + $correlator_y1}] \
    [expr {$correlator_x1 - $correlator_x0}] [expr {$correlator_y1 - $correlator_y0}]]
  lappend lines [format "correlator_region area_um2 %.0f free_um2 %.0f density %.3f" $correlator_area $correlator_free [expr {$correlator_area / $correlator_free}]]
}
lappend lines [format "rest area_um2 %.0f free_um2 %.0f density %.3f" $rest_area $rest_free [expr {$rest_area / $rest_free}]]
lappend lines [format "north_gap_um %.2f" [expr {$north_to - $north_from}]]
lappend lines [format "sample_gap_um %.2f" [expr {$samples_to - $samples_from}]]
lappend lines [format "south_gap_um %.2f" [expr {$south_to - $south_from}]]
lappend lines [format "pass_through_pins_um %.2f to %.2f" $pass_from $pass_to]
dict for {side count} $side_counts {
  lappend lines "pins_$side $count"
}
dict for {role place} $places {
  set inst [dict get $memories $role]
  lappend lines [format "macro %s %s at %.2f %.2f %s" $role [$inst getName] [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]] [$inst getOrient]]
}
write_report 2_floorplan $lines
