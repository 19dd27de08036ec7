source flow/util.tcl
read_kit
read_db $out/9_repair.odb
write_def $out/placed.def
