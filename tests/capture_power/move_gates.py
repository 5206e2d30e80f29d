#!/usr/bin/env python3
"""Write a copy of a netlist in which the clock gates matching a pattern take their clock from another gate."""

import argparse
import fnmatch
import re
import sys

GATE = re.compile(r"(sg13g2_slgcp_\w+\s+)(\\\S+\s|\S+)(\s*\()([^;]*)(\);)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gates", required=True, help="instance name pattern of the gates to move")
    parser.add_argument("--under", required=True, help="instance name of the gate that clocks them")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    statements = {match.group(2).strip().lstrip("\\"): match for match in GATE.finditer(text)}
    if args.under not in statements:
        print(f"move_gates: no gate {args.under}")
        return 1
    output = re.search(r"\.GCLK\s*\(\s*([^()]*?)\s*\)", statements[args.under].group(4))
    if not output:
        print(f"move_gates: {args.under} has no GCLK connection")
        return 1
    clock = output.group(1)

    moved = sorted(name for name in statements if fnmatch.fnmatchcase(name, args.gates) and name != args.under)
    if not moved:
        print(f"move_gates: no gate matches {args.gates}")
        return 1

    # later statements first, so that the earlier spans stay valid
    for name in sorted(moved, key=lambda name: statements[name].start(), reverse=True):
        match = statements[name]
        body, count = re.subn(r"\.CLK\s*\([^()]*\)", f".CLK({clock})", match.group(4))
        if count != 1:
            print(f"move_gates: {name} has no single CLK connection")
            return 1
        text = text[:match.start(4)] + body + text[match.end(4):]

    with open(args.out, "w") as target:
        target.write(text)
    print(f"move_gates: {len(moved)} gates matching {args.gates} clocked from {args.under} ({clock})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
