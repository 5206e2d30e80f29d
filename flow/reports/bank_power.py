#!/usr/bin/env python3
# Full-load power of the 14 banks from the kit's datasheets and Liberty

import argparse
import os
import re
import sys

PERIOD_NS = 8.5

SPIN = "RM_IHPSG13_2P_512x16_c2_bm_bist"
BOND = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Datasheet column, Liberty file suffix
CORNERS = {
    "typ": ("tc_1d20V_25C", "typ_1p20V_25C"),
    "slow": ("wc_1d08V_125C", "slow_1p08V_125C"),
    "fast": ("bc_1d32V_m55C", "fast_1p32V_m55C"),
}

# Enable duties in the sustained window, from run 027
GROUPS = [
    ("bond banks 0 to 5", BOND, 6, [("A", "read", 0.4694)]),
    ("spin banks 0, 3, 4, 7", SPIN, 4, [("A", "read", 0.9681), ("B", "write", 0.4694)]),
    ("spin banks 1, 2, 5, 6", SPIN, 4, [("A", "read", 0.4987), ("B", "write", 0.4694)]),
]

# Pins that each operation drives from the one enable net, as the wrappers tie them
TIED = {
    "read": {"MEN": True, "REN": True, "WEN": False},
    "write": {"MEN": True, "REN": False, "WEN": True},
}


def fail(message):
    print(f"bank_power: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_datasheet(path):
    with open(path, encoding="latin-1") as sheet:
        text = sheet.read()
    section = text.split("Power Characteristics", 1)
    if len(section) != 2:
        fail(f"{path}: no Power Characteristics table")
    header = re.search(r"^\|\s*Power\s*\|(.*)\|\s*Units\s*\|", section[1], re.M)
    corners = [name.strip() for name in header.group(1).split("|")]
    rows = {}
    for name in ("Leakage Power", "Total Typical Power"):
        row = re.search(rf"^\|\s*{name}\s*\|(.*)\|[^|]*\|\s*$", section[1], re.M)
        if not row:
            fail(f"{path}: no row {name}")
        rows[name] = dict(zip(corners, (float(value) for value in row.group(1).split("|"))))
    return rows


def read_liberty(path):
    with open(path, encoding="latin-1") as library:
        text = library.read()
    leakage = re.search(r"\bcell_leakage_power\s*:\s*([\d.]+)", text)
    if not leakage:
        fail(f"{path}: no cell_leakage_power")
    clocks = {}
    for port in ("A", "B"):
        start = text.find(f"pin({port}_CLK)")
        if start < 0:
            continue
        block = text[start:text.find("bus(", start)]
        states = re.findall(r'when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([\d.]+)\)', block)
        if len(states) != 8:
            fail(f"{path}: {len(states)} clock states on {port}_CLK, 8 expected")
        clocks[port] = [(parse_when(when, port), float(energy)) for when, energy in states]
    return clocks, float(leakage.group(1))


def parse_when(when, port):
    literals = {}
    for term in when.split("&"):
        term = term.strip()
        literals[term.lstrip("!")[len(port) + 1:]] = not term.startswith("!")
    return literals


# Energy per cycle (pJ) of one port whose enables are a single net of this duty
def tied_energy(states, operation, duty):
    energy = 0.0
    for enabled, weight in ((True, duty), (False, 1.0 - duty)):
        pins = {pin: level and enabled for pin, level in TIED[operation].items()}
        energy += weight * sum(e for literals, e in states if literals == pins)
    return energy


# The same with every pin taken as an unrelated signal of its own duty
def independent_energy(states, operation, duty):
    energy = 0.0
    for literals, e in states:
        probability = 1.0
        for pin, level in literals.items():
            pin_duty = duty if TIED[operation][pin] else 0.0
            probability *= pin_duty if level else 1.0 - pin_duty
        energy += probability * e
    return energy


def signoff_table(path):
    sums = {}
    with open(path) as table:
        columns = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(columns, line.rstrip("\n").split("\t")))
            if row["cell"] in (SPIN, BOND):
                bank = row["instance"].split(".")[0]
                sums[bank] = sums.get(bank, 0.0) + float(row["internal_w"]) + float(row["switching_w"])
    return sums


def group_of(bank):
    if bank.startswith("u_bond_bank"):
        return GROUPS[0][0]
    return GROUPS[1][0] if int(bank[-1]) in (0, 3, 4, 7) else GROUPS[2][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--instances", help="sign-off power/instances.tsv of mce_top")
    args = parser.parse_args()

    kit = os.path.join(args.pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    megahertz = 1000.0 / PERIOD_NS

    sheets = {macro: read_datasheet(os.path.join(kit, "doc", f"{macro}.txt")) for macro in (SPIN, BOND)}

    # Datasheet figure against the Liberty's clock states
    print("Datasheet Total Typical Power against the Liberty's A_CLK energies (pJ)")
    print(f"{'macro':34} {'corner':6} {'sheet':>8} {'read':>8} {'write':>8} {'write-through':>14}")
    libraries = {}
    for macro in (SPIN, BOND):
        for corner, (sheet_corner, suffix) in CORNERS.items():
            clocks, leakage = read_liberty(os.path.join(kit, "lib", f"{macro}_{suffix}.lib"))
            libraries[macro, corner] = (clocks, leakage)
            energy = {tuple(sorted(k for k, v in literals.items() if v)): e for literals, e in clocks["A"]}
            print(f"{macro:34} {corner:6} {sheets[macro]['Total Typical Power'][sheet_corner]:8.2f}"
                  f" {energy[('MEN', 'REN')]:8.2f} {energy[('MEN', 'WEN')]:8.2f}"
                  f" {energy[('MEN', 'REN', 'WEN')]:14.2f}")

    signoff = signoff_table(args.instances) if args.instances else {}

    # Power at full load
    for corner, (sheet_corner, _) in CORNERS.items():
        print(f"\nFull load at {corner}, {megahertz:.3f} MHz (mW)")
        print(f"{'banks':24} {'tied':>8} {'unrelated':>10} {'per access':>11} {'every cycle':>12}"
              f" {'leakage':>8}" + (f" {'sign-off':>9}" if corner == "typ" and signoff else ""))
        totals = [0.0] * 6
        for name, macro, count, ports in GROUPS:
            clocks, leakage_nw = libraries[macro, corner]
            sheet = sheets[macro]["Total Typical Power"][sheet_corner]
            tied = sum(tied_energy(clocks[port], operation, duty) for port, operation, duty in ports)
            unrelated = sum(independent_energy(clocks[port], operation, duty) for port, operation, duty in ports)
            per_access = sum(duty * sheet for _, _, duty in ports)
            every_cycle = sheet * len(clocks)
            row = [count * energy * megahertz * 1e-3 for energy in (tied, unrelated, per_access, every_cycle)]
            row.append(count * leakage_nw * 1e-6)
            row.append(sum(watts for bank, watts in signoff.items() if group_of(bank) == name) * 1e3)
            totals = [total + value for total, value in zip(totals, row)]
            print_row(name, row, corner == "typ" and signoff)
        print_row("all 14 banks", totals, corner == "typ" and signoff)


def print_row(name, row, with_signoff):
    line = f"{name:24} {row[0]:8.2f} {row[1]:10.2f} {row[2]:11.2f} {row[3]:12.2f} {row[4]:8.4f}"
    if with_signoff:
        line += f" {row[5]:9.2f}"
    print(line)


if __name__ == "__main__":
    main()
