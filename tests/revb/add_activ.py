"""usage: add_activ.py IN.gds OUT.gds"""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
center = top.bbox().center()
activ = layout.layer(1, 0)
half = int(0.5 / layout.dbu)
top.shapes(activ).insert(db.Box(center.x - half, center.y - half, center.x + half, center.y + half))
layout.write(sys.argv[2])
print("added a 1 x 1 um Activ box at %s in %s" % (center.to_dtype(layout.dbu), sys.argv[2]))
