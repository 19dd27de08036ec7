source flow/util.tcl
# the placed database by default; IMAGE_STAGE names another, such as final
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "9_repair"}]
set def [expr {[info exists ::env(IMAGE_DEF)] ? $::env(IMAGE_DEF) : "$out/placed.def"}]
read_kit
read_db $out/$stage.odb
write_def $def
