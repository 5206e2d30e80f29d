#!/usr/bin/env python3
"""Strict antenna check of a routed level: the deck's edits, the markers' report and the fault case."""

import argparse
import collections
import os
import re
import sys
import traceback

import klayout.db as db
import klayout.rdb as rdb

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_TAGS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIA_TAGS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]
RULES = (["Ant.a", "Ant.c"]
         + [f"Ant.{kind}_{metal}" for metal in METALS for kind in "be"]
         + [f"Ant.{kind}_{via}" for via in VIAS for kind in "df"]
         + ["Ant.g", "Ant.h", "Ant.i"])

DIODE_MASTER = "sg13g2_antennanp"

# The strict deck differs from the kit's in exactly these lines. A diode
# counts only on the layers at which it has joined the gate, and never as a
# protection of the whole net.
DECK_EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = ")


class CheckError(Exception):
    pass


# Deck

def check_deck(kit_path, derived_path):
    kit = read_lines(kit_path)
    derived = read_lines(derived_path)
    if len(kit) != len(derived):
        raise CheckError(f"{derived_path} has {len(derived)} lines, the kit's deck {len(kit)}")

    used = collections.Counter()
    for number, (old, new) in enumerate(zip(kit, derived), start=1):
        if old == new:
            continue
        if SCRIPT_DIR.match(old):
            match = re.fullmatch(r"script_dir = '([^']+)'", new)
            if not match or not os.path.isfile(os.path.join(match.group(1), "sg13g2_tech_default.json")):
                raise CheckError(f"line {number}: script_dir does not name the kit's rule folder: {new}")
            used["script_dir"] += 1
            continue
        edits = [edit for edit in DECK_EDITS if edit[0] in old and old.replace(edit[0], edit[1]) == new]
        if len(edits) != 1:
            raise CheckError(f"line {number} changed in a way no edit explains:\n  kit:     {old}\n  derived: {new}")
        used[edits[0][0]] += 1

    expected = ["script_dir"] + [edit[0] for edit in DECK_EDITS]
    wrong = [f"'{key}' {used[key]} times" for key in expected if used[key] != 1]
    if wrong:
        raise CheckError("each edit must change exactly one line of the kit's deck, but: " + ", ".join(wrong))
    print(f"strict deck: {len(expected)} lines changed from the kit's, as expected")


def read_lines(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read().split("\n")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}") from None


# LEF and DEF

Macro = collections.namedtuple("Macro", "size directions")


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = pin = size = None
        directions = {}
        for line in read_lines(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, size, directions = words[1], None, {}
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                directions[pin] = words[1]
            elif name and words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    macros[name] = Macro(size, directions)
                    name = None
    return macros


ORIENTATIONS = {"N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}


def placement(x, y, orientation, size):
    """Transformation of an instance placed by DEF: the location is the corner of the turned outline."""
    turn = ORIENTATIONS[orientation]
    outline = turn * db.DBox(0, 0, size[0], size[1])
    return db.DTrans(x - outline.left, y - outline.bottom) * turn


Component = collections.namedtuple("Component", "name master trans box")


class Design:
    """Components, ports and net connections of a DEF."""

    def __init__(self, path, macros):
        text = "\n".join(read_lines(path))
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if not units:
            raise CheckError(f"{path}: no UNITS line")
        self.units = float(units.group(1))
        self.name = re.search(r"^DESIGN (\S+)", text, re.M).group(1)
        self.macros = macros

        self.components = {}
        for statement in section(text, "COMPONENTS", path):
            words = statement.split()
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not place:
                continue
            name, master = words[1], words[2]
            if master not in macros or not macros[master].size:
                raise CheckError(f"{path}: no LEF size for {master} of {name}")
            trans = placement(int(place.group(1)) / self.units, int(place.group(2)) / self.units,
                              place.group(3), macros[master].size)
            size = macros[master].size
            self.components[name] = Component(name, master, trans, trans * db.DBox(0, 0, size[0], size[1]))

        self.ports = {}
        for statement in section(text, "PINS", path):
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            self.ports[statement.split()[1]] = direction.group(1) if direction else "INPUT"

        self.nets = {}
        self.net_of = {}
        for statement in section(text, "NETS", path):
            head = statement.partition(" + ")[0]
            name = head.split()[1]
            pins = re.findall(r"\( (\S+) (\S+) \)", head)
            self.nets[name] = pins
            for pin in pins:
                self.net_of[pin] = name

        self.index = collections.defaultdict(list)
        for component in self.components.values():
            for key in self.bins(component.box):
                self.index[key].append(component)

    BIN = 20.0

    def bins(self, box):
        for x in range(int(box.left // self.BIN), int(box.right // self.BIN) + 1):
            for y in range(int(box.bottom // self.BIN), int(box.top // self.BIN) + 1):
                yield x, y

    def component_at(self, point):
        key = (int(point.x // self.BIN), int(point.y // self.BIN))
        found = [component for component in self.index.get(key, []) if component.box.contains(point)]
        return min(found, key=lambda component: component.box.area()) if found else None

    def direction(self, instance, pin):
        master = self.macros[self.components[instance].master]
        return master.directions.get(pin, "INPUT")


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no {name} section")
    for statement in match.group(1).split(";"):
        statement = " ".join(statement.split())
        if statement.startswith("- "):
            yield statement


# Gates of the kit's cells

class CellGates:
    """The pin that drives each gate of a kit cell, traced in the cell's own layout from
    GatPoly through Cont to the Metal1 shape that carries the pin's label."""

    def __init__(self, gds_paths):
        self.layout = db.Layout()
        for path in gds_paths:
            if not os.path.isfile(path):
                raise CheckError(f"missing cell layout {path}")
            self.layout.read(path)
        self.gates = {}

    def pin_at(self, master, point):
        if master not in self.gates:
            self.gates[master] = self.trace(master)
        gates = self.gates[master]
        if not gates:
            return None
        spot = point.to_itype(self.layout.dbu)
        inside = [pin for polygon, pin in gates if polygon.inside(spot)]
        return inside[0] if inside else "?"

    def trace(self, master):
        if not self.layout.has_cell(master):
            return []
        cell = self.layout.cell(master)

        def region(layer, datatype):
            return db.Region(cell.begin_shapes_rec(self.layout.layer(layer, datatype))).merged()

        poly, active, contact, metal = region(5, 0), region(1, 0), region(6, 0), region(8, 0)
        labels = db.Texts(cell.begin_shapes_rec(self.layout.layer(8, 25)))
        gates = []
        for gate in (poly & active).each():
            wire = poly.interacting(db.Region(gate))
            pads = metal.interacting(contact.interacting(wire))
            names = sorted({label.string for label in labels.interacting(pads).each()} - {"VDD", "VSS"})
            gates.append((gate, "/".join(names) or "internal"))
        return gates


# Markers

Marker = collections.namedtuple("Marker", "rule center ratio layers instance master pin net")


def rule_ratio(rule, values):
    """The cumulative ratio that a rule compares, summed from the deck's per-layer values."""
    match = re.fullmatch(r"Ant\.[be]_(\w+)", rule)
    if match and match.group(1) in METALS:
        tags = METAL_TAGS[:METALS.index(match.group(1)) + 1]
    else:
        match = re.fullmatch(r"Ant\.[df]_(\w+)", rule)
        if not match or match.group(1) not in VIAS:
            return None
        tags = VIA_TAGS[:VIAS.index(match.group(1)) + 1]
    if not all(tag in values for tag in tags):
        return None
    return sum(values[tag] for tag in tags)


def read_markers(path, top_cell):
    database = rdb.ReportDatabase("antenna")
    try:
        database.load(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}") from None
    if database.top_cell_name != top_cell:
        raise CheckError(f"{path} is a report of {database.top_cell_name}, not {top_cell}")
    categories = {category.rdb_id(): category.name().strip("'") for category in database.each_category()}
    missing = [rule for rule in RULES if rule not in categories.values()]
    if missing:
        raise CheckError(f"{path} lacks {len(missing)} of the deck's {len(RULES)} rules "
                         f"({', '.join(missing[:4])}), so the run did not complete")

    to_top = {}

    def transformations(cell_id):
        if cell_id not in to_top:
            cell = database.cell_by_id(cell_id)
            references = list(cell.each_reference())
            if cell.name() == top_cell:
                to_top[cell_id] = [db.DCplxTrans()]
            elif not references:
                raise CheckError(f"{path}: cell {cell.name()} holds markers but is not placed in {top_cell}")
            else:
                to_top[cell_id] = [outer * reference.trans for reference in references
                                   for outer in transformations(reference.parent_cell_id)]
        return to_top[cell_id]

    markers = []
    for item in database.each_item():
        rule = categories[item.category_id()]
        values = {}
        shapes = []
        for value in item.each_value():
            if value.is_float() and value.tag_id:
                values[database.tag_name(value.tag_id)] = value.float()
            elif value.is_polygon():
                shapes.append(value.polygon().bbox())
            elif value.is_box():
                shapes.append(value.box())
            elif value.is_edge_pair():
                shapes.append(value.edge_pair().bbox())
        if not shapes:
            raise CheckError(f"{path}: a marker of {rule} has no shape")
        box = db.DBox()
        for shape in shapes:
            box += shape
        for trans in transformations(item.cell_id()):
            layers = {layer: values.get(tag, 0.0) for layer, tag in zip(METALS + VIAS, METAL_TAGS + VIA_TAGS)}
            markers.append((rule, (trans * box).center(), rule_ratio(rule, values), layers))
    return markers


def locate(design, point, blocks, cells):
    """Instance, master, pin and net at a point of a level, followed into placed blocks."""
    component = design.component_at(point)
    if component is None:
        return "-", "-", "-", "-"
    if component.master in blocks:
        inner = blocks[component.master]
        instance, master, pin, net = locate(inner, component.trans.inverted() * point, {}, cells)
        net = f"{component.name}/{net}" if net != "-" else "-"
        return f"{component.name}/{instance}", master, pin, net
    pin = cells.pin_at(component.master, component.trans.inverted() * point)
    if pin is None:
        return component.name, component.master, "(inside)", "-"
    return component.name, component.master, pin, design.net_of.get((component.name, pin), "-")


def describe_net(design, blocks, net):
    """Driver, loads and diodes of a net, followed across the edge of a placed block."""
    block_name = net.split("/", 1)[0]
    if "/" not in net or block_name not in design.components:
        return describe_pins(design, net, "", "top" if blocks else "tile")
    inner_net = net.split("/", 1)[1]
    inner = blocks[design.components[block_name].master]
    lines = describe_pins(inner, inner_net, f"{block_name}/", "tile")
    for instance, pin in inner.nets.get(inner_net, []):
        if instance == "PIN":
            outer = design.net_of.get((block_name, pin), "-")
            lines.append(f"  crosses the tile's edge at {block_name}/{pin} to the top's net {outer}")
            lines += describe_pins(design, outer, "", "top", skip=(block_name, pin))
    return lines


def describe_pins(design, net, prefix, side, skip=None):
    drivers, loads, diodes = [], [], []
    for instance, pin in design.nets.get(net, []):
        if (instance, pin) == skip:
            continue
        if instance == "PIN":
            (drivers if design.ports.get(pin) == "INPUT" else loads).append(f"port {pin}")
            continue
        master = design.components[instance].master if instance in design.components else "?"
        name = f"{prefix}{instance}/{pin} ({master})"
        if master == DIODE_MASTER:
            diodes.append(name)
        elif design.direction(instance, pin) == "OUTPUT":
            drivers.append(name)
        else:
            loads.append(name)
    lines = [f"  {side} side: driver {', '.join(drivers) or 'none'}, {len(loads)} loads, {len(diodes)} diodes"]
    for label, names in (("loads", loads), ("diodes", diodes)):
        if names:
            lines.append(f"    {label}: {', '.join(names[:6])}{' and more' if len(names) > 6 else ''}")
    return lines


def report(arguments):
    if arguments.deck_status != 0:
        raise CheckError(f"the deck exited with {arguments.deck_status} (see {arguments.log})")
    if not os.path.isfile(arguments.rdb):
        raise CheckError(f"the deck wrote no report {arguments.rdb}")
    markers = read_markers(arguments.rdb, arguments.level)
    if not markers:
        return [f"Result: PASS, no marker of any of the deck's {len(RULES)} rules"], 0

    macros = read_lefs(arguments.lef)
    design = Design(arguments.def_file, macros)
    blocks = {}
    for block in arguments.block:
        master, _, path = block.partition("=")
        blocks[master] = Design(path, macros)
    cells = CellGates(arguments.cells)
    located = [Marker(rule, center, ratio, layers, *locate(design, center, blocks, cells))
               for rule, center, ratio, layers in markers]
    nets = sorted({marker.net for marker in located})
    lines = [f"Result: FAIL, {len(located)} markers on {len(nets)} nets", ""]

    counts = collections.Counter(marker.rule for marker in located)
    lines.append(f"{'rule':16} markers")
    lines += [f"{rule:16} {counts[rule]}" for rule in RULES if counts[rule]]
    lines += [f"The other {len(RULES) - len(counts)} rules have no marker.", ""]

    lines.append("Markers (the gate's center in um, and the ratio that the rule compares)")
    lines.append(f"{'rule':16} {'x':>10} {'y':>10}  {'instance':36} {'cell':22} {'pin':5} {'net':36} ratio")
    for marker in sorted(located, key=lambda marker: (RULES.index(marker.rule), marker.net, marker.center.x)):
        ratio = f"{marker.ratio:.1f}" if marker.ratio is not None else "not given"
        lines.append(f"{marker.rule:16} {marker.center.x:10.3f} {marker.center.y:10.3f}  "
                     f"{marker.instance:36} {marker.master:22} {marker.pin:5} {marker.net:36} {ratio}")
    lines.append("")

    lines.append("Nets, with the ratio that each layer adds before a diffusion joins the gate")
    for net in nets:
        layers = {}
        for marker in located:
            if marker.net == net:
                for layer, value in marker.layers.items():
                    layers[layer] = max(layers.get(layer, 0.0), value)
        gathered = ", ".join(f"{layer} {value:.1f}" for layer, value in layers.items() if value > 0)
        lines.append(f"{net}: {gathered or 'the deck gave no values'}")
        if net != "-":
            lines += describe_net(design, blocks, net)
    return lines, 1


# Fault

PORT_DIODE = re.compile(r"port_diode_\d+")


def port_diodes(design, port):
    net = design.net_of.get(("PIN", port))
    return net, [instance for instance, _ in design.nets.get(net, []) if PORT_DIODE.fullmatch(instance)]


def fault(arguments):
    design = Design(arguments.def_file, read_lefs(arguments.lef))
    if arguments.input is None:
        diodes = sorted(name for name in design.components if PORT_DIODE.fullmatch(name))
        if not diodes:
            raise CheckError(f"{design.name} has no port diodes")
        label = f"all {len(diodes)} port diodes"
    else:
        if design.ports.get(arguments.input) != "INPUT":
            raise CheckError(f"{design.name} has no input {arguments.input}")
        net, diodes = port_diodes(design, arguments.input)
        if len(diodes) != 1:
            raise CheckError(f"input {arguments.input} has {len(diodes)} port diodes, not one")
        label = f"{diodes[0]} of net {net}"

    layout = db.Layout()
    layout.read(arguments.top_gds)
    remove_instances(layout, design.name, {name: design.components[name].trans for name in diodes},
                     arguments.top_gds)
    layout.write(arguments.output)
    print(f"removed {label} from {design.name} in a copy of {arguments.top_gds}: {arguments.output}")


def remove_instances(layout, cell_name, expected, source):
    cell = layout.cell(cell_name)
    if cell is None:
        raise CheckError(f"{source} has no cell {cell_name}")
    found = collections.defaultdict(list)
    for instance in cell.each_inst():
        for value in dict(layout.properties(instance.prop_id)).values():
            if value in expected:
                found[value].append(instance)
    for name, trans in expected.items():
        if len(found[name]) != 1:
            raise CheckError(f"{cell_name} in {source} holds {len(found[name])} instances named {name}")
        placed = found[name][0].dcplx_trans.s_trans()
        if placed.rot != trans.rot or (placed.disp - trans.disp).length() > 0.001:
            raise CheckError(f"{name} is at {placed} in {source} but at {trans} by the DEF")
    for instances in found.values():
        instances[0].delete()


# Fault net

Listed = collections.namedtuple("Listed", "rule instance net ratio")


def read_report(path):
    """Markers of a level's report as written above, checked against its result line."""
    lines = read_lines(path)
    results = [line for line in lines if line.startswith("Result: ")]
    if len(results) != 1:
        raise CheckError(f"{path} has {len(results)} result lines, not one")
    if results[0].startswith("Result: PASS"):
        return []
    counted = re.fullmatch(r"Result: FAIL, (\d+) markers on \d+ nets", results[0])
    if not counted:
        raise CheckError(f"{path} was not judged ({results[0]})")

    headings = [number for number, line in enumerate(lines) if line.startswith("Markers (")]
    if len(headings) != 1:
        raise CheckError(f"{path} has no table of markers")
    listed = []
    for line in lines[headings[0] + 2:]:
        if not line:
            break
        words = line.split()
        if len(words) < 8 or not words[0].startswith("Ant."):
            raise CheckError(f"{path}: cannot read the marker line '{line}'")
        try:
            ratio = float(words[7]) if len(words) == 8 else None
        except ValueError:
            raise CheckError(f"{path}: cannot read the ratio of '{line}'") from None
        listed.append(Listed(words[0], words[3], words[6], ratio))
    if len(listed) != int(counted.group(1)):
        raise CheckError(f"{path} lists {len(listed)} markers but counts {counted.group(1)}")
    return listed


def input_ratios(listed, design):
    """The highest metal ratio of each tile input, by tile instance."""
    inputs = {design.net_of[("PIN", port)]: port for port, direction in design.ports.items()
              if direction == "INPUT" and ("PIN", port) in design.net_of}
    ratios = collections.defaultdict(dict)
    for marker in listed:
        block, _, net = marker.net.partition("/")
        if not marker.rule.startswith("Ant.b_") or marker.ratio is None:
            continue
        if not re.fullmatch(r"u_tile\d+", block) or net not in inputs:
            continue
        port = inputs[net]
        ratios[port][block] = max(ratios[port].get(block, 0.0), marker.ratio)
    return ratios


def choose(arguments):
    listed = read_report(arguments.report)
    design = Design(arguments.def_file, read_lefs(arguments.lef))

    # Only the metal rule ranks, because the via rule has its own, far lower
    # limit and a via ratio is not comparable with a metal one
    ratios = input_ratios(listed, design)
    if not ratios:
        raise CheckError(f"{arguments.report} has no metal marker on a tile input "
                         f"({len(listed)} markers in all), so no input breaks the limit without its diode")
    ranking = sorted(ratios, key=lambda port: (-max(ratios[port].values()), port))

    lines = [f"Tile inputs over the limit without their port diodes, from {arguments.report}", "",
             f"{'rank':>4}  {'input':24} {'ratio':>7}  instances"]
    for rank, port in enumerate(ranking, start=1):
        instances = sorted(ratios[port].items(), key=lambda item: -item[1])
        spread = ", ".join(f"{block} {ratio:.1f}" for block, ratio in instances)
        lines.append(f"{rank:4}  {port:24} {instances[0][1]:7.1f}  {spread}")
    with open(arguments.ranking, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))
    if len(ranking) > 5:
        print(f"      and {len(ranking) - 5} more in {arguments.ranking}")

    port = ranking[0]
    block, ratio = max(ratios[port].items(), key=lambda item: item[1])
    net, diodes = port_diodes(design, port)
    if len(diodes) != 1:
        raise CheckError(f"the highest input {port} has {len(diodes)} port diodes, not one")

    # The query's ratio is the one without this diode alone only if no other
    # input's diode can join the net. The top may join the same input of
    # several tiles, which both copies leave without a diode.
    others = other_inputs(arguments.top_def, design, port)
    if others:
        raise CheckError(f"the top joins {port} to the tile inputs {', '.join(sorted(others)[:4])}, "
                         f"so its ratio without all port diodes is not its ratio without its own")
    with open(arguments.output, "w", encoding="utf-8") as handle:
        handle.write(f"input {port}\nnet {net}\ninstance {block}\nratio {ratio:.1f}\ndiode {diodes[0]}\n")
    print(f"antenna fault: chose {port} ({block}/{net}, ratio {ratio:.1f}, {diodes[0]})")


def other_inputs(path, tile, port):
    """Tile inputs other than PORT on the top's nets into PORT of any tile instance."""
    text = "\n".join(read_lines(path))
    instances = set(re.findall(rf"^ *- (\S+) {re.escape(tile.name)} ", text, re.M))
    if not instances:
        raise CheckError(f"{path} places no {tile.name}")
    others = set()
    for statement in section(text, "NETS", path):
        pins = re.findall(r"\( (\S+) (\S+) \)", statement.partition(" + ")[0])
        if any(instance in instances and pin == port for instance, pin in pins):
            others |= {f"{instance}/{pin}" for instance, pin in pins
                       if instance in instances and pin != port and tile.ports.get(pin) == "INPUT"}
    return others


def confirm(arguments):
    chosen = dict(line.split(" ", 1) for line in read_lines(arguments.chosen) if line)
    if not {"input", "net", "instance", "ratio"} <= chosen.keys():
        raise CheckError(f"{arguments.chosen} does not name the chosen input")
    net = f"{chosen['instance']}/{chosen['net']}"
    listed = read_report(arguments.report)
    if not listed:
        raise CheckError(f"the check passed without the port diode of {net}")
    ratios = [marker.ratio for marker in listed
              if marker.net == net and marker.rule.startswith("Ant.b_") and marker.ratio is not None]
    if not ratios:
        others = sorted({marker.net for marker in listed})
        raise CheckError(f"no metal marker on {net}, only {len(listed)} on {', '.join(others[:4])}")
    if abs(max(ratios) - float(chosen["ratio"])) > 0.05:
        raise CheckError(f"{net} has ratio {max(ratios):.1f} without its own diode but {chosen['ratio']} "
                         f"without all port diodes, so the query did not measure it alone")
    print(f"antenna fault: PASS, the check fails with {len(ratios)} markers on {net} "
          f"at ratio {max(ratios):.1f} (query {chosen['ratio']}), {len(listed)} markers in all")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    deck = commands.add_parser("deck", help="check the strict deck against the kit's")
    deck.add_argument("kit")
    deck.add_argument("derived")

    level = commands.add_parser("report", help="read a run's markers and write the level's report")
    level.add_argument("--level", required=True)
    level.add_argument("--gds", required=True)
    level.add_argument("--def", dest="def_file", required=True)
    level.add_argument("--lef", nargs="+", required=True)
    level.add_argument("--cells", nargs="+", required=True)
    level.add_argument("--block", action="append", default=[], help="MASTER=DEF of a placed block")
    level.add_argument("--deck", required=True)
    level.add_argument("--rdb", required=True)
    level.add_argument("--log", required=True)
    level.add_argument("--deck-status", type=int, required=True)
    level.add_argument("--seconds", type=int, required=True)
    level.add_argument("--threads", type=int, required=True)
    level.add_argument("--output", required=True)

    copy = commands.add_parser("fault", help="a copy of the top's GDS without port diodes of the tile")
    copy.add_argument("--input", help="the tile input whose port diode is removed, every one without it")
    copy.add_argument("--def", dest="def_file", required=True)
    copy.add_argument("--lef", nargs="+", required=True)
    copy.add_argument("--top-gds", required=True)
    copy.add_argument("--output", required=True)

    pick = commands.add_parser("choose", help="the tile input with the highest ratio in a report")
    pick.add_argument("--report", required=True)
    pick.add_argument("--def", dest="def_file", required=True)
    pick.add_argument("--lef", nargs="+", required=True)
    pick.add_argument("--top-def", required=True)
    pick.add_argument("--ranking", required=True)
    pick.add_argument("--output", required=True)

    final = commands.add_parser("confirm", help="a marker on the chosen net in a report")
    final.add_argument("--report", required=True)
    final.add_argument("--chosen", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "deck":
            check_deck(arguments.kit, arguments.derived)
        elif arguments.command == "fault":
            fault(arguments)
        elif arguments.command == "choose":
            choose(arguments)
        elif arguments.command == "confirm":
            confirm(arguments)
        else:
            return write_report(arguments)
    except CheckError as error:
        print(f"antenna: FAIL, {error}", file=sys.stderr)
        return 2
    return 0


def write_report(arguments):
    header = [f"Strict antenna check of {arguments.level}", "",
              f"Layout: {arguments.gds} (top cell {arguments.level})",
              f"Placements: {arguments.def_file}",
              f"Deck: {arguments.deck}, {arguments.seconds} s at {arguments.threads} threads, "
              f"exit {arguments.deck_status}", ""]
    try:
        lines, status = report(arguments)
    except CheckError as error:
        lines, status = [f"Result: FAIL, not judged: {error}"], 2
    except Exception as error:
        traceback.print_exc()
        lines, status = [f"Result: FAIL, not judged: the report crashed ({type(error).__name__}: {error})"], 2
    with open(arguments.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(header + lines) + "\n")
    print("\n".join([header[0], header[4]] + lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
