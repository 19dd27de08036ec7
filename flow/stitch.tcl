source flow/util.tcl
load_stage 5_global_place

# first stages of the two-flop synchronizers, which must never end a chain
set first_stages {}
set unit_file [open $out/1_synth.units]
foreach line [split [string trim [read $unit_file]] "\n"] {
  lassign $line path type
  if {$type ne "eq_sync"} continue
  set stages {}
  foreach inst [[block] getInsts] {
    if {[string first $path. [plain_name [$inst getName]]] == 0 && [[$inst getMaster] isSequential]} {
      lappend stages $inst
    }
  }
  foreach inst $stages {
    set loads [[[$inst findITerm Q] getNet] getITerms]
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] in $stages} {
        lappend first_stages $inst
      }
    }
  }
}
close $unit_file

# chains by clock domain, one set per port clock
set domains {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}
set chains_of {}
dict for {chain clock} $chain_clocks {
  dict lappend chains_of $clock $chain
}
dict for {clock flops} $domains {
  if {![dict exists $chains_of $clock]} {
    error "[llength $flops] scan flops on clock '$clock', which has no chain"
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# a path through flops in bands of 40 um, alternating in direction, from low y to high y
proc serpentine {flops upward} {
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set row [expr {int($y / 40.0)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  if {!$upward} {
    set order [lreverse $order]
  }
  return [lmap item $order {lindex $item 2}]
}

# The domain is cut into equal strips across x. Each chain runs up the west half of its
# strip and back down the east half, so that both ends lie at the south edge with the
# scan ports.
proc order_chains {flops count} {
  set sorted [lmap item [lsort -real -index 0 [lmap inst $flops {list [lindex [center $inst] 0] $inst}]] {lindex $item 1}]
  set chains {}
  set total [llength $sorted]
  for {set index 0} {$index < $count} {incr index} {
    set from [expr {$index * $total / $count}]
    set to [expr {($index + 1) * $total / $count - 1}]
    set strip [lrange $sorted $from $to]
    set half [expr {[llength $strip] / 2}]
    lappend chains [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] 1] [serpentine [lrange $strip $half end] 0]]
  }
  return $chains
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# The scan outputs are tied low in the RTL. Each is taken from its tie and driven by the
# last flop of its chain, and a tie left without loads is removed.
proc drive_scan_out {chain inst} {
  set bterm [[block] findBTerm scan_out\[$chain\]]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  $bterm connect [output_net $inst]
}

set lines {}
set stitched 0
dict for {clock flops} $domains {
  set numbers [dict get $chains_of $clock]
  foreach chain $numbers order [order_chains $flops [llength $numbers]] {
    while {[lindex $order end] in $first_stages} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }
    set previous [port_net scan_in\[$chain\]]
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
    }
    drive_scan_out $chain [lindex $order end]
    incr stitched [llength $order]
    lappend lines "chain $chain $clock [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}

save_stage 6_stitch

write_report 6_stitch [concat [list "scan_flops_stitched $stitched" "synchronizer_first_stages [llength $first_stages]"] $lines]
