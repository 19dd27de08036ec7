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

# memories and the units whose flops set the band of each cell
set memories [find_memories]
# the band of each cell sets the size of the bands
set band [band_labels]
set band_area {A 0.0 B 0.0}
foreach inst [[block] getInsts] {
  if {![is_standard_cell $inst]} continue
  set name [$inst getName]
  set label [expr {[dict exists $band $name] ? [dict get $band $name] : "B"}]
  set area [master_area [$inst getMaster]]
  if {[dict exists $scan_growth $name]} {
    set area [expr {$area + [dict get $scan_growth $name]}]
  }
  dict set band_area $label [expr {[dict get $band_area $label] + $area}]
}
# spares and constant ties spread evenly over both bands
set spread_share [expr {($spare_area + $tie_area) / ($start_area - $spare_area - $tie_area)}]
foreach label {A B} {
  dict set band_area $label [expr {[dict get $band_area $label] * (1.0 + $spread_share)}]
}

# macro sizes
set width {}
set height 0.0
dict for {role inst} $memories {
  set master [$inst getMaster]
  dict set width $role [microns [$master getWidth]]
  set height [expr {max($height, [microns [$master getHeight]])}]
}

# Three rows along the long side: row N at the top edge with pins down, row M with pins up,
# row S at the bottom edge with pins up. Rows N and M line up, with a gap between the term
# and metric buffers that the correlator's writes cross, and the north ports between the
# metric and reorder buffers. Row S leaves the sample gap in the middle.
proc macro_places {core_width core_height band_a} {
  upvar #0 width width height height
  set places {}
  set row_n [expr {$core_height - $height}]
  set row_m [expr {$height + $band_a}]
  set fm_x [expr {[dict get $width TB1] + $::row_m_gap}]
  set rb_x [expr {$core_width - [dict get $width RB1]}]
  dict set places TB1 [list 0.0 $row_n R0]
  dict set places FM1 [list $fm_x $row_n R0]
  dict set places RB1 [list $rb_x $row_n R0]
  set fm0_y $row_m
  if {$::fm0_lowered} {
    set fm0_y [expr {min($row_m, $height + $::keepout_pin_side + $::fm0_channel + $::keepout_other_side)}]
  }
  dict set places TB0 [list 0.0 $row_m MX]
  dict set places FM0 [list $fm_x $fm0_y MX]
  dict set places RB0 [list $rb_x $row_m MX]
  set pair [expr {2.0 * $::keepout_other_side}]
  dict set places IB0 [list 0.0 0.0 MX]
  dict set places IB1 [list [expr {[dict get $width IB0] + $pair}] 0.0 MX]
  dict set places IB3 [list [expr {$core_width - [dict get $width IB3]}] 0.0 MX]
  dict set places IB2 [list [expr {$core_width - [dict get $width IB3] - $pair - [dict get $width IB2]}] 0.0 MX]
  return $places
}

# keep-out of one macro: the pin side faces the logic, the other sides keep a narrow margin
proc keepout_rect {role place} {
  upvar #0 width width height height
  lassign $place x y orientation
  set top [expr {$y + $height}]
  set right [expr {$x + [dict get $width $role]}]
  set pin_below [expr {$orientation eq "R0"}]
  set below [expr {$pin_below ? $::keepout_pin_side : $::keepout_other_side}]
  set above [expr {$pin_below ? $::keepout_other_side : $::keepout_pin_side}]
  return [list [expr {$x - $::keepout_other_side}] [expr {$y - $below}] [expr {$right + $::keepout_other_side}] [expr {$top + $above}]]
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

proc blocked_rects {places} {
  set rects {}
  dict for {role place} $places {
    lappend rects [keepout_rect $role $place]
  }
  return $rects
}

proc core_height_for {core_width} {
  return [expr {($core_width + 2.0 * $::core_margin_x) / $::aspect - 2.0 * $::core_margin_y}]
}

proc free_area {core_width core_height band_a} {
  set rects [blocked_rects [macro_places $core_width $core_height $band_a]]
  return [expr {$core_width * $core_height - [covered_area $rects [list 0 0 $core_width $core_height]]}]
}

# core width for the starting utilization, at least what the rows and their gaps need
set low 500.0
set high 5000.0
while {$high - $low > 0.1} {
  set core_width [expr {($low + $high) / 2.0}]
  set core_height [core_height_for $core_width]
  set band_a [expr {($core_height - 3.0 * $height) / 2.0}]
  if {$start_area / [free_area $core_width $core_height $band_a] > $utilization} {
    set low $core_width
  } else {
    set high $core_width
  }
}
set width_for_rows [expr {[dict get $width TB1] + $row_m_gap + [dict get $width FM1] + $north_gap_min + 2.0 * $keepout_other_side + [dict get $width RB1]}]
set width_for_row_s [expr {[dict get $width IB0] + [dict get $width IB1] + [dict get $width IB2] + [dict get $width IB3] + 4.0 * $keepout_other_side + $row_s_gap_min}]
set core_width [expr {max($high, $width_for_rows, $width_for_row_s)}]

# snap to the site grid, then place the bands so that both start at the same density
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $site]] ne "NULL"} {
    set site_object $found
  }
}
set site_width [microns [$site_object getWidth]]
set row_height [microns [$site_object getHeight]]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {round([core_height_for $core_width] / $row_height) * $row_height}]

# Band A runs from the south edge to the middle of row M and band B from there to the north
# edge, so that each takes the row gaps on its own side. Over the lowered FM0, band B reaches
# down to FM0's middle.
proc band_windows {core_width core_height band_a} {
  upvar #0 height height width width
  set places [macro_places $core_width $core_height $band_a]
  set middle [expr {1.5 * $height + $band_a}]
  lassign [dict get $places FM0] fm_x fm_y
  set fm_middle [expr {$fm_y + 0.5 * $height}]
  set fm_right [expr {$fm_x + [dict get $width FM0]}]
  set band_a [list [list 0 0 $core_width $fm_middle] [list 0 $fm_middle $fm_x $middle] [list $fm_right $fm_middle $core_width $middle]]
  set band_b [list [list 0 $middle $core_width $core_height]]
  if {$fm_middle < $middle} {
    lappend band_b [list $fm_x $fm_middle $fm_right $middle]
  }
  return [list $band_a $band_b]
}

proc band_free {core_width core_height band_a} {
  set rects [blocked_rects [macro_places $core_width $core_height $band_a]]
  set free {}
  foreach windows [band_windows $core_width $core_height $band_a] {
    set area 0.0
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {$x0 >= $x1 || $y0 >= $y1} continue
      set area [expr {$area + ($x1 - $x0) * ($y1 - $y0) - [covered_area $rects $window]}]
    }
    lappend free $area
  }
  return $free
}

set low 0.0
set high [expr {$core_height - 3.0 * $height}]
while {$high - $low > 0.05} {
  set band_a [expr {($low + $high) / 2.0}]
  lassign [band_free $core_width $core_height $band_a] free_a free_b
  if {[dict get $band_area A] / $free_a > [dict get $band_area B] / $free_b} {
    set low $band_a
  } else {
    set high $band_a
  }
}
set band_a [expr {round($high / 0.42) * 0.42}]
lassign [band_free $core_width $core_height $band_a] free_a free_b
foreach {label free} [list A $free_a B $free_b] {
  if {[dict get $band_area $label] / $free > $band_density_limit} {
    error [format "band %s would start at %.3f, above %.2f" $label [expr {[dict get $band_area $label] / $free}] $band_density_limit]
  }
}
set total_free [free_area $core_width $core_height $band_a]
set places [macro_places $core_width $core_height $band_a]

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

# memories and their keep-outs
proc snap {value} {
  return [expr {round($value / 0.005) * 0.005}]
}
dict for {role place} $places {
  lassign $place x y orientation
  set inst [dict get $memories $role]
  set location [list [snap [expr {$core_margin_x + $x}]] [snap [expr {$core_margin_y + $y}]]]
  place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lassign [keepout_rect $role $place] x0 y0 x1 y1
  set region [list [expr {max($x0, 0.0) + $core_margin_x}] [expr {max($y0, 0.0) + $core_margin_y}] \
    [expr {min($x1, $core_width) + $core_margin_x}] [expr {min($y1, $core_height) + $core_margin_y}]]
  create_blockage -region $region
}
cut_rows -halo_width_x $keepout_other_side -halo_width_y $keepout_other_side

# Ports by side: north ports leave between the metric and reorder buffers of row N, south
# ports through the sample gap of row S, and the pass-through bus along band A.
set fm1 [dict get $places FM1]
set rb1 [dict get $places RB1]
set ib1 [dict get $places IB1]
set ib2 [dict get $places IB2]
set north_from [expr {$core_margin_x + [lindex $fm1 0] + [dict get $width FM1] + $keepout_other_side}]
set north_to [expr {$core_margin_x + [lindex $rb1 0] - $keepout_other_side}]
set south_from [expr {$core_margin_x + [lindex $ib1 0] + [dict get $width IB1] + $keepout_other_side}]
set south_to [expr {$core_margin_x + [lindex $ib2 0] - $keepout_other_side}]
set band_a_from [expr {$core_margin_y + $height + $keepout_pin_side}]
set band_a_to [expr {$core_margin_y + $height + $band_a - $keepout_other_side}]
set sides [dict create \
  top [list [format "top:%.2f-%.2f" $north_from $north_to] {llr_* axi_*}] \
  bottom [list [format "bottom:%.2f-%.2f" $south_from $south_to] {smp_* clk_core clk_ctrl rst_core_n rst_ctrl_n scan_en test_mode scan_in* scan_out*}] \
  left [list [format "left:%.2f-%.2f" $band_a_from $band_a_to] {pt_in_*}] \
  right [list [format "right:%.2f-%.2f" $band_a_from $band_a_to] {pt_out_* clk_radio rst_radio_n}]]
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

save_stage 2_floorplan

set lines {}
lappend lines [format "die_um %.2f x %.2f" [lindex $die 2] [lindex $die 3]]
lappend lines [format "die_aspect %.3f" [expr {[lindex $die 2] / [lindex $die 3]}]]
lappend lines [format "core_um %.2f x %.2f" $core_width $core_height]
lappend lines [format "cell_area_um2 %.0f (netlist without mapping buffers, %d cells, and %.0f of ties)" $cell_area $cell_count $tie_area]
lappend lines [format "scan_growth_um2 %.0f (%d flops)" $scan_area [dict size $scan_growth]]
lappend lines [format "spare_area_um2 %.0f (%d groups)" $spare_area $spare_groups]
lappend lines [format "start_area_um2 %.0f" $start_area]
lappend lines [format "free_area_um2 %.0f" $total_free]
lappend lines [format "start_utilization %.3f" [expr {$start_area / $total_free}]]
lappend lines [format "band_a_height_um %.2f area_um2 %.0f free_um2 %.0f density %.3f" $band_a [dict get $band_area A] $free_a [expr {[dict get $band_area A] / $free_a}]]
lappend lines [format "band_b_height_um %.2f area_um2 %.0f free_um2 %.0f density %.3f" [expr {$core_height - 3.0 * $height - $band_a}] [dict get $band_area B] $free_b [expr {[dict get $band_area B] / $free_b}]]
lappend lines [format "north_gap_um %.2f" [expr {$north_to - $north_from}]]
lappend lines [format "south_gap_um %.2f" [expr {$south_to - $south_from}]]
dict for {side count} $side_counts {
  lappend lines "pins_$side $count"
}
dict for {role place} $places {
  lappend lines [format "macro %s %s at %.2f %.2f %s" $role [[dict get $memories $role] getName] {*}$place]
}
write_report 2_floorplan $lines
