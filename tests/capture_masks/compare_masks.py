#!/usr/bin/env python3
"""Unknowns of the simulated patterns against a level's mask lists."""

import argparse
import re
import sys

KINDS = ("capture", "atspeed")
SHOWN = 20
CLOCKS = ("clk", "clk_reg")

PATTERN_LINE = re.compile(r"^pattern (capture|atspeed) (clk|clk_reg) (\d+)$")
MASK_LINE = re.compile(r"^mask (capture|atspeed) (clk|clk_reg) (\S+)$")
SIM_LINES = {
    "PATTERNS": re.compile(r"^PATTERNS (capture|atspeed) (clk|clk_reg) (\d+) loads, (\d+) registers unknown "
                           r"in at least one, at most (\d+) in one, (\d+) in all$"),
    "UNKNOWN": re.compile(r"^UNKNOWN (capture|atspeed) (clk|clk_reg) (\d+) (\d+)$"),
    "GATE": re.compile(r"^GATE (\d+) opened_at (-?\d+) enable_high (\d+) enable_low (\d+) enable_unknown (\d+) "
                       r"clock_unknown (\d+)$"),
    "GATES": re.compile(r"^GATES (\d+) of (\d+) opened, the last at load (-?\d+)$"),
    "OFF_CHAIN": re.compile(r"^OFF_CHAIN (\d+) flops forced unknown through the pulses$"),
    "LOADS": re.compile(r"^LOADS (\d+) load errors (\d+) unload errors (\d+)$"),
    "CAPTURE": re.compile(r"^CAPTURE MASKS DONE$"),
}


class CheckError(Exception):
    pass


def read_masks(path, clocks):
    """The lists of a masks file, a pattern line required once for each of the level's clocks."""
    counts = {}
    lists = {(kind, clock): [] for kind in KINDS for clock in CLOCKS}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = PATTERN_LINE.match(text)
        if match:
            key = (match.group(1), match.group(2))
            if key in counts:
                raise CheckError(f"{path}:{number}: a second pattern line for {' '.join(key)}")
            counts[key] = int(match.group(3))
            continue
        match = MASK_LINE.match(text)
        if match:
            lists[(match.group(1), match.group(2))].append(match.group(3))
            continue
        raise CheckError(f"{path}:{number}: unparsed line: {line}")
    for key in lists:
        if key not in counts and key[1] not in clocks and not lists[key]:
            continue
        if key not in counts:
            raise CheckError(f"{path}: no pattern line for {' '.join(key)}")
        if counts[key] != len(lists[key]):
            raise CheckError(f"{path}: pattern {' '.join(key)} counts {counts[key]} registers, "
                             f"the file has {len(lists[key])} mask lines for it")
        if len(set(lists[key])) != len(lists[key]):
            raise CheckError(f"{path}: pattern {' '.join(key)} names a register twice")
    return lists


def read_names(path):
    flops = {}
    gates = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[0] == "flop":
                flops[int(words[1])] = words[4]
            elif words[0] == "gate":
                gates[int(words[1])] = (words[2], words[3])
    return flops, gates


def read_simulation(path):
    result = {"patterns": {}, "unknown": {}, "gates": {}}
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    for line in lines:
        word = line.split(" ", 1)[0]
        if word not in SIM_LINES:
            continue
        match = SIM_LINES[word].match(line)
        if not match:
            raise CheckError(f"{path}: unparsed result line: {line}")
        values = match.groups()
        if word == "PATTERNS":
            result["patterns"][(values[0], values[1])] = tuple(int(value) for value in values[2:])
        elif word == "UNKNOWN":
            result["unknown"].setdefault((values[0], values[1]), {})[int(values[2])] = int(values[3])
        elif word == "GATE":
            result["gates"][int(values[0])] = tuple(int(value) for value in values[1:])
        elif word == "GATES":
            result["gates_opened"] = tuple(int(value) for value in values)
        elif word == "OFF_CHAIN":
            result["off_chain"] = int(values[0])
        elif word == "LOADS":
            result["loads"] = tuple(int(value) for value in values)
        else:
            result["done"] = True
    for key in ("done", "loads", "gates_opened", "off_chain"):
        if key not in result:
            raise CheckError(f"{path}: the simulation ended without its result lines")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--simulation", required=True, help="the testbench's log")
    parser.add_argument("--names", required=True, help="names of flops and gates from mask_map.py")
    parser.add_argument("--masks", required=True, help="the level's masks file")
    parser.add_argument("--clocks", required=True, help="clock ports of the level, such as clk,clk_reg")
    parser.add_argument("--banks", required=True, help="which bank model ran, for the report")
    parser.add_argument("--report", required=True)
    parser.add_argument("--unknowns", required=True, help="every register seen unknown, for the fault targets")
    args = parser.parse_args()

    failures = []
    lines = []
    try:
        lists = read_masks(args.masks, args.clocks.split(","))
        flops, gates = read_names(args.names)
        simulation = read_simulation(args.simulation)
    except (CheckError, OSError, IndexError, ValueError) as error:
        print(f"capture masks {args.level}: FAIL, {error}")
        return 1
    clocks = args.clocks.split(",")
    on_chains = set(flops.values())

    loads, load_errors, unload_errors = simulation["loads"]
    lines.append(f"Capture masks of {args.level}: {loads} random loads, bank model: {args.banks}")
    lines.append(f"masks file: {args.masks}")
    lines.append(f"flops off the chains forced unknown through the pulses: {simulation['off_chain']}")
    if load_errors or unload_errors:
        failures.append(f"{load_errors} flops held a wrong or unknown loaded bit and {unload_errors} unloaded "
                        "bits differed from their flops")

    # one row a list
    lines.append("")
    lines.append(f"{'pattern':8s} {'clock':8s} {'loads':>6s} {'listed':>7s} {'unknown':>8s} {'listed and':>11s} "
                 f"{'unlisted':>9s} {'most in':>8s} {'mean in':>8s}")
    lines.append(f"{'':8s} {'':8s} {'':>6s} {'':>7s} {'in any':>8s} {'unknown':>11s} {'unknown':>9s} "
                 f"{'one load':>8s} {'one load':>8s}")
    unlisted = []
    seen_unknown = []
    for kind in KINDS:
        for clock in CLOCKS:
            listed = set(lists[(kind, clock)])
            strangers = sorted(name for name in listed if name not in on_chains)
            if strangers:
                failures.append(f"the {kind} {clock} list names {len(strangers)} registers on no chain of the "
                                f"netlist, such as {strangers[0]}")
            if clock not in clocks:
                if listed:
                    failures.append(f"the {kind} {clock} list has {len(listed)} registers, and {args.level} "
                                    f"has no {clock}")
                lines.append(f"{kind:8s} {clock:8s} {'no pin':>6s} {len(listed):7d}")
                continue
            if (kind, clock) not in simulation["patterns"]:
                failures.append(f"no {kind} pattern on {clock} was simulated")
                continue
            patterns, union_count, most, total = simulation["patterns"][(kind, clock)]
            if patterns == 0:
                failures.append(f"no {kind} pattern on {clock} was simulated")
                continue
            unknown = {flops[flop]: count for flop, count in simulation["unknown"].get((kind, clock), {}).items()}
            if len(unknown) != union_count:
                failures.append(f"{kind} {clock}: {len(unknown)} unknown registers listed by the testbench, "
                                f"{union_count} counted")
            seen_unknown += [f"{kind} {clock} {name} {count} {patterns}" for name, count in sorted(unknown.items())]
            missing = sorted(name for name in unknown if name not in listed)
            unlisted += [(kind, clock, name, unknown[name], patterns) for name in missing]
            seen = len(listed & set(unknown))
            lines.append(f"{kind:8s} {clock:8s} {patterns:6d} {len(listed):7d} {len(unknown):8d} {seen:11d} "
                         f"{len(missing):9d} {most:8d} {total / patterns:8.1f}")
    lines.append("")
    lines.append("A pattern masks its whole list, so a list register that was not unknown in a load is lost to "
                 "that load's coverage: the last two columns give the unknowns of a single load.")

    # Standard output shows the first few of each pattern, the report all.
    shown = list(lines)
    if unlisted:
        failures.append(f"{len(unlisted)} registers unloaded unknown and are in no list for their pattern")
        for output in (lines, shown):
            output.append("")
            output.append("unknown and in no list (pattern, clock, register, loads unknown of loads run):")
        for kind, clock, name, count, patterns in unlisted:
            lines.append(f"  {kind} {clock} {name} {count} of {patterns}")
        for kind in KINDS:
            for clock in CLOCKS:
                rows = [row for row in unlisted if row[:2] == (kind, clock)]
                shown += [f"  {row[0]} {row[1]} {row[2]} {row[3]} of {row[4]}" for row in rows[:SHOWN]]
                if len(rows) > SHOWN:
                    shown.append(f"  and {len(rows) - SHOWN} more {kind} {clock} in {args.report}")

    # clock gates
    opened, gate_count, last_load = simulation["gates_opened"]
    if gate_count != len(gates) or len(simulation["gates"]) != len(gates):
        failures.append(f"the testbench reports {gate_count} gates, the netlist has {len(gates)}")
    gate_lines = [""]
    gate_lines.append(f"clock gates that passed a clock edge: {opened} of {gate_count}, the last of them first "
                 f"at load {last_load + 1} of {loads}")
    unknown_enables = [index for index, figures in simulation["gates"].items() if figures[3] or figures[4]]
    gate_lines.append(f"clock gates with an unknown enable or clock at some pulse: {len(unknown_enables)}")
    for index in sorted(unknown_enables)[:SHOWN]:
        _, _, _, unknown, clock_unknown = simulation["gates"][index]
        gate_lines.append(f"  {gates[index][1]}: enable unknown at {unknown} pulses, clock at {clock_unknown}")
    closed = [index for index, figures in sorted(simulation["gates"].items()) if figures[0] < 0]
    for index in closed:
        _, high, low, unknown, _ = simulation["gates"][index]
        clock, name = gates[index]
        pulses = high + low + unknown
        if unknown and not high:
            why = f"enable unknown at {unknown} and low at {low} of {pulses} pulses on {clock}"
        else:
            why = f"enable low at every one of {pulses} pulses on {clock}"
        gate_lines.append(f"  never opened: {name}, {why}")
    lines += gate_lines
    shown += gate_lines

    with open(args.unknowns, "w") as output:
        output.write("".join(f"{line}\n" for line in seen_unknown))
    with open(args.report, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(shown))
    figures = ", ".join(f"{kind} {clock} {len(lists[(kind, clock)])} listed"
                        for kind in KINDS for clock in CLOCKS if clock in clocks)
    if failures:
        for failure in failures:
            print(f"capture masks {args.level}: {failure}")
        print(f"capture masks {args.level}: FAIL, {len(failures)} problems ({figures})")
        return 1
    print(f"capture masks {args.level}: PASS, every unknown unloaded in {loads} loads is in its list, "
          f"{opened} of {gate_count} gates opened ({figures})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
