#!/usr/bin/env python3
"""Write a copy of a stitched netlist with one scan link swapped between two chains, or cut."""

import argparse
import json
import re
import sys


def find_instance(text, name):
    """Span of the SCD connection of instance name, which is escaped in the netlist when needed."""
    plain = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) is not None
    written = re.escape(name) if plain else re.escape("\\" + name) + r"\s"
    match = re.search(r"^\s*sg13g2_sdf\w+\s+" + written + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        raise SystemExit(f"break_chain: instance {name} not found")
    pin = re.search(r"\.SCD\s*\(([^()]*)\)", match.group(1))
    if not pin:
        raise SystemExit(f"break_chain: instance {name} has no SCD connection")
    start = match.start(1) + pin.start(1)
    return start, match.start(1) + pin.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chains traced by trace_chains.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("--mode", choices=["swap", "cut"], default="swap")
    parser.add_argument("--position", type=int, default=100)
    args = parser.parse_args()

    with open(args.chains) as source:
        chains = json.load(source)
    with open(args.netlist) as source:
        text = source.read()

    # flops of this netlist only, not those inside a tile
    own = {int(index): [flop for flop in chain["flops"] if "/" not in flop]
           for index, chain in chains.items()}
    usable = [index for index in sorted(own) if len(own[index]) > args.position]
    if len(usable) < 2:
        raise SystemExit("break_chain: fewer than two chains long enough")
    first = own[usable[0]][args.position]
    second = own[usable[1]][args.position]

    first_span = find_instance(text, first)
    if args.mode == "cut":
        text = text[:first_span[0]] + "1'b0" + text[first_span[1]:]
        print(f"break_chain: chain {usable[0]} cut before flop {args.position} ({first})")
    else:
        second_span = find_instance(text, second)
        first_net = text[first_span[0]:first_span[1]]
        second_net = text[second_span[0]:second_span[1]]
        edits = sorted([(first_span, second_net), (second_span, first_net)], reverse=True)
        for (start, end), net in edits:
            text = text[:start] + net + text[end:]
        print(f"break_chain: links into flop {args.position} of chains {usable[0]} and {usable[1]} "
              f"swapped ({first}, {second})")

    with open(args.out, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
