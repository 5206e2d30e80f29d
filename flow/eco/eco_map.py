#!/usr/bin/env python3
"""Spare cells for a functional patch, and the connections that the router makes"""

import argparse
import collections
import json
import math
import re
import sys

import netlist as nl

SPARE = re.compile(r"^spare(\d\d)_(nand2|nor2|inv|mux2|xor2|a21oi|o21ai|buf4|dff)_(\d+)$")
SPARE_TIE = re.compile(r"^spare(\d\d)_tielo(_\d+)?$")
OUTPUT_PIN = {"nand2": "Y", "nor2": "Y", "inv": "Y", "mux2": "X", "xor2": "X",
              "a21oi": "Y", "o21ai": "Y", "buf4": "X", "dff": "Q"}


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed start")
    parser.add_argument("--reach", type=float, default=300.0, help="um from the changed points")
    parser.add_argument("--max-fanout", type=int, default=8, help="loads a net may have")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    return parser.parse_args()


# Output pins of the kit's cells, and the cells whose outputs start a path
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REGISTER = re.compile(r"^sg13g2_(s?dfr|dll|sdf)|^RM_IHPSG13_")


def logic_depth(net, nets, places, instance_pins, memo):
    """Gates between a net and the registers, macros or ports behind it"""
    if net in memo:
        return memo[net]
    memo[net] = 0
    driver = next(((name, pin) for name, pin in nets.get(net, []) if name == "" or pin in OUTPUTS), None)
    if driver is None or driver[0] == "" or driver[0] not in places or REGISTER.match(places[driver[0]][0]):
        return 0
    depth = 1
    for pin, input_net in instance_pins.get(driver[0], []):
        if pin not in OUTPUTS:
            depth = max(depth, 1 + logic_depth(input_net, nets, places, instance_pins, memo))
    memo[net] = depth
    return depth


def read_def(path):
    """Places of the components and the pins of every net"""
    places = {}
    nets = {}
    pin_net = {}
    section = None
    units = 1000
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                name = nl.plain(words[1])
                if "(" in words:
                    at = words.index("(")
                    places[name] = (words[2], int(words[at + 1]) / units, int(words[at + 2]) / units)
            elif section == "NETS":
                if words[0] == "-":
                    net = nl.plain(words[1])
                    nets[net] = []
                if net is None or words[0] in ("+", "NEW") or "ROUTED" in words:
                    if words[0] == "+" or "ROUTED" in words:
                        net = None
                    continue
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    if instance == "*" or re.match(r"^-?\d+$", instance):
                        continue
                    key = ("" if instance == "PIN" else nl.plain(instance), nl.plain(pin))
                    nets[net].append(key)
                    pin_net[key] = net
                if line.rstrip().endswith(";"):
                    net = None
    return places, nets, pin_net


# Decomposition into spare kinds

def plan(node, inverted, memo):
    """Cheapest (cost, recipe) that gives node, or its complement when inverted.
    memo also holds, under "late", the inputs that other patch gates drive."""
    key = (id(node), inverted)
    if key in memo:
        return memo[key]
    kind = node[0]
    options = []
    if kind == "var":
        options.append((0, ("signal", node[1])))
        if inverted:
            options = [wrap_inverter(options[0])]
    elif kind == "const":
        options.append((0, ("constant", node[1] ^ int(inverted))))
    elif kind == "not":
        options.append(plan(node[1], not inverted, memo))
    elif kind in ("and", "or"):
        a, b = node[1], node[2]
        direct = "nand2" if kind == "and" else "nor2"
        dual = "nor2" if kind == "and" else "nand2"
        if inverted:
            options.append(recipe(direct, [(a, False), (b, False)], memo))
            if kind == "and":
                options.extend(or_muxes((a, True), (b, True), memo))
            # and-or-invert and or-and-invert
            complex_kind = "a21oi" if kind == "or" else "o21ai"
            inner = "and" if kind == "or" else "or"
            for first, second in ((a, b), (b, a)):
                if first[0] == inner:
                    options.append(recipe(complex_kind, [(first[1], False), (first[2], False), (second, False)], memo))
        else:
            options.append(recipe(dual, [(a, True), (b, True)], memo))
            options.append(wrap_inverter(plan(node, True, memo)))
            if kind == "or":
                options.extend(or_muxes((a, False), (b, False), memo))
            select = mux_of(node)
            if select:
                options.append(recipe("mux2", [(select[1], False), (select[2], False), (select[0], False)], memo))
        if inverted and kind == "or":
            select = mux_of(node)
            if select:
                options.append(wrap_inverter(recipe("mux2", [(select[1], False), (select[2], False), (select[0], False)], memo)))
    elif kind == "xor":
        a, b = node[1], node[2]
        if inverted:
            options.append(recipe("xor2", [(a, True), (b, False)], memo))
            options.append(wrap_inverter(plan(node, False, memo)))
        else:
            options.append(recipe("xor2", [(a, False), (b, False)], memo))
    # Of equal costs, the option that passes the old nets through the fewest
    # gates wins. They may come from far or from a port with a tight budget,
    # while the patch's own gates are placed together.
    late = memo.get("late", ())
    best = min(options, key=lambda option: (option[0], early_depth(option, late)))
    memo[key] = best
    return best


def or_muxes(first, second, memo):
    """A | B as a mux2 that selects B when B is high, in either order"""
    options = []
    for data, select in ((first, second), (second, first)):
        data_part = plan(*data, memo)
        select_part = plan(*select, memo)
        options.append((1 + data_part[0] + select_part[0], ("mux2", [data_part, select_part, select_part])))
    return options


def early_depth(option, late):
    """Most gates between an input that no patch gate drives and the output"""
    kind, parts = option[1]
    if kind == "signal":
        return -1 if parts in late else 0
    if kind == "constant":
        return -1
    below = max(early_depth(part, late) for part in parts)
    return below + 1 if below >= 0 else -1


def recipe(kind, inputs, memo):
    cost = 1
    parts = []
    for node, inverted in inputs:
        part = plan(node, inverted, memo)
        cost += part[0]
        parts.append(part)
    return cost, (kind, parts)


def wrap_inverter(option):
    return option[0] + 1, ("inv", [option])


def mux_of(node):
    # (!S & A0) | (S & A1), in any order of the terms' factors
    if node[0] != "or" or node[1][0] != "and" or node[2][0] != "and":
        return None
    for low in (node[1][1], node[1][2]):
        if low[0] != "not":
            continue
        select = low[1]
        low_data = node[1][2] if low is node[1][1] else node[1][1]
        for high in (node[2][1], node[2][2]):
            if high == select:
                high_data = node[2][2] if high is node[2][1] else node[2][1]
                return select, low_data, high_data
    return None


SPARE_PINS = {"nand2": ["A", "B"], "nor2": ["A", "B"], "inv": ["A"], "mux2": ["A0", "A1", "S"],
              "xor2": ["A", "B"], "a21oi": ["A1", "A2", "B1"], "o21ai": ["A1", "A2", "B1"]}


class Builder:
    def __init__(self):
        self.gates = []
        self.count = 0

    def net(self):
        self.count += 1
        return ("new", f"eco_net_{self.count}")

    def build(self, option, inputs, built=None):
        # A part that a recipe reads twice, such as the select of an OR mux,
        # is built once.
        if built is None:
            built = {}
        if id(option) in built:
            return built[id(option)][1]
        kind, parts = option[1]
        if kind == "signal":
            return inputs[parts]
        if kind == "constant":
            return ("constant", parts)
        sources = [self.build(part, inputs, built) for part in parts]
        output = self.net()
        self.gates.append({"kind": kind, "inputs": dict(zip(SPARE_PINS[kind], sources)), "output": output})
        built[id(option)] = (option, output)
        return output


SPARE_FUNCTIONS = {"nand2": "!(A*B)", "nor2": "!(A+B)", "inv": "!A", "mux2": "(!S*A0)+(S*A1)",
                   "xor2": "A^B", "a21oi": "!((A1*A2)+B1)", "o21ai": "!((A1+A2)*B1)"}


def decomposition_holds(function, option, words=4):
    """The spare gates of one patch gate give its Liberty function on random words"""
    tree = nl.parse_function(function)
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function)))
    bits = 64 * words
    mask = (1 << bits) - 1
    values = {name: nl.leaf_value(("check", name), bits, 0) for name in names}
    builder = Builder()
    output = builder.build(option, {name: ("in", name) for name in names})
    signals = {("in", name): value for name, value in values.items()}
    signals[("constant", 0)] = 0
    signals[("constant", 1)] = mask
    for gate in builder.gates:
        inputs = {pin: signals[source] for pin, source in gate["inputs"].items()}
        signals[gate["output"]] = nl.evaluate(nl.parse_function(SPARE_FUNCTIONS[gate["kind"]]), inputs, mask)
    return signals[output] == nl.evaluate(tree, values, mask)


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def main():
    options = arguments()
    with open(options.patch) as text:
        patch = json.load(text)
    places, nets, pin_net = read_def(options.def_file)
    where = lambda name: places[name][1:] if name in places else None

    # free spares: output pin on no net, or on a net with no other pin
    spares = {}
    cluster_tie = {}
    for name, (master, x, y) in places.items():
        match = SPARE.match(name)
        if match:
            kind = match.group(2)
            net = pin_net.get((name, OUTPUT_PIN[kind]))
            if net is None or len(nets[net]) <= 1:
                spares.setdefault(kind, []).append((name, (x, y), match.group(1)))
        match = SPARE_TIE.match(name)
        if match and (name, "L_LO") in pin_net:
            cluster_tie.setdefault(match.group(1), []).append((name, "L_LO"))
    faults = list(patch["faults"])

    # anchor: the changed points, else the old drivers that the patch reads
    anchors = [where(point["instance"]) for point in patch["changed"] if where(point["instance"])]
    if not anchors:
        anchors = [where(cut["fixed"][0]) for cut in patch["cuts"].values()
                   if cut.get("fixed") and where(cut["fixed"][0])]
    if not anchors and (patch["gates"] or patch["added"]):
        sys.exit("eco_map: no place for the patch: no changed point is in the start layout")
    anchor = (sum(a[0] for a in anchors) / len(anchors), sum(a[1] for a in anchors) / len(anchors)) if anchors else (0, 0)

    taken = {}

    def take(kind):
        free = [spare for spare in spares.get(kind, []) if spare[0] not in taken]
        reachable = sorted((distance(spare[1], anchor), spare) for spare in free
                           if distance(spare[1], anchor) <= options.reach)
        if not reachable:
            faults.append(f"not enough spare {kind} cells within {options.reach:.0f} um of "
                          f"({anchor[0]:.1f}, {anchor[1]:.1f}): {len(free)} free in the whole layout")
            return None
        spare = reachable[0][1]
        taken[spare[0]] = kind
        return spare

    # patch gates, decomposed
    builder = Builder()
    signals = {}

    def signal_of(net):
        if net in signals:
            return signals[net]
        if net in patch["cuts"]:
            signals[net] = ("cut", net)
        elif net in patch["flops"]:
            signals[net] = ("flop", net)
        elif net in patch["gates"]:
            gate = patch["gates"][net]
            if "buffer" in gate:
                signals[net] = signal_of(gate["buffer"])
            else:
                tree = nl.parse_function(gate["function"])
                late = {pin for pin, input_net in gate["inputs"].items()
                        if input_net in patch["gates"] or input_net in patch["flops"]}
                option = plan(tree, False, {"late": late})
                if not decomposition_holds(gate["function"], option):
                    faults.append(f"the spare gates for {gate['instance']} ({gate['function']}) differ from it")
                inputs = {pin: signal_of(input_net) for pin, input_net in gate["inputs"].items()}
                signals[net] = builder.build(option, inputs)
        else:
            faults.append(f"net {net} of the patch has no source")
            signals[net] = ("constant", 0)
        return signals[net]

    connections = []
    for point in patch["changed"]:
        connections.append({"target": [point["instance"], point["pin"]], "source": signal_of(point["net"]),
                            "why": f"changed {point['kind']} input"})
    flops = []
    for register in patch["added"]:
        inputs = {pin: signal_of(net) for pin, net in register["inputs"].items()}
        flops.append((register, inputs))
        for pin, net in register["outputs"].items():
            if pin != "Q" and net in signals:
                faults.append(f"{register['register']} {pin} is read, and the spare flop has Q alone")

    # Spare gates and flops in their places. Gates are taken from the changed
    # points back, so that the gate that drives a point gets the nearest spare.
    gate_spares = {}
    for index in reversed(range(len(builder.gates))):
        gate_spares[index] = take(builder.gates[index]["kind"])
    flop_spares = {}
    for register, inputs in flops:
        flop_spares[register["register"]] = take("dff")

    # Liberty's fanout limit holds for every net that gains a load
    added_loads = collections.Counter()

    def room(net, count=1):
        return net is not None and len(nets[net]) - 1 + added_loads[net] + count <= options.max_fanout

    # pins that leave their start net: spare inputs and the changed points
    for index, gate in enumerate(builder.gates):
        if gate_spares[index]:
            for pin in gate["inputs"]:
                added_loads[pin_net.get((gate_spares[index][0], pin))] -= 1
    for register, inputs in flops:
        spare = flop_spares[register["register"]]
        if spare:
            for pin in list(inputs) + ["CLK"]:
                added_loads[pin_net.get((spare[0], pin))] -= 1
    for connection in connections:
        added_loads[pin_net.get(tuple(connection["target"]))] -= 1

    # every reader of a signal, with its place
    readers = {}

    def read(signal, name, pin, place):
        readers.setdefault(signal, []).append((name, pin, place))

    for index, gate in enumerate(builder.gates):
        spare = gate_spares[index]
        if spare:
            for pin, source in gate["inputs"].items():
                read(source, spare[0], pin, spare[1])
    for connection in connections:
        read(connection["source"], connection["target"][0], connection["target"][1],
             where(connection["target"][0]) or anchor)
    flop_clock = {}
    for register, inputs in flops:
        spare = flop_spares[register["register"]]
        if not spare:
            continue
        for pin, source in inputs.items():
            read(source, spare[0], pin, spare[1])
        # Clock: the nearest net of the same clock and phase with room for a
        # load. The tree's leaves are often full, and a trunk then serves.
        clocked = []
        for candidate in register["clock"]["nets"]:
            net = pin_net.get(tuple(candidate))
            places_of_net = [where(name) for name, pin in nets.get(net, []) if where(name)]
            if room(net) and places_of_net:
                clocked.append((min(distance(place, spare[1]) for place in places_of_net), net, candidate))
        if not clocked:
            faults.append(f"no clock net of {register['register']}'s clock has room for a load")
            continue
        span, net, candidate = min(clocked)
        added_loads[net] += 1
        flop_clock[register["register"]] = {"net": net, "pin": candidate, "distance": span}

    # cut nets bound to old nets
    instance_pins = collections.defaultdict(list)
    for (name, pin), net in pin_net.items():
        instance_pins[name].append((pin, net))
    depth_memo = {}
    bound = {}
    for signal, pins in readers.items():
        if signal[0] != "cut":
            continue
        cut = patch["cuts"][signal[1]]
        centre = (sum(p[2][0] for p in pins) / len(pins), sum(p[2][1] for p in pins) / len(pins))
        # The driver that the new netlist names is taken within the reach.
        # Beyond it a nearer net of the same signature serves, such as the
        # far end of a buffered haul, so that the new wires stay short.
        fixed = cut.get("fixed")
        fixed_net = pin_net.get(tuple(fixed)) if fixed else None
        near = fixed_net and any(where(name) and distance(where(name), centre) <= options.reach
                                 for name, pin in nets[fixed_net])
        if near and room(fixed_net, len(pins)):
            bound[signal] = ("pin", fixed[0], fixed[1])
            added_loads[pin_net[tuple(fixed)]] += len(pins)
            continue
        if cut.get("constant") == 0:
            ties = []
            for cluster, tie_pins in cluster_tie.items():
                for tie in tie_pins:
                    ties.append((distance(where(tie[0]), centre), tie))
            ties = [item for item in sorted(ties) if room(pin_net.get(item[1]), len(pins))]
            if ties:
                tie = ties[0][1]
                bound[signal] = ("pin", tie[0], tie[1])
                added_loads[pin_net[tie]] += len(pins)
                continue
        # Otherwise the net of that signature with the fewest gates behind
        # it, and of those the nearest. A nearer net deep in a buffered fanout
        # tree costs more delay than the wire from its register. A port's
        # own net comes last, since a port meets logic only through its
        # buffer.
        best = None
        for candidate in cut["candidates"]:
            net = pin_net.get(tuple(candidate))
            if not room(net, len(pins)):
                continue
            places_of_net = [where(name) for name, pin in nets[net] if where(name)]
            if not places_of_net:
                continue
            span = min(distance(place, centre) for place in places_of_net)
            key = (candidate[0] == "", logic_depth(net, nets, places, instance_pins, depth_memo), span)
            if best is None or key < best[0]:
                best = (key, candidate)
        if best is None:
            faults.append(f"cut net {signal[1]} has no old net in the layout with room for "
                          f"{len(pins)} more loads")
            continue
        preferred = best[1]
        bound[signal] = ("pin", preferred[0], preferred[1])
        added_loads[pin_net[tuple(preferred)]] += len(pins)

    def source_of(signal):
        if signal[0] == "cut":
            return list(bound.get(signal, ("missing", signal[1])))
        if signal[0] == "flop":
            spare = flop_spares.get(patch["flops"][signal[1]])
            return ["new", f"eco_flop_{spare[0]}"] if spare else ["missing", signal[1]]
        if signal[0] == "new":
            return list(signal)
        if signal[0] == "constant" and signal[1] == 0:
            ties = sorted((distance(where(t[0]), anchor), t) for pins in cluster_tie.values() for t in pins)
            return ["pin", ties[0][1][0], ties[0][1][1]] if ties else ["missing", "constant 0"]
        return ["missing", f"constant {signal[1]}"]

    # the connections, in the router's terms
    edits = []
    for index, gate in enumerate(builder.gates):
        spare = gate_spares[index]
        if not spare:
            continue
        for pin, source in gate["inputs"].items():
            edits.append((spare[0], pin, source_of(source), f"{gate['kind']} input"))
        edits.append((spare[0], OUTPUT_PIN[gate["kind"]], list(gate["output"]), f"{gate['kind']} output"))
    for register, inputs in flops:
        spare = flop_spares[register["register"]]
        if not spare:
            continue
        for pin, source in inputs.items():
            edits.append((spare[0], pin, source_of(source), f"flop for {register['register']}"))
        clock = flop_clock.get(register["register"])
        if clock:
            edits.append((spare[0], "CLK", ["pin", *clock["pin"]], f"clock from {clock['net']}"))
        edits.append((spare[0], "Q", ["new", f"eco_flop_{spare[0]}"], f"flop for {register['register']}"))
    for connection in connections:
        edits.append((connection["target"][0], connection["target"][1], source_of(connection["source"]),
                      connection["why"]))
    for move in patch["twins"]:
        edits.append((move["load"][0], move["load"][1], ["pin", move["to"][0], move["to"][1]],
                      f"revision bit from {move['from'][0]}"))
    for edit in edits:
        if edit[2][0] == "missing":
            faults.append(f"{edit[0]}/{edit[1]} has no source ({edit[2][1]})")

    write_edits(options.edits, options.patch, edits)
    write_report(options.report, patch, builder, gate_spares, flop_spares, flop_clock, edits, anchor, places)
    print(f"eco_map: {len(builder.gates)} spare gates, {len(flop_spares)} spare flops, "
          f"{len(edits)} connections, {len(patch['twins'])} twin rewires")
    for fault in faults:
        print(f"eco_map: ERROR: {fault}")
    return 1 if faults else 0


def tcl_word(text):
    return "{" + text + "}"


def write_edits(path, patch_path, edits):
    with open(path, "w") as out:
        out.write(f"# Generated by flow/eco/eco_map.py from {patch_path}; do not edit\n")
        out.write("# target instance, target pin, source: the start net on a pin, or a new net\n")
        out.write("set eco_edits {\n")
        for instance, pin, source, _ in edits:
            out.write(f"  {{{tcl_word(instance)} {tcl_word(pin)} {{{' '.join(tcl_word(word) for word in source)}}}}}\n")
        out.write("}\n")


def write_report(path, patch, builder, gate_spares, flop_spares, flop_clock, edits, anchor, places):
    lines = []
    lines.append(f"Changed points: {len(patch['changed'])} of {patch['figures']['points']} "
                 f"({64 * patch['figures']['words']} random patterns)")
    for point in patch["changed"]:
        lines.append(f"  {point['kind']:8} {point['instance']}/{point['pin']}")
    lines.append(f"Added registers: {len(patch['added'])}")
    for register in patch["added"]:
        root = register["clock"]["root"]
        lines.append(f"  {register['register']} ({register['cell']}), clock from {root[0]} {root[1]}")
    lines.append(f"Registers dropped (left in place, unread): {len(patch['removed'])}")
    for name in patch["removed"]:
        lines.append(f"  {name}")
    lines.append(f"Revision bits moved to the twin tie: {len(patch['twins'])} loads")
    for move in patch["twins"]:
        lines.append(f"  {move['load'][0]}/{move['load'][1]}: {move['from'][0]} -> {move['to'][0]}")
    synthesized = [gate for gate in patch["gates"].values() if "cell" in gate]
    lines.append(f"Patch gates of the new netlist: {len(synthesized)}")
    for gate in synthesized:
        lines.append(f"  {gate['instance']} {gate['cell']} {gate['function']}")
    lines.append(f"Spares used, nearest to ({anchor[0]:.1f}, {anchor[1]:.1f}) um first:")
    lines.append(f"  {'spare':24} {'kind':6} {'x um':>9} {'y um':>9}")
    for index, gate in enumerate(builder.gates):
        spare = gate_spares[index]
        if spare:
            lines.append(f"  {spare[0]:24} {gate['kind']:6} {spare[1][0]:9.2f} {spare[1][1]:9.2f}")
    for register, spare in flop_spares.items():
        if spare:
            clock = flop_clock.get(register)
            lines.append(f"  {spare[0]:24} {'dff':6} {spare[1][0]:9.2f} {spare[1][1]:9.2f}")
            lines.append(f"    takes {register}")
            if clock:
                lines.append(f"    clock from {clock['net']}, {clock['distance']:.0f} um away, "
                             f"the nearest net of its clock with room for a load")
            lines.append("    SCD and SCE stay tied, so the flop is out of the scan chain")
    lines.append(f"Connections: {len(edits)}")
    for instance, pin, source, why in edits:
        lines.append(f"  {instance or 'port'}/{pin} <- {' '.join(source[1:]) if source[0] == 'pin' else source[1]}  ({why})")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
