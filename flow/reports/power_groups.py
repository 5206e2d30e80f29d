#!/usr/bin/env python3
# Power by group from the sign-off's per-instance power table (power/instances.tsv)

import argparse
import math
import re
import sys

TOLERANCE_MW = 0.01
POWER_COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]

FLOP = re.compile(r"^sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
# Release 1.3 named them word[b], later releases g_byte[k].byte_q[b]
STATE_FLOP = re.compile(r"^u_lfg\.g_word\[\d+\]\.(word|g_byte\[\d+\]\.byte_q)\[\d+\]")


def fail(message):
    print(f"power_groups: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def def_masters(path):
    masters = {}
    declared = None
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            if declared is None:
                header = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if header:
                    declared = int(header.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            if line.lstrip().startswith("-"):
                component = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if not component:
                    fail(f"{path}:{number}: unreadable component line")
                masters[component.group(1).replace("\\", "")] = component.group(2)
    if declared is None or len(masters) != declared:
        fail(f"{path}: {len(masters)} components read, {declared} declared")
    return masters


def read_table(path, masters):
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines:
        fail(f"{path}: empty")
    columns = lines[0].split("\t")
    needed = ["instance"] + POWER_COLUMNS
    if masters is None:
        needed.append("cell")
    missing = [name for name in needed if name not in columns]
    if missing:
        fail(f"{path}: no column {', '.join(missing)}")

    rows = []
    seen = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}:{number}: {len(fields)} fields, {len(columns)} in the header")
        row = dict(zip(columns, fields))
        instance = row["instance"]
        if not instance or instance in seen:
            fail(f"{path}:{number}: instance name empty or repeated")
        seen.add(instance)
        try:
            power = {name: float(row[name]) * 1e3 for name in POWER_COLUMNS}
        except ValueError:
            fail(f"{path}:{number}: a power field is not a number")
        if not all(math.isfinite(value) for value in power.values()):
            fail(f"{path}:{number}: a power field is not finite")
        if masters is None:
            cell = row["cell"]
        elif instance in masters:
            cell = masters[instance]
        else:
            fail(f"{path}:{number}: {instance} is not in the DEF")
        if not cell:
            fail(f"{path}:{number}: no cell master")
        rows.append((instance, cell, power))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def group_of(instance, cell):
    # Banks and hardened blocks by master, before any rule on names
    if cell.startswith("RM_IHPSG13_"):
        return f"bank, {cell}"
    if not cell.startswith("sg13g2_"):
        return f"block, {cell}"
    if PHYSICAL.match(cell):
        return "fill and antenna cells"
    if instance.startswith("spare"):
        return "spare cells"

    # The tree builder names its buffers clkbuf_, and these with the clock gates
    # are the drivers of the routed clock nets. Other buffers are not counted.
    if instance.startswith("clkbuf_"):
        return f"clock tree, {cell}"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if FLOP.match(cell):
        if STATE_FLOP.match(instance):
            return "generator state flops"
        return "other flops"
    return "other logic"


ORDER = ["generator state flops", "other flops", "clock tree", "clock gates",
         "other logic", "bank", "block", "spare cells", "fill and antenna cells"]


def sort_key(name):
    for index, prefix in enumerate(ORDER):
        if name.startswith(prefix):
            size = re.search(r"_(\d+)$", name)
            return (index, -int(size.group(1)) if size else 0, name)
    return (len(ORDER), 0, name)


parser = argparse.ArgumentParser(description="Sum a level's instance power by group.")
parser.add_argument("table", help="the level's power/instances.tsv")
parser.add_argument("--def", dest="def_file", help="routed DEF, for a table without cell masters")
parser.add_argument("--block", action="append", default=[], metavar="MASTER=TABLE",
                    help="a hardened block's own power table, to price its instances")
arguments = parser.parse_args()

masters = def_masters(arguments.def_file) if arguments.def_file else None
rows = read_table(arguments.table, masters)

# Sum groups
groups = {name: (0.0, 0) for name in ["generator state flops", "other flops", "clock gates", "other logic"]}
for instance, cell, power in rows:
    name = group_of(instance, cell)
    mw, count = groups.get(name, (0.0, 0))
    groups[name] = (mw + power["total_w"], count + 1)

# The table's own total comes from the parts, so that the group sums are held
# to the internal, switching and leakage columns as well as to the rows.
total = sum(p["internal_w"] + p["switching_w"] + p["leakage_w"] for _, _, p in rows)
summed = sum(mw for mw, _ in groups.values())
if total <= 0:
    fail(f"the table's total is {total:.4f} mW")
if abs(summed - total) > TOLERANCE_MW:
    fail(f"groups sum to {summed:.4f} mW, the table's parts to {total:.4f} mW")

# Table
widths = (40, 8, 7, 9)
rule = "  ".join("=" * width for width in widths)


def line(*cells):
    return "  ".join(f"{cell:{width}}" for cell, width in zip(cells, widths)).rstrip()


print(rule)
print(line("group", "mW", "share", "instances"))
print(rule)
names = sorted(groups, key=sort_key)
trees = [name for name in names if name.startswith("clock tree")]
for name in names:
    mw, count = groups[name]
    print(line(name, f"{mw:.2f}", f"{100 * mw / total:.1f}%", f"{count:,}"))
    if trees and name == trees[-1]:
        mw = sum(groups[tree][0] for tree in trees)
        count = sum(groups[tree][1] for tree in trees)
        print(line("clock tree, all sizes", f"{mw:.2f}", f"{100 * mw / total:.1f}%", f"{count:,}"))
print(line("total of the table", f"{total:.2f}", "100.0%", f"{len(rows):,}"))
print(rule)

# Blocks priced from their own tables
whole = total
for entry in arguments.block:
    master, _, path = entry.partition("=")
    name = f"block, {master}"
    if not path or name not in groups:
        fail(f"--block {entry}: no instances of {master} in the table")
    own = sum(p["total_w"] for _, _, p in read_table(path, None))
    mw, count = groups[name]
    whole += count * own - mw
    print(f"{count} x {master} at {own:.2f} mW of its own table (in this table {mw:.2f} mW)")
if arguments.block:
    print(f"with the blocks priced: {whole:.2f} mW")

print(f"power_groups: PASS, groups sum to {summed:.4f} mW, the table's parts to {total:.4f} mW",
      file=sys.stderr)
