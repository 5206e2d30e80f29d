#!/usr/bin/env python3
# Clock gates, their enables and the logic that only feeds the enables, from gate-level netlists

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
FLOP = re.compile(r"^sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_")
DELAY = re.compile(r"^sg13g2_dlygate")
TIE = re.compile(r"^sg13g2_tie")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+")


def fail(message):
    print(f"clock_gate_enables: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def connections(text):
    # Pin connections of one instance, as (pin, [nets]); a bus in braces gives several nets
    pins = []
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return pins
        pin = re.match(r"\.(\w+)\s*\(", text[start:])
        if not pin:
            fail(f"unreadable connection: {text[start:start + 60]}")
        depth = 1
        index = start + pin.end()
        while depth:
            if text[index] == "\\":
                index = re.compile(r"\s").search(text, index).end()
                continue
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            index += 1
        expression = text[start + pin.end():index - 1]
        pins.append((pin.group(1), [net.replace("\\", "") for net in NET.findall(expression)]))
        position = index


def read_netlist(path):
    try:
        with open(path) as netlist:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", "", netlist.read(), flags=re.S)
    except OSError as error:
        fail(str(error))
    module = None
    ports = {}
    cells = {}
    for statement in text.split(";"):
        statement = statement.strip()
        word = statement.split(None, 1)[0] if statement else ""
        if word == "module":
            module = statement.split()[1].split("(")[0]
        elif word in ("input", "output", "inout"):
            width = re.search(r"\[(\d+):(\d+)\]", statement)
            for name in re.sub(r"\[\d+:\d+\]", "", statement).split()[1:]:
                name = name.strip(",")
                if width:
                    low, high = sorted(int(bit) for bit in width.groups())
                    ports.update({f"{name}[{bit}]": word for bit in range(low, high + 1)})
                else:
                    ports[name] = word
        elif word in ("wire", "reg", "") or word.startswith("endmodule"):
            continue
        elif word == "assign":
            fail(f"{path}: assign statements are not read")
        else:
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                fail(f"{path}: unreadable statement: {statement[:80]}")
            cells[instance.group(2).replace("\\", "")] = (instance.group(1), connections(instance.group(3)))
    if module is None or not cells:
        fail(f"{path}: no module or no cells")
    return module, ports, cells


def count(path):
    module, ports, cells = read_netlist(path)

    # Driver and loads of every net
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        if PHYSICAL.match(master):
            continue
        for pin, nets in pins:
            for net in nets:
                if master.startswith("sg13g2_") and pin in OUTPUT_PINS:
                    driver[net] = name
                else:
                    loads[net].append((name, pin))

    def pin_net(name, wanted):
        for pin, nets in cells[name][1]:
            if pin == wanted and len(nets) == 1:
                return nets[0]
        fail(f"{path}: {name} has no pin {wanted}")

    gates = [name for name, (master, _) in cells.items() if CLOCK_GATE.match(master)]
    if not gates:
        fail(f"{path}: no clock gate")
    enables = {pin_net(gate, "GATE") for gate in gates}

    # An enable that layout split over buffered nets counts once
    def source(net):
        inverted = False
        while net in driver and (BUFFER.match(cells[driver[net]][0]) or DELAY.match(cells[driver[net]][0])):
            inverted ^= cells[driver[net]][0].startswith("sg13g2_inv_")
            net = pin_net(driver[net], "A")
        return net, inverted

    functions = {source(net) for net in enables}

    # Test enable source, through buffers and inverters
    test_sources = set()
    for gate in gates:
        net = pin_net(gate, "SCE")
        while net in driver and BUFFER.match(cells[driver[net]][0]):
            net = pin_net(driver[net], "A")
        test_sources.add(net if net not in driver else f"{driver[net]} ({cells[driver[net]][0]})")

    # Fan-in cones of the enables, up to flops, ports, ties, gates and blocks
    cone = set()
    frontier = list(enables)
    while frontier:
        net = frontier.pop()
        name = driver.get(net)
        if name is None or name in cone:
            continue
        master = cells[name][0]
        if FLOP.match(master) or CLOCK_GATE.match(master) or TIE.match(master):
            continue
        cone.add(name)
        frontier.extend(net for pin, nets in cells[name][1] if pin not in OUTPUT_PINS for net in nets)

    # Cone cells whose outputs reach nothing but enables and other such cells
    def outputs(name):
        return [net for pin, nets in cells[name][1] if pin in OUTPUT_PINS for net in nets]

    def only_enables(net, within):
        if ports.get(net) == "output":
            return False
        return all(pin == "GATE" and CLOCK_GATE.match(cells[load][0]) or load in within
                   for load, pin in loads[net])

    exclusive = set(cone)
    changed = True
    while changed:
        changed = False
        for name in list(exclusive):
            if not all(only_enables(net, exclusive) for net in outputs(name)):
                exclusive.discard(name)
                changed = True
    pins = sum(len(nets) for name in exclusive for _, nets in cells[name][1]) + len(gates)

    # Flops whose output feeds nothing but enable logic and the scan path. Spare
    # flops have their clock tied and no output, and are left out.
    def functional_loads(net):
        found = []
        for load, pin in loads[net]:
            if pin == "SCD":
                continue
            if BUFFER.match(cells[load][0]) or DELAY.match(cells[load][0]):
                further = [item for output in outputs(load) for item in functional_loads(output)]
                if not further:
                    continue
            found.append(load)
        return found

    flops = {name for name, (master, _) in cells.items() if FLOP.match(master) and not name.startswith("spare")}
    enable_registers = 0
    for name in flops:
        net = pin_net(name, "Q")
        feeds = functional_loads(net)
        if feeds and ports.get(net) != "output" and all(load in exclusive for load in feeds):
            enable_registers += 1

    # Clock pins below each gate, through buffers and nested gates
    gated_flops = set()
    gated_other = set()
    frontier = [pin_net(gate, "GCLK") for gate in gates]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in loads[net]:
            master = cells[load][0]
            if BUFFER.match(master) and pin == "A":
                frontier.extend(outputs(load))
            elif CLOCK_GATE.match(master) and pin == "CLK":
                frontier.append(pin_net(load, "GCLK"))
            elif load in flops and pin == "CLK":
                gated_flops.add(load)
            elif not master.startswith("sg13g2_"):
                gated_other.add((load, pin))

    blocks = collections.Counter(master for master, _ in cells.values() if not master.startswith("sg13g2_"))
    return module, blocks, {
        "clock gates": len(gates),
        "enable nets (GATE pins)": len(enables),
        "enables, through buffers": len(functions),
        "cells in the enable cones": len(cone),
        "cells that feed only enables": len(exclusive),
        "their pins and the GATE pins": pins,
        "stuck-at sites, 2 per pin": 2 * pins,
        "registers that feed only enables": enable_registers,
        "flops": len(flops),
        "flops behind a gate": len(gated_flops),
        "block and macro clock pins behind a gate": len(gated_other),
    }, sorted(test_sources)


parser = argparse.ArgumentParser(description="Count clock gates and the logic behind their enables.")
parser.add_argument("netlists", nargs="+", help="gate-level Verilog, one module each; "
                    "a module instantiated by another is counted into the whole design")
arguments = parser.parse_args()

results = [count(path) for path in arguments.netlists]

# Whole design, with each block counted as often as it is placed
columns = [(module, counts) for module, _, counts, _ in results]
own = {module: counts for module, counts in columns}
placed = {module: blocks for module, blocks, _, _ in results}
instantiated = {block for blocks in placed.values() for block in blocks}


def whole(module):
    total = collections.Counter(own[module])
    for block, times in placed[module].items():
        if block in own:
            for key, value in whole(block).items():
                total[key] += times * value
    return total


tops = [module for module in own if module not in instantiated]
if len(columns) > 1 and len(tops) == 1:
    columns.append(("whole design", whole(tops[0])))

width = max(len(key) for key in columns[0][1])
print(f"{'':{width}}  " + "  ".join(f"{name:>12}" for name, _ in columns))
for key in columns[0][1]:
    print(f"{key:{width}}  " + "  ".join(f"{counts[key]:>12,}" for _, counts in columns))
for module, _, _, sources in results:
    print(f"{module}: test enable from {', '.join(sources)}")
