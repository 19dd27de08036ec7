source flow/util.tcl
load_stage 2_floorplan

# Swap in scan flops before the power grid exists, since scan_replace crashes on a block
# that has one. Chains are stitched by location after global placement.
set area_before [standard_cell_area]
scan_replace

set scan_enable [[[block] findBTerm scan_en] getNet]
set scan_count 0
set plain {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} {
    [$inst findITerm SCE] connect $scan_enable
    incr scan_count
  } elseif {[dict exists $scan_flops [$master getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "[llength $plain] flops have no scan twin: [lrange $plain 0 9]"
}

save_stage 3_scan

write_report 3_scan [list \
  "scan_flops $scan_count" \
  [format "cell_area_um2 %.0f (was %.0f)" [standard_cell_area] $area_before]]
