"""usage: add_box.py LAYER/DATATYPE IN.gds OUT.gds"""
import sys

import klayout.db as db

layer, datatype = (int(part) for part in sys.argv[1].split("/"))
layout = db.Layout()
layout.read(sys.argv[2])
top = layout.top_cells()[0]
index = layout.layer(layer, datatype)
center = top.bbox().center()
half = int(0.5 / layout.dbu)

# The box goes to the first place east of the centre where no shape of the layer touches it,
# so that it changes the layer's geometry (a box inside a TopMetal1 strap would not).
for step in range(2000):
    x = center.x + step * 2 * half
    box = db.Box(x - half, center.y - half, x + half, center.y + half)
    if top.begin_shapes_rec_touching(index, box).at_end():
        break
else:
    sys.exit("no free place for a box on %d/%d" % (layer, datatype))
top.shapes(index).insert(box)
layout.write(sys.argv[3])
print("added a 1 x 1 um box on %d/%d at %s in %s" % (layer, datatype, box.center().to_dtype(layout.dbu), sys.argv[3]))
