"""usage: xor_gds.py A.gds B.gds [REPORT]"""
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def kit_file(name):
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", name)
    if not os.path.isfile(path):
        raise RuntimeError("kit file %s is missing" % path)
    return path


# The layers come from the kit's KLayout layer table, and the interconnect stack (Metal1 and
# what connects above it) from the connectivity of its KLayout technology, both read at run
# time. Every other drawn layer lies at or below Contact and must be identical.
def layer_table():
    table = {}
    for properties in ElementTree.parse(kit_file("sg13g2.lyp")).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source") or ""
        match = re.match(r"^\s*(\d+)/(\d+)", source)
        if name and match:
            table.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not table:
        raise RuntimeError("no layers read from the kit's layer table")
    return table


def interconnect_layers():
    technology = ElementTree.parse(kit_file("sg13g2.lyt")).getroot()
    symbols = {}
    for text in technology.iter("symbols"):
        name, _, expression = (text.text or "").partition("=")
        match = re.match(r"^'?(\d+)/\d+", expression.strip())
        if match:
            symbols[name.strip()] = int(match.group(1))
    connections = [[part.strip() for part in (text.text or "").split(",")]
                   for text in technology.iter("connection")]
    if "Metal1" not in symbols or not connections:
        raise RuntimeError("no connectivity read from the kit's technology file")
    stack = {"Metal1"}
    grown = True
    while grown:
        grown = False
        for lower, via, upper in connections:
            if lower in stack and not {via, upper} <= stack:
                stack |= {via, upper}
                grown = True
    numbers = {}
    for name in stack:
        if name not in symbols:
            raise RuntimeError("connectivity names %s, which the technology file does not define" % name)
        numbers[symbols[name]] = name
    return numbers


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError("%s has %d top cells" % (path, len(tops)))
    return tops[0]


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        return 2
    path_a, path_b = sys.argv[1:3]
    lines = []

    def say(line):
        print(line)
        lines.append(line)

    table = layer_table()
    interconnect = interconnect_layers()
    say("interconnect layers from the kit's technology: %s" % ", ".join(
        "%s (%d)" % (interconnect[number], number) for number in sorted(interconnect)))

    layouts = []
    for path in (path_a, path_b):
        layout = db.Layout()
        layout.read(path)
        layouts.append((layout, top_cell(layout, path)))
    (layout_a, top_a), (layout_b, top_b) = layouts
    if top_a.name != top_b.name:
        raise RuntimeError("top cells differ: %s and %s" % (top_a.name, top_b.name))
    if layout_a.dbu != layout_b.dbu:
        raise RuntimeError("database units differ: %g and %g" % (layout_a.dbu, layout_b.dbu))

    present = set()
    for layout, _ in layouts:
        present |= {(info.layer, info.datatype) for info in layout.layer_infos()}

    # hierarchical XOR, layer by layer, in one shape store
    store = db.DeepShapeStore()

    def region(layout, top, key):
        index = layout.find_layer(db.LayerInfo(*key))
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index), store)

    # Regions leave texts out, so the labels of the layers through Contact are compared apart.
    def texts(layout, top, key):
        found = collections.Counter()
        index = layout.find_layer(db.LayerInfo(*key))
        if index is None:
            return found
        shapes = top.begin_shapes_rec(index)
        shapes.shape_flags = db.Shapes.STexts
        while not shapes.at_end():
            text = shapes.shape().text.transformed(shapes.trans())
            found[(text.string, text.x, text.y)] += 1
            shapes.next()
        return found

    front_failed = []
    front_checked = 0
    metal_lines = []
    for key in sorted(present | set(table)):
        name = table.get(key, "not in the kit's layer table")
        interconnect_layer = key[0] in interconnect
        if key not in present:
            continue
        difference = region(layout_a, top_a, key) ^ region(layout_b, top_b, key)
        count = difference.count()
        area = difference.area() * layout_a.dbu ** 2
        text = "%d/%d %s: %d shapes, %.3f um2 differ" % (key[0], key[1], name, count, area)
        if interconnect_layer:
            metal_lines.append(text)
        else:
            labels_a = texts(layout_a, top_a, key)
            labels_b = texts(layout_b, top_b, key)
            labels = sum(((labels_a - labels_b) + (labels_b - labels_a)).values())
            text += ", %d of %d labels differ" % (labels, sum(labels_a.values()))
            front_checked += 1
            if count or labels:
                front_failed.append(name)
            say("%s %s" % ("FAIL" if count or labels else "PASS", text))

    absent = [table[key] for key in sorted(table) if key[0] not in interconnect and key not in present]
    say("%d layers through Contact of the kit's table are drawn in neither GDS, so they are equal: %s"
        % (len(absent), ", ".join(absent)))
    say("interconnect differences (allowed in a metal-only change):")
    for text in metal_lines:
        say("  " + text)

    if front_checked == 0:
        say("XOR FAIL: no layer through Contact was drawn, so nothing was compared")
        verdict = 1
    elif front_failed:
        say("XOR FAIL: %d layers through Contact differ: %s" % (len(front_failed), ", ".join(front_failed)))
        verdict = 1
    else:
        say("XOR PASS: %d drawn layers through Contact are identical" % front_checked)
        verdict = 0
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as report:
            report.write("\n".join(lines) + "\n")
    return verdict


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("XOR FAIL: the check could not run: %s" % error)
        sys.exit(1)
