#!/usr/bin/env python3
"""Opens in an extracted layout, read from its SPEF.

Each net's resistor network must join all of its connections (*CONN) into one piece. A net
whose wires the router left in two pieces is extracted as two resistor networks, and a pin
that no wire reaches has no resistor at all; the timer reads either without a complaint
(run 017: correlator_gate_gate_B_trunk_4_net, open after the ECO's detailed route).

usage: check_spef_opens.py SPEF [OPEN_NETS_FILE]
Prints each open net with its pieces and writes the open nets' names, one a line, to
OPEN_NETS_FILE. Exits 0 with no open net, 1 with open nets, 2 where the file cannot be read
or a line cannot be parsed: a check that cannot run never passes.
"""
import sys


def fail(message):
    print(f"check_spef_opens: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: check_spef_opens.py SPEF [OPEN_NETS_FILE]")
    path = sys.argv[1]
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    names = {}
    section = None
    net = None
    nets = 0
    connected_nets = 0
    opens = []
    conns = []
    parent = {}
    divider = "/"
    delimiter = ":"

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def union(a, b):
        ra, rb = find(a), find(b)
        if ra != rb:
            parent[ra] = rb

    def expand(token):
        # *12:3 -> name:3, *12 -> name
        if token.startswith("*"):
            body = token[1:]
            index, _, rest = body.partition(delimiter)
            if index not in names:
                fail(f"{path}: name *{index} not in the name map")
            return names[index] + (delimiter + rest if rest else "")
        return token

    def finish():
        nonlocal connected_nets
        if net is None:
            return
        if len(conns) < 2:
            return
        connected_nets += 1
        pieces = {}
        for conn in conns:
            pieces.setdefault(find(conn), []).append(conn)
        if len(pieces) > 1:
            opens.append((net, sorted(sorted(piece) for piece in pieces.values())))

    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("//"):
            continue
        fields = line.split()
        head = fields[0]
        if head == "*DIVIDER":
            divider = fields[1]
        elif head == "*DELIMITER":
            delimiter = fields[1]
        elif head == "*NAME_MAP":
            section = "names"
        elif head == "*D_NET":
            finish()
            if len(fields) < 2:
                fail(f"{path}:{number}: unparsed line: {line}")
            net = expand(fields[1])
            nets += 1
            conns = []
            parent = {}
            section = "net"
        elif head == "*CONN":
            section = "conn"
        elif head == "*CAP":
            section = "cap"
        elif head == "*RES":
            section = "res"
        elif head == "*END":
            finish()
            net = None
            section = None
        elif head.startswith("*") and section == "names" and len(fields) == 2 and head[1:].isdigit():
            names[head[1:]] = fields[1]
        elif section == "conn":
            if head not in ("*I", "*P") or len(fields) < 3:
                fail(f"{path}:{number}: unparsed line in *CONN: {line}")
            node = expand(fields[1])
            conns.append(node)
            find(node)
        elif section == "res":
            if len(fields) != 4:
                fail(f"{path}:{number}: unparsed line in *RES: {line}")
            union(expand(fields[1]), expand(fields[2]))
        elif section in ("cap", "names", None) or head.startswith("*"):
            continue
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    if net is not None:
        fail(f"{path}: net {net} has no *END")
    if nets == 0:
        fail(f"{path}: no *D_NET entries")

    for name, pieces in opens:
        print(f"open {name}: {len(pieces)} pieces: " + " | ".join(" ".join(piece) for piece in pieces))
    print(f"nets {nets} with_two_or_more_pins {connected_nets} open {len(opens)}")
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as out:
            for name, _ in opens:
                out.write(name + "\n")
    sys.exit(1 if opens else 0)


main()
