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

# The shift mode holds the three resets inactive by case analysis, so no reset crosses a
# domain there and the shift mode needs no entry of its own.

# scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# Every response is OKAY (00) or SLVERR (10), so bit 0 of both response fields is always 0.
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "responses are OKAY or SLVERR only (interface specification, register interface), whose low bit is 0"

# Registers are word-aligned, and CTRL holds only ENABLE, HALVE (byte 0) and SHIFT (byte 1).
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wstrb[2]", "axi_wstrb[3]",
  "axi_wdata[2]", "axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]",
  "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]",
  "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]",
  "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]",
  "axi_wdata[30]", "axi_wdata[31]"]
reason = "word-aligned offsets leave address bits 1 and 0 unread; CTRL's bits 7 to 2 and 31 to 12 are reserved and write strobes 3 and 2 have no effect (interface specification, register map)"

# A metal-only respin: every cell stays where revision A placed it, on the same clock tree,
# and only the signal routing on Metal1 to Metal5 and Via1 to Via4 may change.
[frozen]
start = "build/effingham_eq/final.odb"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
