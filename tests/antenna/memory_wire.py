"""Writes two small layouts for the antenna check: the kit's 256x48 memory alone under a top
cell named effingham_eq (memory.gds), and the same with a 200 um Metal2 wire from its A_ADDR[0]
pin (pin 294.44 0 294.7 0.26 in the memory's abstract) away from the memory and no diode
(memory_wire.gds), about 61 um2 of metal over the pin's 0.20 um2 of gate.
usage: $PYTHON_EXE tests/antenna/memory_wire.py OUT_DIR
"""
import os
import sys

import klayout.db as db

source = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds"
out = sys.argv[1]
os.makedirs(out, exist_ok=True)
for name, wire in (("memory", False), ("memory_wire", True)):
    layout = db.Layout()
    layout.read(source)
    macro = layout.cell("RM_IHPSG13_1P_256x48_c2_bm_bist")
    top = layout.create_cell("effingham_eq")
    top.insert(db.CellInstArray(macro.cell_index(), db.Trans()))
    if wire:
        top.shapes(layout.layer(10, 0)).insert(db.DBox(294.44, -200.0, 294.70, 0.26))  # Metal2
    layout.write(os.path.join(out, name + ".gds"))
