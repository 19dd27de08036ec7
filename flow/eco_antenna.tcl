# The antenna ECO (stage 12_eco_ant), on the electrical ECO's routed database: a diode beside
# each gate that the stricter antenna count (scripts/check_antenna.sh) marks on that
# database's GDS, and only those gates' nets routed again, in the wiring of the rest.
#
# The stricter count reads a diode or driver only from the metal layer that joins it, which
# OpenROAD's check_antennas does not, so a net can pass the router's check and still carry a
# marker in the GDS. Each marker is a gate's polysilicon; the gate's cell is the instance that
# holds it, and its pins are the inputs whose pin shapes lie within 0.3 um of the nearest.
# Run 060's electrical ECO's database carried three such gates, none on a memory's net.
source flow/util.tcl
source flow/diodes.tcl

read_kit
set from $::env(ANT_FROM)
set report $::env(ANT_REPORT)
read_db $out/$from.odb

set dbu [[block] getDbUnitsPerMicron]
set channel [open $report]
set text [read $channel]
close $channel
if {![string match "*<report-database>*" $text] || ![regexp {<items} $text]} {
  error "$report: not an antenna report"
}
set markers {}
foreach item [lrange [split [string map [list "<item>" "\x01"] $text] "\x01"] 1 end] {
  if {![regexp {<category>'?([^<']+)'?</category>} $item -> category]} {
    error "$report: an item without a category"
  }
  if {![regexp {<value>polygon: \(([^)]*)\)</value>} $item -> points]} {
    error "$report: an item of $category without a polygon"
  }
  set xs {}
  set ys {}
  foreach point [split $points ";"] {
    lassign [split $point ","] x y
    lappend xs $x
    lappend ys $y
  }
  set center [list [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 * $dbu)}] \
    [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 * $dbu)}]]
  dict lappend markers $center $category
}
set lines [list "markers_read [llength [regexp -all -inline {<item>} $text]]" "marker_places [dict size $markers]"]

proc box_distance {box x y} {
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  return [expr {$dx + $dy}]
}

# the gate pins of each marker
set pin_margin [expr {round(0.3 * $dbu)}]
set pins {}
dict for {center categories} $markers {
  lassign $center x y
  set found {}
  foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} continue
    lappend found $inst
  }
  if {[llength $found] != 1} {
    error "marker at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]: [llength $found] cells hold it"
  }
  set inst [lindex $found 0]
  # The pin shapes need not cover their gate: in run 060's sdfrbpq_1 the marked gate lay
  # 0.02 um from SCD's shapes and 0.18 um from D's, and a diode on SCD's net alone left the
  # marker. Every input within pin_margin of the nearest takes a diode.
  set distances {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
    lappend distances [list $iterm [box_distance [$iterm getBBox] $x $y]]
  }
  if {$distances eq ""} {
    error "marker at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] in [$inst getName], which has no input on a net"
  }
  set nearest [lindex [lsort -integer -index 1 $distances] 0 1]
  set chosen {}
  foreach pair $distances {
    lassign $pair iterm distance
    if {$distance <= $nearest + $pin_margin} {
      dict set pins [diode_pin_name $iterm] $iterm
      lappend chosen "[diode_pin_name $iterm] on [[$iterm getNet] getName] ([format %.2f [expr {$distance / double($dbu)}]] um)"
    }
  }
  lappend lines [format "marker %.2f %.2f %s: %s" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [join [lsort -unique $categories] ","] [join $chosen ", "]]
}

remove_fillers
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental -allow_congestion
set added {}
set dbu_box {}
dict for {name iterm} $pins {
  set gate [$iterm getInst]
  set diode [diode_create ant [$iterm getNet] $iterm]
  lassign [diode_box_center [$gate getBBox]] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  dict set added [$diode getName] [list driven_gate [$iterm getNet] $iterm $x $y]
}
legalize_diodes $added
lappend lines {*}[diode_report ant $added 0 $out/12_eco_ant.diodes]
dict for {name iterm} $pins {
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $out/12_eco_ant.drc -verbose 1
set antenna_nets [check_antennas -report_file $out/12_eco_ant.antenna]
set router_violations [drt::detailed_route_num_drvs]
lappend lines "antenna_nets $antenna_nets" "router_violations $router_violations"
if {$antenna_nets != 0 || $router_violations != 0} {
  write_report 12_eco_ant $lines
  error "the antenna ECO's route left $router_violations violations and $antenna_nets antenna nets"
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
connect_supplies
save_stage 12_eco_ant
write_report 12_eco_ant $lines
