include = "signoff/effingham_eq.limits.toml"
design = "design_revb.json"

# clk_ctrl is clk_core divided by two outside the block, with rising edges aligned
related_clocks = [["clk_core", "clk_ctrl"]]

# make synth_revb synthesizes the patched RTL, and the revision B ECO on A's final database
# writes the layout
[files]
synth = "build/revb/1_synth.v"
odb = "build/revb/final.odb"
gds = "build/revb/final.gds"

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

# each raw reset is sampled as data by the two-flop synchronizer of its own domain
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_ctrl_n", "rst_radio_n"]
modes = ["func"]
reason = "asynchronous reset inputs, asserted and released through eq_reset_sync on their own clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ctrl_n", "rst_radio_n"]
modes = ["shift"]
reason = "shift holds the resets inactive by case analysis, and test_mode carries them past the synchronizers"

# scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# A metal-only respin: every cell stays where revision A placed it, on the same clock tree,
# and only the signal routing on Metal1 to Metal5 and Via1 to Via4 may change.
[frozen]
start = "build/effingham_eq/final.odb"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
