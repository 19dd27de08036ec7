include = "signoff/effingham_eq.limits.toml"
design = "design.json"

# clk_ctrl is clk_core divided by two outside the block, with rising edges aligned
related_clocks = [["clk_core", "clk_ctrl"]]

[files]
synth = "build/effingham_eq/synth.v"
odb = "build/effingham_eq/final.odb"
gds = "build/effingham_eq/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
