source flow/config.tcl
yosys -import

# kit cells and memories as black boxes
proc read_kit_cells {} {
  read_liberty -lib $::cell_lib_slow
  foreach lib $::sram_libs_slow {
    read_liberty -lib $lib
  }
}
read_kit_cells

# instance paths of the units, which the floorplan uses to size its bands
read_slang -j $threads --best-effort-hierarchy --top $design -G CORR_MULTS=$::env(CORR_MULTS) {*}$::env(RTL)
set units [open $out/1_synth.units w]
foreach module [lsort [tee -q -s result.string select -list-mod *]] {
  if {[regexp {^([^$]+)\$[^.]+\.(.+)$} $module -> type path]} {
    puts $units "$path $type"
  }
}
close $units
design -reset
read_kit_cells

read_slang -j $threads --best-effort-hierarchy --top $design -G CORR_MULTS=$::env(CORR_MULTS) {*}$::env(RTL)
hierarchy -check -top $design

# Synthesis by unit. The trellis loop and the LLR adders behind it get fast adders and
# delay-oriented mapping. Every other unit is mapped for area, with the default adders and
# Booth multipliers, which took the correlator from 128,000 to 105,000 um2.
set fast {eq_acs$* eq_llr$*}
set slow {* eq_acs$* %d eq_llr$* %d}
select -assert-mod-count 2 {*}$fast

# Arrays of registers (unpacked arrays in the RTL) become memories in the front end. They are
# mapped to flip-flops here, one word per array element, before the generic flow's memory
# passes can merge words into wide ones: merged words are named after the first element
# (metric[0][0..47] for metric[0..3]), and sign-off's RTL comparison then pairs the wrong
# registers. Run 017's rtl check failed so (319 registers differ, 197 without a partner).
yosys proc
opt_clean
yosys memory -nowiden
synth -top $design -booth -run :fine
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v {*}$fast
techmap -map +/techmap.v {*}$slow
opt -fast

# registers take the names of the RTL variables they drive
splitnets
yosys rename -wire -suffix _reg t:*DFF*

set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib_slow {*}$dont_use_args
opt
setundef -zero

set constraints [open $out/1_synth.abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 0.02"
close $constraints
abc -script flow/abc.script -liberty $cell_lib_slow {*}$dont_use_args \
  -constr $out/1_synth.abc.constr -D $synth_period_ps {*}$fast
abc -script flow/abc_area.script -liberty $cell_lib_slow {*}$dont_use_args \
  -constr $out/1_synth.abc.constr -D $synth_period_ps {*}$slow

# cells and area of each unit, before the hierarchy goes
set liberty_args [list -liberty $cell_lib_slow]
foreach lib $sram_libs_slow {
  lappend liberty_args -liberty $lib
}
tee -o $out/1_synth.units.stat stat {*}$liberty_args
package require json
set unit_stats [json::json2dict [tee -q -s result.string stat -json {*}$liberty_args]]
set unit_lines {}
set module_stats [dict get $unit_stats modules]
dict for {module stats} $module_stats {
  set cells 0
  set buffers 0
  set area [dict get $stats area]
  dict for {type count} [dict get $stats num_cells_by_type] {
    if {[string match sg13g2_* $type]} {
      incr cells $count
    }
    if {[string match sg13g2_buf_* $type]} {
      incr buffers $count
    }
    if {[dict exists $module_stats "\\$type"]} {
      set area [expr {$area - $count * [dict get $module_stats "\\$type" area]}]
    }
  }
  if {$cells < 100} continue
  set path [lindex [split [string trimleft $module \\] \$] 1]
  if {$path eq ""} {
    set path top
  }
  lappend unit_lines [format "unit %s cells %d buffers %d area_um2 %.0f" $path $cells $buffers $area]
}

# cells keep their unit's instance path through the flattening
yosys rename -enumerate -pattern cell% t:*
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

tee -o $out/1_synth.stat stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# cell count and area without the buffers that the floorplan removes
set all [json::json2dict [tee -q -s result.string stat -json {*}$liberty_args]]
set logic [json::json2dict [tee -q -s result.string stat -json {*}$liberty_args t:sg13g2_* t:sg13g2_buf_* %d]]
set flops [json::json2dict [tee -q -s result.string stat -json {*}$liberty_args t:sg13g2_*df*]]
set macros [json::json2dict [tee -q -s result.string stat -json {*}$liberty_args t:RM_*]]
proc figure {stats key} {
  if {[dict exists $stats design]} {
    return [dict get $stats design $key]
  }
  return [dict get $stats modules "\\$::design" $key]
}
set report [open $out/1_synth.rpt w]
puts $report "corr_mults $::env(CORR_MULTS)"
puts $report "cells_all [figure $all num_cells]"
puts $report "cells_no_buffers [figure $logic num_cells]"
puts $report "area_no_buffers_um2 [format %.0f [figure $logic area]]"
puts $report "flops [figure $flops num_cells]"
puts $report "macros [figure $macros num_cells]"
puts $report "macro_area_um2 [format %.0f [figure $macros area]]"
foreach line [lsort $unit_lines] {
  puts $report $line
}
close $report
