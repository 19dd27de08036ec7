#!/usr/bin/env python3
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")


def port_directions(paths):
    directions = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = directions.setdefault(match.group(1), {})
            for kind, name in re.findall(r"\b(input|output|inout)\b(?:\s+(?:wire|reg|logic))?\s*(?:\[[^\]]*\])?\s*(\w+)", match.group(2)):
                pins[name] = kind
    return directions


def read_netlist(path):
    tokens = TOKEN.findall(open(path).read())
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        # a net, a bit of a bus, a constant or a concatenation, up to the closing bracket
        items = []
        depth = 0
        while True:
            token = tokens[position]
            if token in ("(", ")", ",", "=", ";") and depth == 0:
                break
            take()
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
            items.append(token)
        if len(items) == 1:
            return net_name(items[0])
        if len(items) == 4 and items[1] == "[" and items[3] == "]":
            return net_name(items[0]) + "[" + items[2] + "]"
        return None

    modules = 0
    ports = {}
    aliases = {}
    instances = {}
    while position < len(tokens):
        token = take()
        if token == "module":
            modules += 1
            while take() != ";":
                pass
        elif token in ("input", "output", "inout"):
            low = high = None
            if tokens[position] == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
            while True:
                name = take()
                if low is None:
                    ports[name] = token
                else:
                    for bit in range(min(low, high), max(low, high) + 1):
                        ports[f"{name}[{bit}]"] = token
                if take() == ";":
                    break
        elif token == "wire":
            while take() != ";":
                pass
        elif token == "assign":
            target = expression()
            take()
            source = expression()
            take()
            if target is not None:
                aliases[target] = source
        elif token == "endmodule":
            pass
        else:
            cell = token
            name = net_name(take())
            take()
            pins = {}
            while tokens[position] != ")":
                if take() != ".":
                    raise SystemExit(f"error: cannot read the connections of {name}")
                pin = take()
                take()
                pins[pin] = expression() if tokens[position] != ")" else None
                take()
                if tokens[position] == ",":
                    take()
            take()
            if take() != ";":
                raise SystemExit(f"error: cannot read instance {name}")
            instances[name] = (cell, pins)
    if modules != 1:
        raise SystemExit(f"error: the netlist holds {modules} modules, and a flat one is needed")
    return ports, aliases, instances


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: trace_chains.py NETLIST MODELS CLOCKS")
    netlist, models, clocks = sys.argv[1], sys.argv[2].split(","), sys.argv[3].split(",")
    directions = port_directions(models)
    ports, aliases, instances = read_netlist(netlist)

    # drivers of every net
    drivers = {}
    missing = set()
    for name, (cell, pins) in instances.items():
        if cell not in directions:
            missing.add(cell)
            continue
        for pin, net in pins.items():
            if net is not None and directions[cell].get(pin) == "output":
                drivers[net] = (name, pin)
    if missing:
        raise SystemExit(f"error: no model for {', '.join(sorted(missing))}")

    def source(net):
        """the port or cell output behind a net, through plain wires"""
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        if net is None:
            return ("none", None)
        if re.fullmatch(r"\d+'[bB][01]", net):
            return ("constant", net)
        if ports.get(net) == "input":
            return ("port", net)
        if net in drivers:
            return ("cell", net)
        return ("none", net)

    def clock_of(name):
        net = instances[name][1].get("CLK")
        inverted = False
        passed = set()
        while True:
            kind, net = source(net)
            if net in passed:
                return f"a clock loop through {net}"
            passed.add(net)
            if kind == "port":
                return ("~" if inverted else "") + net
            if kind == "constant":
                return f"a clock tied to {net}"
            if kind == "none":
                return "an unconnected clock" if net is None else f"a clock net {net} without a driver"
            driver, pin = drivers[net]
            cell, pins = instances[driver]
            if BUFFER.match(cell):
                net = pins.get("A")
            elif INVERTER.match(cell):
                net = pins.get("A")
                inverted = not inverted
            elif CLOCK_GATE.match(cell) and pin == "GCLK":
                net = pins.get("CLK")
            else:
                return f"a clock from {cell} {driver}"

    scan_flops = {name for name, (cell, pins) in instances.items() if "SCD" in pins and "CLK" in pins}
    on_chain = {}
    failed = False
    for chain, expected_clock in enumerate(clocks):
        result = trace(chain, ports, instances, drivers, source, on_chain)
        if isinstance(result, str):
            print(f"chain {chain} {expected_clock} - - FAIL {result}")
            failed = True
            continue
        flops, inverted = result
        found = sorted({clock_of(flop) for flop in flops})
        if len(found) > 1:
            counts = {clock: sum(clock_of(flop) == clock for flop in flops) for clock in found}
            print(f"chain {chain} {expected_clock} {len(flops)} - FAIL flops on more than one clock: "
                  + ", ".join(f"{count} on {clock}" for clock, count in counts.items()))
            failed = True
        elif found != [expected_clock]:
            print(f"chain {chain} {expected_clock} {len(flops)} - FAIL its flops are on {found[0]}")
            failed = True
        else:
            print(f"chain {chain} {expected_clock} {len(flops)} {int(inverted)} OK {flops[0]} {flops[-1]}")

    # flops that no chain reached, or that two chains share
    shared = [name for name, chains in on_chain.items() if len(chains) > 1]
    if shared:
        print(f"error: {len(shared)} scan flops lie on more than one chain, such as {sorted(shared)[0]}")
        failed = True
    loose = sorted(scan_flops - set(on_chain))
    if loose:
        counts = {}
        for flop in loose:
            clock = clock_of(flop)
            counts[clock] = counts.get(clock, 0) + 1
        print(f"error: {len(loose)} scan flops lie on no chain ("
              + ", ".join(f"{count} on {clock}" for clock, count in sorted(counts.items()))
              + f"), such as {loose[0]}")
        failed = True
    sys.exit(1 if failed else 0)


def trace(chain, ports, instances, drivers, source, on_chain):
    """the chain's flops from scan_in to scan_out and whether it inverts, or the fault"""
    scan_in = f"scan_in[{chain}]"
    scan_out = f"scan_out[{chain}]"
    if ports.get(scan_in) != "input" or ports.get(scan_out) != "output":
        return f"no port {scan_in} or {scan_out}"
    flops = []
    inverted = False
    net = scan_out
    where = scan_out
    passed = set()
    while True:
        kind, net = source(net)
        if net in passed:
            return f"loops back to {where}"
        passed.add(net)
        if kind == "port":
            if net != scan_in:
                return f"broken at {where}, which the input {net} drives"
            break
        if kind == "constant":
            return f"broken at {where}, which is tied to {net}"
        if kind == "none":
            if net is None:
                return f"broken at {where}, which is unconnected"
            return f"broken at {where}, whose net {net} has no driver"
        driver, pin = drivers[net]
        cell, pins = instances[driver]
        if BUFFER.match(cell) or INVERTER.match(cell):
            inverted ^= bool(INVERTER.match(cell))
            net = pins.get("A")
            where = f"{driver}.A"
            continue
        if "SCD" not in pins or pin not in ("Q", "Q_N"):
            return f"broken at {where}, which {cell} {driver} drives"
        flops.append(driver)
        on_chain.setdefault(driver, set()).add(chain)
        inverted ^= pin == "Q_N"
        net = pins.get("SCD")
        where = f"{driver}.SCD"
    flops.reverse()
    return flops, inverted


if __name__ == "__main__":
    main()
