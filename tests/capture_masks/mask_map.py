#!/usr/bin/env python3
"""Instance, flop, gate and off-chain tables of one level for the capture mask testbench."""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan_shift"))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "capture_power"))
from trace_chains import FLOP  # noqa: E402
from capture_map import GATE, Design, MapError, chain_stop, clock_stop, reference  # noqa: E402

# Inputs that the tester holds through the whole test
HELD = {"rst_n": "1'b1", "rst_reg_n": "1'b1", "test_mode": "1'b1"}
DRIVEN = {"clk": "clk", "clk_reg": "clk_reg", "scan_en": "scan_en", "scan_in": "scan_in"}


def escaped(name):
    return f"\\{name} "


def net_reference(design, place, bit):
    """Hierarchical name of the net that carries bit in the module at place."""
    module = design.module(place)
    netnames = design.netnames[module.name]
    best = None
    for name, item in netnames.items():
        if bit in item["bits"]:
            candidate = (item.get("hide_name", 0), len(item["bits"]) > 1, name)
            if best is None or candidate < best[0]:
                best = (candidate, name, item["bits"].index(bit), len(item["bits"]) > 1)
    if best is None:
        raise MapError(f"no net name for a bit in {'/'.join(place) or module.name}")
    _, name, index, is_bus = best
    path = "dut." + "".join(f"{escaped(part)}." for part in place) + escaped(name)
    return f"{path}[{index}]" if is_bus else path


def loads_of(design, place, bit):
    """Whether anything in the module at place reads bit, or a port carries it out."""
    module = design.module(place)
    if any(value == bit for value in module.outputs.values()):
        return True
    for cell in module.cells.values():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) != "output" and bit in bits:
                return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True, help="the netlists read by the synthesis front end")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chains traced by the scan shift check")
    parser.add_argument("--header", required=True, help="instance and sampling tasks for the testbench")
    parser.add_argument("--names", required=True, help="flop, gate and off-chain names, one a line")
    args = parser.parse_args()

    with open(args.json) as source:
        data = json.load(source)
    design = Design(data, args.top)
    design.netnames = {name: body.get("netnames", {}) for name, body in data["modules"].items()}
    with open(args.chains) as source:
        chains = json.load(source)
    top = design.module(())

    # flops in chain order, with the inversion from scan_in to each
    problems = []
    flops = []
    starts = []
    for chain in sorted(chains, key=int):
        starts.append(len(flops))
        inverted = False
        previous = ("port", ("scan_in", int(chain)))
        for position, name in enumerate(chains[chain]["flops"]):
            place = tuple(name.split("/"))
            cell = design.cell(place)
            try:
                source, link_inverted, _ = design.walk(place[:-1], cell["connections"]["SCD"][0], chain_stop,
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

    # every gate, and every flop off the chains whose output has a load
    on_chains = {flop["place"] for flop in flops}
    gates = []
    off_chain = []
    unloaded = 0
    for place, cell in design.leaves():
        kind = cell["type"]
        if kind.startswith(GATE):
            gates.append(place)
        elif FLOP.match(kind) and place not in on_chains:
            bit = cell["connections"].get("Q", ["0"])[0]
            if isinstance(bit, str) or not loads_of(design, place[:-1], bit):
                unloaded += 1
                continue
            try:
                off_chain.append((place, net_reference(design, place[:-1], bit)))
            except MapError as error:
                problems.append(str(error))

    # clock of each gate
    gate_register_clock = []
    for place in gates:
        try:
            root, _, _ = design.walk(place[:-1], design.cell(place)["connections"]["CLK"][0], clock_stop,
                                     f"clock of {'/'.join(place)}")
        except MapError as error:
            problems.append(str(error))
            continue
        if root[0] != "port" or root[1][0] not in ("clk", "clk_reg"):
            problems.append(f"gate {'/'.join(place)} is clocked from {root}")
            continue
        gate_register_clock.append(root[1][0] == "clk_reg")

    # instance of the level, with every other input driven by the tester
    connections = []
    input_bits = 0
    clocks = []
    for port, item in data["modules"][args.top]["ports"].items():
        width = len(item["bits"])
        if item["direction"] == "output":
            connections.append(f".{port}({'scan_out' if port == 'scan_out' else ''})")
        elif port in DRIVEN:
            connections.append(f".{port}({DRIVEN[port]})")
            if port in ("clk", "clk_reg"):
                clocks.append(port)
        elif port in HELD:
            connections.append(f".{port}({HELD[port]})")
        else:
            connections.append(f".{port}(functional_inputs[{input_bits + width - 1}:{input_bits}])")
            input_bits += width
    if "clk" not in clocks or "scan_en" not in data["modules"][args.top]["ports"]:
        problems.append(f"{args.top} has no clk or no scan_en port")

    if problems:
        for problem in problems[:20]:
            print(f"mask_map: {problem}")
        print(f"MAP FAIL {len(problems)} problems")
        return 1

    with open(args.header, "w") as header:
        header.write(f"// written by tests/capture_masks/mask_map.py from the netlists of {args.top}\n")
        header.write(f"localparam int FLOPS = {len(flops)};\n")
        header.write(f"localparam int GATES = {len(gates)};\n")
        header.write(f"localparam int INPUT_BITS = {max(input_bits, 1)};\n")
        header.write(f"localparam bit HAS_REGISTER_CLOCK = {int('clk_reg' in clocks)};\n")
        header.write(f"localparam int CHAIN_START [CHAINS] = '{{{', '.join(map(str, starts))}}};\n")
        inversions = "".join(str(int(flop["inverted"])) for flop in reversed(flops))
        header.write(f"localparam bit [FLOPS-1:0] FLOP_INVERTED = {len(flops)}'b{inversions};\n\n")
        clocks_of_gates = "".join(str(int(value)) for value in reversed(gate_register_clock))
        header.write(f"localparam bit [GATES-1:0] GATE_REGISTER_CLOCK = {len(gates)}'b{clocks_of_gates};\n\n")
        header.write("logic [INPUT_BITS-1:0] functional_inputs = '0;\n\n")
        header.write(f"{args.top} dut (\n  " + ",\n  ".join(connections) + "\n);\n\n")
        header.write("logic flop_q [FLOPS];\nlogic gate_enable [GATES];\nlogic gate_clock [GATES];\n\n")
        header.write("task automatic sample_q();\n")
        for index, flop in enumerate(flops):
            header.write(f"  flop_q[{index}] = {reference(flop['place'], 'Q')};\n")
        header.write("endtask\n\ntask automatic sample_enables();\n")
        for index, place in enumerate(gates):
            header.write(f"  gate_enable[{index}] = {reference(place, 'GATE')};\n")
        header.write("endtask\n\ntask automatic sample_gate_clocks();\n")
        for index, place in enumerate(gates):
            header.write(f"  gate_clock[{index}] = {reference(place, 'GCLK')};\n")
        header.write("endtask\n\n")
        # A flop off the chains holds what no pattern sets, so its output is
        # forced unknown while the pattern's pulses run.
        header.write(f"localparam int OFF_CHAIN = {len(off_chain)};\n\n")
        header.write("task automatic force_off_chain();\n")
        for _, net in off_chain:
            header.write(f"  force {net} = 1'bx;\n")
        header.write("endtask\n\ntask automatic release_off_chain();\n")
        for _, net in off_chain:
            header.write(f"  release {net};\n")
        header.write("endtask\n")

    with open(args.names, "w") as names:
        for index, flop in enumerate(flops):
            names.write(f"flop {index} {flop['chain']} {flop['position']} {'/'.join(flop['place'])}\n")
        for index, place in enumerate(gates):
            clock = "clk_reg" if gate_register_clock[index] else "clk"
            names.write(f"gate {index} {clock} {'/'.join(place)}\n")
        for place, net in off_chain:
            names.write(f"off_chain {'/'.join(place)}\n")

    print(f"MAP PASS {len(flops)} flops on {len(chains)} chains, {len(gates)} clock gates, "
          f"{len(off_chain)} flops off the chains with a load ({unloaded} without), "
          f"{input_bits} functional input bits, clocks {' '.join(clocks)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
