#!/usr/bin/env python3
"""Flop and clock gate tables of the whole design for the capture testbench."""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan_shift"))
from trace_chains import BUFFER, FLOP, INVERTER, Module  # noqa: E402

GATE = "sg13g2_slgcp_"
MOST_GATES = 4


class MapError(Exception):
    pass


class Design:
    """The top and its submodules seen as one flat design, a place being a tuple of instance names."""

    def __init__(self, data, top):
        self.modules = {name: Module(name, body) for name, body in data["modules"].items()
                        if "blackbox" not in body.get("attributes", {})}
        self.top = top
        self.kinds = {(): top}

    def module(self, place):
        if place not in self.kinds:
            parent = self.module(place[:-1])
            self.kinds[place] = parent.cells[place[-1]]["type"]
        return self.modules[self.kinds[place]]

    def up(self, place, bit):
        """The bit outside a submodule that drives its input bit, or None at the top."""
        port = self.module(place).input_of_bit[bit]
        if not place:
            return None
        outer = self.module(place[:-1]).cells[place[-1]]
        return place[:-1], outer["connections"][port[0]][port[1]]

    def walk(self, place, bit, stop, what):
        """Back from a bit through buffers, inverters and hierarchy to a cell pin that stop accepts."""
        inverted = False
        passed = []
        for _ in range(100_000):
            module = self.module(place)
            if isinstance(bit, str):
                raise MapError(f"{what}: constant {bit} in {'/'.join(place) or module.name}")
            if bit in module.input_of_bit:
                outside = self.up(place, bit)
                if outside is None:
                    return ("port", module.input_of_bit[bit]), inverted, passed
                place, bit = outside
                continue
            if bit not in module.drivers:
                raise MapError(f"{what}: undriven net in {'/'.join(place) or module.name}")
            cell_name, pin, index = module.drivers[bit]
            cell = module.cells[cell_name]
            kind = cell["type"]
            connections = cell["connections"]
            found = stop(kind, pin)
            if found == "end":
                return ("cell", place + (cell_name,)), inverted, passed
            if found == "pass":
                passed.append(place + (cell_name,))
                bit = connections["CLK"][0]
            elif BUFFER.match(kind):
                bit = connections["A"][0]
            elif INVERTER.match(kind):
                bit = connections["A"][0]
                inverted = not inverted
            elif kind in self.modules:
                place = place + (cell_name,)
                bit = self.modules[kind].outputs[(pin, index)]
            else:
                raise MapError(f"{what}: {kind} {'/'.join(place + (cell_name,))} on the path")
        raise MapError(f"{what}: no end found")

    def cell(self, place):
        return self.module(place[:-1]).cells[place[-1]]

    def leaves(self, place=()):
        """Every leaf cell of the design with its place."""
        for cell_name, cell in self.module(place).cells.items():
            if cell["type"] in self.modules:
                yield from self.leaves(place + (cell_name,))
            else:
                yield place + (cell_name,), cell


def chain_stop(kind, pin):
    return "end" if FLOP.match(kind) and pin == "Q" else None


def clock_stop(kind, pin):
    return "pass" if kind.startswith(GATE) and pin == "GCLK" else None


def reference(place, pin):
    """Hierarchical reference to a pin from the testbench, every name escaped."""
    return "dut." + ".".join(f"\\{name} " for name in place) + "." + pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True, help="the netlists read by the synthesis front end")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chains traced by the scan shift check")
    parser.add_argument("--header", required=True, help="sampling tasks for the testbench")
    parser.add_argument("--table", required=True, help="flop table for $readmemh")
    parser.add_argument("--names", required=True, help="flop and gate names, one a line")
    args = parser.parse_args()

    with open(args.json) as source:
        design = Design(json.load(source), args.top)
    with open(args.chains) as source:
        chains = json.load(source)

    # every gate of the design, whether or not a chain flop sits below it
    gates = {}
    for place, cell in design.leaves():
        if cell["type"].startswith(GATE):
            gates[place] = len(gates)

    # flops in chain order with the inversion from scan_in to each
    problems = []
    flops = []
    for chain in sorted(chains, key=int):
        names = chains[chain]["flops"]
        inverted = False
        previous = ("port", ("scan_in", int(chain)))
        for position, name in enumerate(names):
            place = tuple(name.split("/"))
            cell = design.cell(place)
            owner = place[:-1]
            try:
                source, link_inverted, _ = design.walk(owner, cell["connections"]["SCD"][0], chain_stop,
                                                       f"scan input of {name}")
            except MapError as error:
                problems.append(str(error))
                break
            if source != previous:
                problems.append(f"chain {chain}: {name} follows {source}, not {previous}")
                break
            inverted ^= link_inverted
            previous = ("cell", place)
            flops.append({"place": place, "chain": int(chain), "position": position, "inverted": inverted})

    # clock of each flop, with the gates between it and the clock pin
    for flop in flops:
        cell = design.cell(flop["place"])
        try:
            root, inverted, passed = design.walk(flop["place"][:-1], cell["connections"]["CLK"][0], clock_stop,
                                                 f"clock of {'/'.join(flop['place'])}")
        except MapError as error:
            problems.append(str(error))
            continue
        if root[0] != "port" or root[1][0] not in ("clk", "clk_reg") or inverted:
            problems.append(f"{'/'.join(flop['place'])} is clocked from {root}{' inverted' if inverted else ''}")
            continue
        if len(passed) > MOST_GATES:
            problems.append(f"{'/'.join(flop['place'])} sits below {len(passed)} gates")
            continue
        flop["register_clock"] = root[1][0] == "clk_reg"
        flop["gates"] = [gates[place] for place in passed]

    # clock of each gate, with the gate just above it if any
    gate_clocks = {}
    for place in gates:
        cell = design.cell(place)
        try:
            root, inverted, passed = design.walk(place[:-1], cell["connections"]["CLK"][0], clock_stop,
                                                 f"clock of {'/'.join(place)}")
        except MapError as error:
            problems.append(str(error))
            continue
        if root[0] != "port" or root[1][0] not in ("clk", "clk_reg") or inverted:
            problems.append(f"gate {'/'.join(place)} is clocked from {root}{' inverted' if inverted else ''}")
            continue
        gate_clocks[place] = {"register_clock": root[1][0] == "clk_reg",
                              "upper": gates[passed[0]] if passed else -1}

    if problems:
        for problem in problems[:20]:
            print(f"capture_map: {problem}")
        print(f"MAP FAIL {len(problems)} problems")
        return 1

    # The testbench samples pins through these tasks. Arrays are filled in
    # table order.
    with open(args.header, "w") as header:
        header.write(f"localparam int FLOPS = {len(flops)};\n")
        header.write(f"localparam int GATES = {len(gates)};\n\n")
        header.write("bit flop_q [FLOPS];\nbit flop_d [FLOPS];\nbit gate_enable [GATES];\nbit gate_test [GATES];\n"
                     "bit gate_output [GATES];\nint gate_upper [GATES];\nbit gate_register_clock [GATES];\n\n")
        header.write("task automatic sample_q();\n")
        for index, flop in enumerate(flops):
            header.write(f"  flop_q[{index}] = {reference(flop['place'], 'Q')};\n")
        header.write("endtask\n\ntask automatic sample_d();\n")
        for index, flop in enumerate(flops):
            header.write(f"  flop_d[{index}] = {reference(flop['place'], 'D')};\n")
        header.write("endtask\n\ntask automatic sample_gates();\n")
        for place, index in gates.items():
            header.write(f"  gate_enable[{index}] = {reference(place, 'GATE')};\n")
            header.write(f"  gate_test[{index}] = {reference(place, 'SCE')};\n")
        header.write("endtask\n\ntask automatic sample_gate_outputs();\n")
        for place, index in gates.items():
            header.write(f"  gate_output[{index}] = {reference(place, 'GCLK')};\n")
        header.write("endtask\n\n// gate above each gate (-1 for none) and the root clock of each\n")
        header.write("task automatic map_gates();\n")
        for place, index in gates.items():
            header.write(f"  gate_upper[{index}] = {gate_clocks[place]['upper']};\n")
            header.write(f"  gate_register_clock[{index}] = {int(gate_clocks[place]['register_clock'])};\n")
        header.write("endtask\n")

    # one word a flop: gate indices (16 bits each, 0xffff for none), count,
    # register clock, inversion, position and chain
    with open(args.table, "w") as table:
        for flop in flops:
            indices = flop["gates"] + [0xFFFF] * (MOST_GATES - len(flop["gates"]))
            word = 0
            for index in reversed(indices):
                word = (word << 16) | index
            word = (word << 8) | len(flop["gates"])
            word = (word << 8) | (int(flop["register_clock"]) << 1) | int(flop["inverted"])
            word = (word << 16) | flop["position"]
            word = (word << 8) | flop["chain"]
            table.write(f"{word:032x}\n")

    with open(args.names, "w") as names:
        for index, flop in enumerate(flops):
            names.write(f"flop {index} {'/'.join(flop['place'])}\n")
        for place, index in gates.items():
            names.write(f"gate {index} {'/'.join(place)}\n")

    depth = {}
    for flop in flops:
        depth[len(flop["gates"])] = depth.get(len(flop["gates"]), 0) + 1
    below = ", ".join(f"{count} below {level} gate{'s' if level != 1 else ''}" for level, count in sorted(depth.items()))
    register = sum(flop["register_clock"] for flop in flops)
    lower = sum(clock["upper"] >= 0 for clock in gate_clocks.values())
    register_gates = sum(clock["register_clock"] for clock in gate_clocks.values())
    print(f"MAP PASS {len(flops)} flops on {len(chains)} chains ({register} on clk_reg), "
          f"{len(gates)} clock gates ({lower} below another, {register_gates} on clk_reg), flops {below}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
