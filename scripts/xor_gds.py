"""usage: xor_gds.py A.gds B.gds [REPORT]"""
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TECHNOLOGY = os.path.join("ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyt")
FLOW_CONFIG = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow", "config.tcl")


def kit_technology():
    path = os.path.join(os.environ["PDK_ROOT"], TECHNOLOGY)
    if not os.path.isfile(path):
        raise RuntimeError("kit file %s is missing" % path)
    return path, ElementTree.parse(path).getroot()


# The kit's layer table is the layer properties file that its KLayout technology names. It
# gives every layer and purpose a name, so a drawn layer without one is not a layer of the kit.
def layer_table(technology_path, technology):
    name = (technology.findtext("layer-properties_file") or "").strip()
    if not name:
        raise RuntimeError("%s names no layer properties file" % technology_path)
    path = os.path.join(os.path.dirname(technology_path), name)
    if not os.path.isfile(path):
        raise RuntimeError("kit file %s is missing" % path)
    table = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source") or ""
        match = re.match(r"^\s*(\d+)/(\d+)", source)
        if name and match:
            table.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not table:
        raise RuntimeError("no layers read from the kit's layer table %s" % path)
    return table


def top_signal_layer():
    with open(FLOW_CONFIG) as config:
        match = re.search(r"^set max_signal_layer (\w+)\s*$", config.read(), re.M)
    if not match:
        raise RuntimeError("no max_signal_layer in %s" % FLOW_CONFIG)
    return match.group(1)


# The metal stack from the connectivity of the kit's technology, walked up from Metal1. The
# layers up to the flow's top signal layer carry the signals; the ones above it carry the
# power grid. Returns two dicts of GDS layer number to name.
def metal_stack(technology, signal_top):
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
    order = ["Metal1"]
    while True:
        above = [(via, upper) for lower, via, upper in connections if lower == order[-1]]
        if not above:
            break
        if len(above) > 1:
            raise RuntimeError("%s connects upward to more than one layer" % order[-1])
        order += list(above[0])
    if signal_top not in order:
        raise RuntimeError("the top signal layer %s is not in the kit's metal stack" % signal_top)
    for name in order:
        if name not in symbols:
            raise RuntimeError("connectivity names %s, which the technology file does not define" % name)
    split = order.index(signal_top) + 1
    signal = {symbols[name]: name for name in order[:split]}
    power = {symbols[name]: name for name in order[split:]}
    return signal, power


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

    technology_path, technology = kit_technology()
    table = layer_table(technology_path, technology)
    signal, power = metal_stack(technology, top_signal_layer())
    for label, stack in (("signal", signal), ("power grid", power)):
        say("%s layers from the kit's technology: %s" % (label, ", ".join(
            "%s (%d)" % (stack[number], number) for number in sorted(stack))))
    if not power:
        raise RuntimeError("no power grid layer above the top signal layer")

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

    # Regions leave texts out, so the labels of the fixed layers are compared apart.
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

    unnamed = sorted(key for key in present if key not in table)
    for key in unnamed:
        say("FAIL %d/%d is drawn but not in the kit's layer table" % key)

    failed = []
    checked = collections.Counter()
    signal_lines = []
    for key in sorted(present & set(table)):
        name = table[key]
        difference = region(layout_a, top_a, key) ^ region(layout_b, top_b, key)
        count = difference.count()
        area = difference.area() * layout_a.dbu ** 2
        text = "%d/%d %s: %d shapes, %.3f um2 differ" % (key[0], key[1], name, count, area)
        if key[0] in signal:
            signal_lines.append(text)
            continue
        labels_a = texts(layout_a, top_a, key)
        labels_b = texts(layout_b, top_b, key)
        labels = sum(((labels_a - labels_b) + (labels_b - labels_a)).values())
        text += ", %d of %d labels differ" % (labels, sum(labels_a.values()))
        checked["power grid" if key[0] in power else "front-end and marker"] += 1
        if count or labels:
            failed.append(name)
        say("%s %s" % ("FAIL" if count or labels else "PASS", text))

    absent = [table[key] for key in sorted(table) if key[0] not in signal and key not in present]
    say("%d fixed layers of the kit's table are drawn in neither GDS, so they are equal: %s"
        % (len(absent), ", ".join(absent)))
    say("signal layer differences (allowed in a metal-only change):")
    for text in signal_lines:
        say("  " + text)

    verdict = 1
    if unnamed:
        say("XOR FAIL: %d drawn layers are not in the kit's layer table: %s"
            % (len(unnamed), ", ".join("%d/%d" % key for key in unnamed)))
    elif len(checked) < 2:
        say("XOR FAIL: no front-end or no power grid layer is drawn, so that group was not compared")
    elif failed:
        say("XOR FAIL: %d fixed layers differ: %s" % (len(failed), ", ".join(failed)))
    else:
        say("XOR PASS: %d drawn front-end and marker layers and %d power grid layers are identical"
            % (checked["front-end and marker"], checked["power grid"]))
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
