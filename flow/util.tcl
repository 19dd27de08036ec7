source flow/config.tcl
set_thread_count $threads

proc read_kit {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::sram_lefs {
    read_lef $lef
  }
  read_liberty $::cell_lib_slow
  foreach lib $::sram_libs_slow {
    read_liberty $lib
  }
}

# The flow reads sign-off's func constraints and nothing else. Shift differs from func only by
# case analysis on scan_en and test_mode, and OpenSTA checks hold at the scan inputs (SCD) with
# scan_en held at 0 too, so repairing func hold repairs the chains' hold as well.
proc read_flow_constraints {} {
  read_sdc constraints/func.sdc
}

# The resizer leaves a net alone while case analysis holds it constant, and func.sdc holds
# scan_en at 0, so up to run 011 the scan enable stayed one unbuffered net of 3,518 loads. Its
# 36 ns transition reached the second input of each memory's enable gate (a nor2b), whose output
# slew takes the worst of its arcs, and made the five worst setup paths (-1.06 ns after the
# tree, at the memories' A_MEN pins). Design-rule repair and hold repair run with the scan
# enable free, so that its net gets a buffer tree and the shift paths through it get hold
# repair; setup repair keeps func's case analysis. Sign-off times both modes.
proc with_scan_enable_free {script} {
  unset_case_analysis [get_ports scan_en]
  set code [catch {uplevel 1 $script} result]
  set_case_analysis 0 [get_ports scan_en]
  if {$code} {
    return -code error $result
  }
  return $result
}

# test_mode is held constant in both of sign-off's modes (0 in func, 1 in shift), so it has no
# path to repair, but its net must meet the slew limit in each: run 017's unbuffered net
# reached the reset synchronizers' select pins at 1.605 ns at the typical corner. Design-rule
# repair runs with both test inputs free.
proc with_test_inputs_free {script} {
  unset_case_analysis [get_ports test_mode]
  set code [catch {uplevel 1 [list with_scan_enable_free $script]} result]
  set_case_analysis 0 [get_ports test_mode]
  if {$code} {
    return -code error $result
  }
  return $result
}

# Wire capacitance at the slow corner follows the extraction. Run 014's routed database,
# extracted with the kit's rules, held 734.7 pF of net capacitance over 3,768 mm of routed wire,
# 1.95e-4 pF/um at nominal and 2.18e-4 at the slow corner (12% more), where the platform's
# figures, correlated on smaller blocks, estimate signal wires at 1.73e-4. Its worst loop path
# read +0.576 ns on placement parasitics, -0.221 ns on the global routes and -1.020 ns
# extracted, with net capacitances 30 to 90% above the placement estimate. Every wire and layer
# capacitance of the platform's file can be scaled by that ratio (1.26) at the slow corner. The
# fast corner keeps the platform's figures, which lie within 1% of the extraction's less 12%. A
# session with one corner has the slow libraries alone.
# Placement and the trees keep the platform's figures (scale 1.0). With 1.26 there (run 016),
# repair grew the cell area by 6%, legalizing after the tree's last setup repair cost 0.7 ns
# (-0.52 to -1.23 ns), and the first global route kept an overflow of 999 where run 014's had
# none. The ECO, which times the extracted layout and estimates only the nets that it changes,
# takes 1.26 for those nets.
set slow_capacitance_scale 1.0
proc set_parasitics {} {
  set file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  source $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set corner [expr {[catch {sta::find_scene slow_1p08V_125C} scene] || $scene eq "NULL" ? {} : {-corner slow_1p08V_125C}}]
  set scaled 0
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
    if {![regexp {^(.*)-capacitance\s+(\S+)(.*)$} $arguments -> before capacitance after]} continue
    $command {*}$before {*}$after {*}$corner -capacitance [expr {$capacitance * $::slow_capacitance_scale}]
    incr scaled
  }
  if {$scaled < 7} {
    error "only $scaled capacitances scaled from $file"
  }
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc load_stage {name} {
  read_kit
  read_db $::out/$name.odb
  read_flow_constraints
  set_parasitics
}

proc save_stage {name} {
  write_db $::out/$name.odb
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc is_standard_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} {
    return 0
  }
  return [expr {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]] && [$master getName] ne "sg13g2_antennanp"}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    if {[is_standard_cell $inst]} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}

# worst and total negative slack of each clock, as lines of the stage report
proc clock_slack_lines {} {
  set lines {}
  foreach clock {clk_core clk_ctrl clk_radio} {
    set path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
    set worst [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
    set total 0.0
    foreach item [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [get_property $item slack]}]
    }
    lappend lines "setup_wns_$clock $worst"
    lappend lines "setup_tns_$clock [format %.3f $total]"
  }
  return $lines
}

proc write_report {name lines} {
  set file [open $::out/$name.rpt w]
  foreach line $lines {
    puts $file $line
  }
  close $file
  puts [join $lines "\n"]
}

# the plan's memories, found by master and by instance name
set memory_roles {
  IB0 {RM_IHPSG13_1P_256x32_c2_bm_bist ib 0}
  IB1 {RM_IHPSG13_1P_256x32_c2_bm_bist ib 1}
  IB2 {RM_IHPSG13_1P_256x32_c2_bm_bist ib 2}
  IB3 {RM_IHPSG13_1P_256x32_c2_bm_bist ib 3}
  TB0 {RM_IHPSG13_1P_256x64_c2_bm_bist tb 0}
  TB1 {RM_IHPSG13_1P_256x64_c2_bm_bist tb 1}
  FM0 {RM_IHPSG13_1P_256x48_c2_bm_bist fm 0}
  FM1 {RM_IHPSG13_1P_256x48_c2_bm_bist fm 1}
  RB0 {RM_IHPSG13_1P_256x32_c2_bm_bist rb 0}
  RB1 {RM_IHPSG13_1P_256x32_c2_bm_bist rb 1}
}

proc find_memories {} {
  set found {}
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  dict for {role spec} $::memory_roles {
    lassign $spec master prefix index
    set matches {}
    foreach inst $macros {
      set name [string tolower [$inst getName]]
      if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[^a-z\])${prefix}_?\\\[?${index}(\\\]|\[^0-9\]|$)" $name]} {
        lappend matches $inst
      }
    }
    if {[llength $matches] != 1} {
      error "memory $role: [llength $matches] instances of $master match the name '$prefix$index'"
    }
    dict set found $role [lindex $matches 0]
  }
  if {[dict size $found] != [llength $macros]} {
    error "[llength $macros] macros in the design, but the plan names [dict size $found]"
  }
  return $found
}

# the clock port behind a clock net, through clock gates and buffers
proc clock_root {net} {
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
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# global_connect passes over dont_touch instances, so their flags are lifted around it
proc connect_supplies {} {
  set kept {}
  foreach inst [[block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# tie-low cells of one spare group, at most eight loads each as the kit's fanout limit asks
proc spare_ties_low {} {
  set low 0
  foreach {kind master} $::spare_group {
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      if {$kind eq "flop" && [$mterm getName] ne "D"} continue
      incr low
    }
  }
  return [expr {int(ceil($low / 8.0))}]
}

# Setup repair can string single-load rebuffer cells in series (16 on the trellis loop, 1.6 ns,
# run 004), which later repair does not undo. A string is taken out only where it stands on a
# path that still fails after repair, three buffers or more in a row on that path. They go by
# name, because remove_buffers with no names strips every buffer, the clock tree too. Returns
# the count.
proc remove_chains_on_failing_paths {} {
  set chained {}
  foreach path [find_timing_paths -path_delay max -sort_by_slack -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
    set run {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {[string match rebuffer* $name] && [string match sg13g2_buf_* [get_property $inst ref_name]]} {
        lappend run $name
        continue
      }
      if {[llength $run] >= 3} {
        lappend chained {*}$run
      }
      set run {}
    }
    if {[llength $run] >= 3} {
      lappend chained {*}$run
    }
  }
  set chained [lsort -unique $chained]
  if {[llength $chained]} {
    puts "removing [llength $chained] chained rebuffer cells on failing paths"
    remove_buffers {*}$chained
  }
  return [llength $chained]
}

proc single_input_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 && ![llength [$net getBTerms]] ? [lindex $loads 0] : ""}]
}

# The trellis loop: the state-metric registers and the cone of logic back to the registers
# that feed it (the metric registers themselves, the branch registers and the pass controls).
proc trellis_loop_cells {} {
  set loop {}
  set queue {}
  foreach inst [[block] getInsts] {
    if {[string match {trellis.metric\[*\]_reg} [plain_name [$inst getName]]]} {
      dict set loop $inst 1
      lappend queue $inst
    }
  }
  if {![llength $queue]} {
    error "no state-metric registers (trellis.metric\[*\]_reg) in the design"
  }
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {[dict exists $loop $source] || ![is_standard_cell $source]} continue
        set master [[$source getMaster] getName]
        if {[string match sg13g2_tie* $master]} continue
        dict set loop $source 1
        if {![[$source getMaster] isSequential]} {
          lappend next $source
        }
      }
    }
    set queue $next
  }
  return [dict keys $loop]
}

# Cells of the loop by destination state: a state's metric registers and every gate that
# feeds them and no other state's. Gates that feed several states, and the branch registers,
# are shared. Returns a dict from state to cells, with the shared ones under "shared".
proc loop_state_groups {loop_cells} {
  set in_loop {}
  foreach inst $loop_cells {
    dict set in_loop $inst 1
  }
  set reach {}
  foreach inst $loop_cells {
    if {![regexp {^trellis\.metric\[(\d+)\]\[\d+\]_reg$} [plain_name [$inst getName]] -> state]} continue
    dict set reach $inst $state 1
    set queue [list $inst]
    set seen [dict create $inst 1]
    while {[llength $queue]} {
      set next {}
      foreach cell $queue {
        foreach iterm [$cell getITerms] {
          if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
          set net [$iterm getNet]
          if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
          set source [$driver getInst]
          if {[dict exists $seen $source] || ![dict exists $in_loop $source] || [[$source getMaster] isSequential]} continue
          dict set seen $source 1
          dict set reach $source $state 1
          lappend next $source
        }
      }
      set queue $next
    }
  }
  set groups {shared {}}
  foreach inst $loop_cells {
    if {[dict exists $reach $inst] && [dict size [dict get $reach $inst]] == 1} {
      dict lappend groups [lindex [dict keys [dict get $reach $inst]] 0] $inst
    } else {
      dict lappend groups shared $inst
    }
  }
  return $groups
}

# the loop region that the floorplan wrote into the database, in database units
proc loop_region_box {} {
  set property [odb::dbStringProperty_find [block] loop_region]
  if {$property eq "NULL"} {
    error "the database holds no loop region"
  }
  return [$property getValue]
}

# The correlator's cells: every standard cell under the instance paths of type eq_correlator
# (from the synthesis stage's unit list), loop cells excluded.
proc correlator_cells {} {
  set paths {}
  set unit_file [open $::out/1_synth.units]
  foreach line [split [string trim [read $unit_file]] "\n"] {
    lassign $line path type
    if {$type eq "eq_correlator"} {
      lappend paths $path.
    }
  }
  close $unit_file
  if {![llength $paths]} {
    error "the unit list names no eq_correlator"
  }
  set cells {}
  foreach inst [[block] getInsts] {
    if {![is_standard_cell $inst]} continue
    set name [plain_name [$inst getName]]
    foreach path $paths {
      if {[string first $path $name] == 0} {
        lappend cells $inst
        break
      }
    }
  }
  if {![llength $cells]} {
    error "no cell stands under [join $paths {, }]"
  }
  return $cells
}

proc correlator_region_box {} {
  set property [odb::dbStringProperty_find [block] correlator_region]
  if {$property eq "NULL"} {
    error "the database holds no correlator region"
  }
  return [$property getValue]
}

# fence, the loop cells' box and their longest net, as lines of a stage report
proc loop_placement_lines {loop_cells fence area} {
  lassign $fence fx0 fy0 fx1 fy1
  set x0 1e30
  set y0 1e30
  set x1 -1e30
  set y1 -1e30
  set inside 0
  set in_loop {}
  foreach inst $loop_cells {
    dict set in_loop $inst 1
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    if {$cx >= $fx0 && $cx <= $fx1 && $cy >= $fy0 && $cy <= $fy1} {
      incr inside
    }
  }
  set longest 0
  set longest_net ""
  foreach inst $loop_cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set nx0 1e30
      set ny0 1e30
      set nx1 -1e30
      set ny1 -1e30
      set loop_loads 0
      foreach load [$net getITerms] {
        if {![dict exists $in_loop [$load getInst]]} continue
        incr loop_loads
        set box [[$load getInst] getBBox]
        set nx0 [expr {min($nx0, [$box xMin])}]
        set ny0 [expr {min($ny0, [$box yMin])}]
        set nx1 [expr {max($nx1, [$box xMax])}]
        set ny1 [expr {max($ny1, [$box yMax])}]
      }
      if {$loop_loads < 2} continue
      set span [expr {$nx1 - $nx0 + $ny1 - $ny0}]
      if {$span > $longest} {
        set longest $span
        set longest_net [$net getName]
      }
    }
  }
  # the select: the last three levels of gates before the state-metric registers
  set select {}
  set queue {}
  foreach inst $loop_cells {
    if {[regexp {^trellis\.metric\[\d+\]\[\d+\]_reg$} [plain_name [$inst getName]]]} {
      lappend queue $inst
    }
  }
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
        set source [$driver getInst]
        if {[dict exists $select $source] || [[$source getMaster] isSequential] || ![is_standard_cell $source]} continue
        dict set select $source 1
        lappend next $source
      }
    }
    set queue $next
  }
  set select_longest 0
  set select_net ""
  foreach inst [dict keys $select] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      set boxes [lmap load [$net getITerms] {[$load getInst] getBBox}]
      set span [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] + \
        [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] - [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]}]
      if {$span > $select_longest} {
        set select_longest $span
        set select_net [$net getName]
      }
    }
  }
  return [list \
    [format "loop_cells %d area_um2 %.0f" [llength $loop_cells] $area] \
    [format "loop_fence_um %.1f %.1f %.1f %.1f (%.1f x %.1f)" [microns $fx0] [microns $fy0] [microns $fx1] [microns $fy1] [microns [expr {$fx1 - $fx0}]] [microns [expr {$fy1 - $fy0}]]] \
    [format "loop_cells_inside_fence %d" $inside] \
    [format "loop_cells_box_um %.1f %.1f %.1f %.1f (%.1f x %.1f)" [microns $x0] [microns $y0] [microns $x1] [microns $y1] [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]] \
    [format "loop_longest_net_um %.1f %s" [microns $longest] $longest_net] \
    [format "select_longest_net_um %.1f %s (%d gates)" [microns $select_longest] $select_net [dict size $select]]]
}

# the loop's worst setup endpoint at the slow corner, with its box and longest nets
proc loop_lines {} {
  set loop_cells [trellis_loop_cells]
  set area 0.0
  foreach inst $loop_cells {
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  set pins [get_pins -quiet {trellis.metric[*][*]_reg/D}]
  if {![llength $pins]} {
    error "no state-metric register inputs found"
  }
  set scene [expr {[catch {sta::find_scene slow_1p08V_125C} found] || $found eq "NULL" ? {} : {-scenes slow_1p08V_125C}}]
  set path [find_timing_paths {*}$scene -to $pins -path_delay max -sort_by_slack -group_path_count 1]
  set worst [format "loop_setup_wns %.3f %s" [get_property [lindex $path 0] slack] [get_full_name [get_property [lindex $path 0] endpoint]]]
  return [concat [list $worst] [loop_placement_lines $loop_cells [loop_region_box] $area]]
}

proc remove_rebuffer_chains {} {
  return [remove_chains_on_failing_paths]
}
