#!/usr/bin/env python3
"""Energy of each capture window and of a full-load cycle, from the timer's window powers."""

import argparse
import statistics
import sys

FUNCTIONAL_PERIOD_NS = 8.5
LEVELS = ["top", "u_tile0", "u_tile1", "u_tile2", "u_tile3"]

# the share of pins with activity that the idle power check also asks for
LEAST_ANNOTATED_PCT = 95.0


def read_power(path):
    windows = {}
    with open(path) as log:
        for line in log:
            words = line.split()
            if not words or words[0] != "POWER":
                continue
            if len(words) != 21 or words[4] != "cells_mw" or words[6] != "banks_mw" \
                    or words[8] != "annotated_pct" or words[10] != "levels" or words[11::2] != LEVELS:
                raise ValueError(f"unparsed line: {line.strip()}")
            windows[int(words[1])] = {
                "cells_mw": float(words[5]),
                "banks_mw": float(words[7]),
                "annotated_pct": float(words[9]),
                "levels_mw": [float(value) for value in words[12::2]],
            }
    return windows


def describe(kind, rows, unit):
    energies = [row["cells_nj"] for row in rows]
    worst = max(rows, key=lambda row: row["cells_nj"])
    banks = statistics.mean(row["banks_nj"] for row in rows)
    levels = [statistics.mean(row["levels_nj"][index] for row in rows) for index in range(len(LEVELS))]
    split = ", ".join(f"{level} {value:.3f}" for level, value in zip(LEVELS, levels))
    clocked = statistics.mean(row["flops_clocked"] for row in rows)
    return (f"{kind}: {len(rows)} {unit}s, {clocked:.0f} flop clock edges a {unit} on average, "
            f"standard cells mean {statistics.mean(energies):.3f} nJ, "
            f"least {min(energies):.3f} nJ, worst {worst['cells_nj']:.3f} nJ (pattern {worst['pattern']}) "
            f"per {unit}; banks mean {banks:.3f} nJ apart; mean by level {split} nJ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--full-load-mw", type=float, required=True)
    parser.add_argument("--full-load-source", required=True)
    parser.add_argument("--full-load-levels", required=True,
                        help="each level's full-load standard-cell power, as 'top MW u_tile0 MW ...'")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        power = read_power(args.power)
    except (OSError, ValueError) as error:
        print(f"capture power: {error}")
        return 1

    rows = []
    problems = []
    with open(args.windows) as listing:
        for line in listing:
            index, kind, pattern, begin_ns, end_ns, _, gates_open, flops_clocked = line.split()
            index = int(index)
            if index not in power:
                problems.append(f"window {index} has no power line")
                continue
            window = power[index]
            if window["annotated_pct"] < LEAST_ANNOTATED_PCT:
                problems.append(f"window {index}: only {window['annotated_pct']}% of the pins have activity")
            length_ns = float(end_ns) - float(begin_ns)
            if length_ns <= 0:
                problems.append(f"window {index} is empty")
                continue
            # mW times ns is pJ
            rows.append({
                "index": index,
                "kind": kind,
                "pattern": int(pattern),
                "length_ns": length_ns,
                "gates_open": int(gates_open),
                "flops_clocked": int(flops_clocked),
                "cells_mw": window["cells_mw"],
                "cells_nj": window["cells_mw"] * length_ns / 1000,
                "banks_nj": window["banks_mw"] * length_ns / 1000,
                "levels_nj": [value * length_ns / 1000 for value in window["levels_mw"]],
            })
    if not rows:
        problems.append("no window priced")
    if problems:
        for problem in problems:
            print(f"capture power: {problem}")
        return 1

    words = args.full_load_levels.split()
    if words[::2] != LEVELS:
        print(f"capture power: unparsed full-load levels: {args.full_load_levels}")
        return 1
    level_full_nj = [float(value) * FUNCTIONAL_PERIOD_NS / 1000 for value in words[1::2]]
    full_nj = args.full_load_mw * FUNCTIONAL_PERIOD_NS / 1000
    lines = ["window kind     pattern  open gates  clocked flops  length ns  cells mW  cells nJ  banks nJ"]
    for row in rows:
        lines.append(f"{row['index']:6d} {row['kind']:8s} {row['pattern']:7d} {row['gates_open']:11d} "
                     f"{row['flops_clocked']:14d} {row['length_ns']:10.3f} {row['cells_mw']:9.4f} "
                     f"{row['cells_nj']:9.4f} {row['banks_nj']:9.4f}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n\n")
        summary = []
        captures = [row for row in rows if row["kind"] == "capture"]
        pairs = [row for row in rows if row["kind"] == "atspeed"]
        if captures:
            summary.append(describe("capture", captures, "pulse"))
        if pairs:
            summary.append(describe("at-speed", pairs, "launch-and-capture pair"))
        summary.append(f"full load: standard cells {args.full_load_mw:.4f} mW x {FUNCTIONAL_PERIOD_NS} ns = "
                       f"{full_nj:.3f} nJ a cycle, from {args.full_load_source}")
        if captures:
            mean = statistics.mean(row["cells_nj"] for row in captures)
            worst = max(row["cells_nj"] for row in captures)
            summary.append(f"capture pulse against a full-load cycle: mean {mean / full_nj:.2f}, "
                           f"worst {worst / full_nj:.2f}")
        if pairs:
            mean = statistics.mean(row["cells_nj"] for row in pairs)
            worst = max(row["cells_nj"] for row in pairs)
            summary.append(f"launch-and-capture pair against two full-load cycles: mean {mean / (2 * full_nj):.2f}, "
                           f"worst {worst / (2 * full_nj):.2f}")
        # A level's static drop follows its own current, so each level's worst
        # window is also held against that level's own full-load cycle
        for kind, chosen, cycles in (("capture pulse", captures, 1), ("launch-and-capture pair", pairs, 2)):
            if not chosen:
                continue
            ratios = {"top": 0.0, "tile": 0.0}
            for row in chosen:
                for level, energy, full in zip(LEVELS, row["levels_nj"], level_full_nj):
                    group = "top" if level == "top" else "tile"
                    ratios[group] = max(ratios[group], energy / (cycles * full))
            summary.append(f"{kind}, worst by level against that level's full-load {'cycle' if cycles == 1 else 'cycles'}: "
                           f"top's own cells {ratios['top']:.2f}, a tile {ratios['tile']:.2f}")
        summary.append("basis: typical corner, routed netlists and parasitics of both levels, zero-delay activity "
                       "without glitches, energy = window's standard-cell power x window's length")
        report.write("\n".join(summary) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
