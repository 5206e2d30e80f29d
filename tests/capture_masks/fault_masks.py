#!/usr/bin/env python3
"""Write a faulty copy of a masks file: one unknown register left out, or another clock's list."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from compare_masks import CLOCKS, KINDS, CheckError, read_masks  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", required=True, choices=["left-out", "clock"])
    parser.add_argument("--masks", required=True)
    parser.add_argument("--unknowns", required=True, help="registers that a run unloaded unknown")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lists = read_masks(args.masks, CLOCKS)
    except CheckError as error:
        raise SystemExit(f"fault_masks: {error}")

    # the register unknown in the most at-speed loads on clk
    if args.fault == "left-out":
        candidates = []
        with open(args.unknowns) as source:
            for line in source:
                kind, clock, name, count, _ = line.split()
                if (kind, clock) == ("atspeed", "clk") and name in lists[(kind, clock)]:
                    candidates.append((-int(count), name))
        if not candidates:
            raise SystemExit("fault_masks: no listed register unloaded unknown at speed on clk")
        name = min(candidates)[1]
        lists[("atspeed", "clk")].remove(name)
        note = f"atspeed clk list without {name}, unknown in {-min(candidates)[0]} loads"
    else:
        lists[("atspeed", "clk")] = list(lists[("atspeed", "clk_reg")])
        note = "the atspeed clk_reg list given for the atspeed clk pattern"

    with open(args.out, "w") as output:
        output.write(f"# written by tests/capture_masks/fault_masks.py from {args.masks}: {note}\n")
        for kind in KINDS:
            for clock in CLOCKS:
                output.write(f"pattern {kind} {clock} {len(lists[(kind, clock)])}\n")
        for kind in KINDS:
            for clock in CLOCKS:
                output.write("".join(f"mask {kind} {clock} {name}\n" for name in lists[(kind, clock)]))
    print(f"fault_masks: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
