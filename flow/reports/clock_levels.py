#!/usr/bin/env python3
# Clock tree by level from a routed DEF, priced from a power table

import argparse
import collections
import re
import sys

# Output pins of the cells that a clock net can pass through
DRIVER_PINS = {"X", "Y", "GCLK", "Q"}
FLOP = re.compile(r"^sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_")


def fail(message):
    print(f"clock_levels: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    masters = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as layout:
        for line in layout:
            head = line.strip()
            if re.match(r"(COMPONENTS|NETS)\s+\d+\s*;", head):
                section = head.split()[0]
                continue
            if head in ("END COMPONENTS", "END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement += " " + head
            if not head.endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "COMPONENTS":
                component = re.match(r"-\s+(\S+)\s+(\S+)", text)
                if not component:
                    fail(f"{path}: unreadable component: {text[:80]}")
                masters[component.group(1).replace("\\", "")] = component.group(2)
            else:
                name = re.match(r"-\s+(\S+)", text)
                if not name:
                    fail(f"{path}: unreadable net: {text[:80]}")
                body = text.split("+")[0]
                pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
                nets[name.group(1).replace("\\", "")] = pins
    if not masters or not nets:
        fail(f"{path}: no components or no nets")
    return masters, nets


def read_power(path):
    power = {}
    with open(path) as table:
        columns = table.readline().rstrip("\n").split("\t")
        if "instance" not in columns or "total_w" not in columns:
            fail(f"{path}: no instance or total_w column")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                fail(f"{path}:{number}: {len(fields)} fields, {len(columns)} in the header")
            row = dict(zip(columns, fields))
            try:
                power[row["instance"]] = float(row["total_w"]) * 1e3
            except ValueError:
                fail(f"{path}:{number}: total_w is not a number")
    return power


parser = argparse.ArgumentParser(description="Count and price a clock tree by level.")
parser.add_argument("def_file", help="routed DEF of one level")
parser.add_argument("--clock", default="clk", help="clock port")
parser.add_argument("--power", help="the level's power/instances.tsv")
arguments = parser.parse_args()

try:
    masters, nets = read_def(arguments.def_file)
    power = read_power(arguments.power) if arguments.power else None
except OSError as error:
    fail(str(error))

# Net driven by each instance's output pin, and the nets on each port
driven = {}
port_net = None
for net, pins in nets.items():
    for inst, pin in pins:
        if inst == "PIN" and pin == arguments.clock:
            port_net = net
        elif inst != "PIN" and pin in DRIVER_PINS:
            driven.setdefault(inst, []).append(net)
if port_net is None:
    fail(f"no net on port {arguments.clock}")

# Walk the tree from the port, one level per cell passed. A sink is a clock
# pin of a flop, a memory or a block; a buffer or a clock gate is a level of
# its own, and both count into the level's cells and power.
levels = collections.defaultdict(collections.Counter)
level_power = collections.defaultdict(float)
sinks = collections.defaultdict(collections.Counter)
seen = set()
frontier = [port_net]
depth = 1
while frontier:
    following = []
    for net in frontier:
        for inst, pin in nets[net]:
            if inst == "PIN" or pin in DRIVER_PINS or inst in seen or (inst, pin) in seen:
                continue
            master = masters.get(inst)
            if master is None:
                fail(f"{inst} on {net} is not a component")
            if BUFFER.match(master) or CLOCK_GATE.match(master):
                if pin not in ("A", "CLK"):
                    continue
                seen.add(inst)
                levels[depth][master] += 1
                if power is not None:
                    if inst not in power:
                        fail(f"{inst} is not in the power table")
                    level_power[depth] += power[inst]
                following.extend(driven.get(inst, []))
            else:
                # A two-port bank has a clock pin on each port
                seen.add((inst, pin))
                kind = "flop" if FLOP.match(master) else master
                sinks[depth][kind] += 1
    frontier = following
    depth += 1

if not levels:
    fail("no buffer or gate below the clock port")

# Table
print(f"{'level':>5}  {'cells':>5}  {'mW':>7}  {'sinks':>5}  masters")
total_cells = 0
total_mw = 0.0
for depth in sorted(set(levels) | set(sinks)):
    count = sum(levels[depth].values())
    mix = ", ".join(f"{master.replace('sg13g2_', '')} {n}" for master, n in sorted(levels[depth].items()))
    sink_count = sum(sinks[depth].values())
    mw = f"{level_power[depth]:.3f}" if power is not None else "-"
    print(f"{depth:>5}  {count:>5}  {mw:>7}  {sink_count:>5}  {mix}")
    total_cells += count
    total_mw += level_power[depth]
all_sinks = collections.Counter()
for counter in sinks.values():
    all_sinks.update(counter)
print(f"{'all':>5}  {total_cells:>5}  {(f'{total_mw:.3f}' if power is not None else '-'):>7}  "
      f"{sum(all_sinks.values()):>5}  sinks: " + ", ".join(f"{k} {n}" for k, n in sorted(all_sinks.items())))
