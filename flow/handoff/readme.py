"""Checks a level's collected hand-off views and writes their README.txt."""

import re
import subprocess
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "shift", "capture", "atspeed"]
TEST_MODES = ["shift", "capture", "atspeed"]


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True)
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def rows(level, layout):
    if level == "mce_top":
        gds = "layout, merged with the cells', banks' and tile's layouts"
    else:
        gds = "layout, merged with the cells' layouts"
    found = [
        (f"{level}.gds", gds, "", "", f"{layout}/final.gds"),
        (f"{level}.lef", "abstract: outline, pins, obstructions, supply pins", "", "", f"{layout}/{level}.lef"),
        (f"{level}.v", "netlist", "", "", f"{layout}/final.v"),
        (f"{level}.pwr.v", "netlist with supply connections, without fill cells", "", "",
         f"{layout}/final.odb"),
        (f"{level}.capture.txt", "registers to mask after capture, scan_en arrivals", "slow_1p08V_125C",
         "capture", f"{layout}/final.odb"),
    ]
    if level == "mce_top":
        found.append((f"{level}.atspeed.txt", "registers to mask after an at-speed pattern, scan_en arrivals",
                      "slow_1p08V_125C", "atspeed", f"{layout}/final.odb, final.v and the tile's final.v"))
    else:
        found.append((f"{level}.atspeed.txt", "scan_en arrivals", "slow_1p08V_125C", "atspeed",
                      f"{layout}/final.odb"))
    found.append((f"{level}.masks.txt", "registers to mask on unload, by pattern (capture, atspeed) and clock",
                  "", "capture, atspeed", f"{layout}/final.v" + (" and the tile's final.v" if level == "mce_top" else "")))
    for corner in CORNERS:
        role = corner.split("_")[0]
        found.append((f"{level}_{role}.lib", "timing model", corner, "func", f"{layout}/{level}_{role}.lib"))
    for mode in TEST_MODES:
        for corner in CORNERS:
            role = corner.split("_")[0]
            found.append((f"{level}_{mode}_{role}.lib", "timing model", corner, mode,
                          f"{layout}/{level}_{mode}_{role}.lib"))
    for corner in CORNERS:
        role = corner.split("_")[0]
        found.append((f"{level}_{role}.spef", "parasitics", corner, "", f"{layout}/final_{role}.spef"))
    for mode in MODES:
        found.append((f"{level}.{mode}.sdc", "constraints as the sign-off reads them", "", mode,
                      f"constraints/{level}.{mode}.sdc"))
        for corner in CORNERS:
            role = corner.split("_")[0]
            found.append((f"{level}.{mode}.{role}.sdc", "constraints with the reference pins named", corner,
                          mode, f"{level}.{mode}.sdc on {layout}/final.odb and final_{role}.spef"))
    return found


def check(level, folder, table):
    faults = []
    for name, *_ in table:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"{name} is missing or empty")
    if faults:
        return faults

    abstract = (folder / f"{level}.lef").read_text()
    for use in ["POWER", "GROUND"]:
        if f"USE {use} ;" not in abstract:
            faults.append(f"{level}.lef has no {use.lower()} pin")
    if not re.search(r"^\s*OBS\b", abstract, re.MULTILINE):
        faults.append(f"{level}.lef has no obstructions")

    for mode in TEST_MODES:
        for corner in CORNERS:
            role = corner.split("_")[0]
            name = f"{level}_{mode}_{role}.lib"
            with open(folder / name) as view:
                head = view.read(400)
            if f"library ({level}_{mode}_{role})" not in head:
                faults.append(f"{name} is not the {mode} model of {level} at {corner}")

    masks = (folder / f"{level}.masks.txt").read_text().splitlines()
    for kind in ["capture", "atspeed"]:
        for clock in ["clk", "clk_reg"] if level == "mce_top" else ["clk"]:
            stated = [line.split()[3] for line in masks if line.split()[:3] == ["pattern", kind, clock]]
            listed = sum(1 for line in masks if line.split()[:3] == ["mask", kind, clock])
            if len(stated) != 1 or int(stated[0]) != listed:
                faults.append(f"{level}.masks.txt does not state its {kind} list on {clock} once, "
                              f"with as many registers as it lists")

    supplied = (folder / f"{level}.pwr.v").read_text()
    if not re.search(r"\.VDD\(VDD\)", supplied) or not re.search(r"\.VSS\(VSS\)", supplied):
        faults.append(f"{level}.pwr.v has no supply connections")
    if "sg13g2_fill_" in supplied:
        faults.append(f"{level}.pwr.v still holds fill cells")

    for mode in MODES:
        first = (folder / f"{level}.{mode}.sdc").read_text().splitlines()[0]
        if first != "set ::clock_tree_built 1":
            faults.append(f"{level}.{mode}.sdc does not begin with the clock tree flag")
        for corner in CORNERS:
            name = f"{level}.{mode}.{corner.split('_')[0]}.sdc"
            text = (folder / name).read_text()
            if "-reference_pin" not in text:
                faults.append(f"{name} names no reference pin")
            if "sdc.tcl" in text or "at_mean_arrival" in text:
                faults.append(f"{name} still needs the sign-off's helper")
    return faults


def write(level, layout, folder, table):
    widths = [max(len(row[column]) for row in table) for column in range(5)]
    headings = ["file", "holds", "corner", "mode", "source"]
    widths = [max(width, len(heading)) for width, heading in zip(widths, headings)]
    lines = [f"{level} hand-off views", "", f"Commit: {commit()}", f"Layout: {layout}", ""]
    for row in [headings, ["-" * width for width in widths]] + [list(row) for row in table]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    lines += ["", """\
The timing models are written one corner a session from the routed layout
and its extracted parasitics, with the constraints of their mode less the
driving cells, which would otherwise be counted into every arc. The shift
models hold scan_en, test_mode and the resets high, as the shift
constraints do, so those pins have no arcs there. The capture models hold
scan_en low and test_mode and the resets high, as the capture constraints
do, and time the one capture pulse of a stuck-at pattern at 25 MHz. The
at-speed models hold the same pins as the capture models and time the
launch and capture pulses at the functional periods. Each mode has its own
models, even where two modes give the same arcs."""]
    if level == "mce_top":
        lines += ["", """\
The kit has no -40 C view of the banks, so the fast corner times them with
their -55 C view, and figures at that corner are estimates. The kit's
extraction rules are nominal. The top's parasitics scale their capacitance
by 1.12 at the slow corner and by 0.88 at the fast one, as the tile's do.
The tiles enter as their own views of the same mode, which are in
../mce_tile.

The constraints bound the paths from rst_n and rst_reg_n with set_max_delay
-ignore_clock_latency. A Liberty setup arc can only count from the clock
pin, so the model's arcs at these two pins are smaller by the clock latency
of their synchronizers. The chip must time these inputs against the bounds
in the constraints rather than against the arcs.

In capture the tester pulses clk or clk_reg, never both in one cycle. The
constraints bound the paths between the two clocks by half the tester
period and give them no hold check, so the capture models have no arcs
between clk and clk_reg. An at-speed pattern also pulses one clock only,
and the at-speed constraints bound those paths by the compute period, with
no hold check.

mce_top.atspeed.txt lists the registers that may capture an unknown in an
at-speed pattern, for the top and for each tile instance, with the rule by
which they were found. It is traced on the netlists of the top and the
tile, linked flat.

mce_top.masks.txt is the list for the tester, one line a register, by the
kind of pattern (capture for one pulse, atspeed for a launch and capture
pair) and the pulsed clock. A "pattern" line gives each list's length, so an
empty list is stated rather than left out."""]
    else:
        lines += ["", """\
The kit's extraction rules are nominal. The tile's parasitics scale their
capacitance by 1.12 at the slow corner and by 0.88 at the fast one."""]
    lines += ["", """\
The constraint files named by a mode alone source /opt/signoff/sdc.tcl,
which counts every port budget from the register whose clock arrival is
nearest the mean. The files named by a corner too were read on the routed
layout with that corner's parasitics and written back with those registers
named as reference pins. They need nothing else, and time every port path
as the source does.

The netlist with supply connections is meant for the chip's LVS and power
checks. Fill cells hold no devices and are left out of it, while antenna
diodes and tie cells stay."""]
    (folder / "README.txt").write_text("\n".join(lines) + "\n")


def main():
    level, layout, folder = sys.argv[1], sys.argv[2], Path(sys.argv[3])
    table = rows(level, layout)
    faults = check(level, folder, table)
    for fault in faults:
        print(f"hand-off {level}: {fault}")
    if faults:
        sys.exit(1)
    write(level, layout, folder, table)
    print(f"hand-off {level}: {len(table)} views in {folder}")


if __name__ == "__main__":
    main()
