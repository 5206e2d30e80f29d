#!/usr/bin/env python3
# Figures of a make signoff build for the integration notes, as reST tables

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ["mce_tile", "mce_top"]
ECOS = [("mce_top_eco", "mce_top", "eco", "top rehearsal"),
        ("mce_tile_eco", "mce_tile", "eco-tile", "tile example")]
ROLES = ["slow", "typ", "fast"]
CHAIN_GROUPS = [("0 to 11", range(0, 12)), ("12 to 18", range(12, 19)), ("19", range(19, 20))]

# Figures of earlier releases, as their release runs recorded them (runs 013,
# 018, 022, 029 and 031). A column whose run is the one read replaces its entry.
HISTORY = [
    ("release 1.0", "run 013", ["+0.994 / +0.085", "+0.462 / +0.102", "+0.182 / +0.071", "198.3",
                                "0.314% / 0.337%", "0.118% / 0.108%", "2.33% (3.46 of 148.50 mW)"]),
    ("release 1.1", "run 018", ["+0.290 / +0.104", "+0.545 / +0.086", "+0.124 / +0.065", "195.5",
                                "0.301% / 0.315%", "0.145% / 0.140%", "2.36% (3.44 of 145.72 mW)"]),
    ("release 1.2", "run 022", ["+0.597 / +0.069", "+0.545 / +0.086", "+0.407 / +0.061", "195.6",
                                "0.292% / 0.304%", "0.145% / 0.140%", "2.48% (3.61 of 145.80 mW)"]),
    ("release 1.4", "run 029", ["+0.844 / +0.084", "+0.539 / +0.077", "+0.486 / +0.076", "173.9",
                                "0.269% / 0.283%", "0.063% / 0.049%", "2.76% (3.46 of 125.31 mW)"]),
    ("release 1.5", "run 031", ["+0.844 / +0.084", "+0.539 / +0.077", "+0.486 / +0.076", "173.9",
                                "0.269% / 0.283%", "0.063% / 0.049%", "2.76% (3.46 of 125.31 mW)"]),
    ("release 1.6", "run 033", ["+1.099 / +0.078", "+0.556 / +0.075", "+0.375 / +0.055", "174.1",
                                "0.254% / 0.271%", "0.056% / 0.052%", "2.92% (3.67 of 125.66 mW)"]),
    ("release 1.7", "run 035", ["+1.099 / +0.078", "+0.556 / +0.075", "+0.375 / +0.055", "174.1",
                                "0.254% / 0.271%", "0.056% / 0.052%", "2.92% (3.67 of 125.66 mW)"]),
]

SINK_NAMES = {
    "register": "registers",
    "bank": "bank clock pins",
    "tile_pin": "tile clock pins",
    "tile_inside": "inside a tile, from its view",
    "tile_register": "tile registers, from the tile's view",
    "tile_register_routed": "tile registers, from the routed tile",
}


class Missing(Exception):
    pass


def need(value, what):
    if value is None or value == [] or value == {}:
        raise Missing(what)
    return value


def read_text(path):
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    return path.read_text(errors="replace")


def search(pattern, text, what, flags=re.M):
    match = re.search(pattern, text, flags)
    if not match:
        raise Missing(what)
    return match


# Formatting

def lit(text):
    return f"``{text}``"


def signed(value):
    return f"{value:+.3f}"


def ns(value):
    return f"{value:.3f}"


def counted(number, noun):
    return f"{number} {noun}" + ("" if int(number) == 1 else "s")


def grouped(value, digits=0):
    return f"{value:,.{digits}f}"


def list_table(title, headers, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        if len(row) != len(headers):
            raise Missing(f"table '{title}' has a row of {len(row)} cells for {len(headers)} headings")
        for index, cell in enumerate(row):
            text = str(cell)
            if not text.strip():
                raise Missing(f"table '{title}' has an empty cell in row {row[0]}")
            lines.append(("   * - " if index == 0 else "     - ") + text)
    return "\n".join(lines) + "\n"


def merge_modes(rows, mode_column):
    """Rows that differ only in their mode become one row naming every mode"""
    merged = []
    for row in rows:
        key = tuple(cell for index, cell in enumerate(row) if index != mode_column)
        for other in merged:
            if other[1] == key:
                other[0][mode_column] += f", {row[mode_column]}"
                break
        else:
            merged.append((list(row), key))
    return [row for row, _ in merged]


def mode_order(modes):
    fixed = ["func", "shift", "capture", "atspeed"]
    return sorted(set(modes), key=lambda mode: (fixed.index(mode) if mode in fixed else len(fixed), mode))


# Text tables of the flow's own reports: a heading line, a rule of dashes
# under it, and columns that start where the dashes do

def cut_columns(line, starts):
    return [line[start:end].strip() for start, end in zip(starts, starts[1:] + [None])]


def text_tables(text):
    lines = text.splitlines()
    tables = []
    for index in range(1, len(lines)):
        rule = lines[index]
        if not re.fullmatch(r"-+( +-+)*", rule.strip()) or rule.startswith(" "):
            continue
        starts = [match.start() for match in re.finditer(r"-+", rule)]
        title = ""
        for back in range(index - 2, -1, -1):
            if lines[back].strip():
                title = lines[back].strip()
                break
        headers = cut_columns(lines[index - 1], starts)
        rows = []
        for line in lines[index + 1:]:
            if not line.strip():
                break
            rows.append(dict(zip(headers, cut_columns(line, starts))))
        tables.append((title, headers, rows))
    return tables


class Build:
    def __init__(self, folder, run):
        self.folder = folder
        self.run = run
        self.reports = {}
        self.sta_cache = {}

    # Sign-off reports

    def report(self, level):
        if level not in self.reports:
            path = self.folder / "signoff" / level / "report.json"
            if not path.is_file():
                raise Missing(f"{path} does not exist")
            self.reports[level] = json.loads(path.read_text())
        return self.reports[level]

    def figure(self, level, key):
        value = self.report(level).get("figures", {}).get(key)
        if not isinstance(value, (int, float)):
            raise Missing(f"figure {key} in the sign-off report of {level}")
        return float(value)

    def item(self, level, check, name):
        for entry in self.report(level).get("checks", {}).get(check, {}).get("items", []):
            if entry.get("name") == name:
                return entry["text"]
        raise Missing(f"item {check}/{name} in the sign-off report of {level}")

    def items(self, level, check):
        return self.report(level).get("checks", {}).get(check, {}).get("items", [])

    def notes(self, level, check):
        return self.report(level).get("checks", {}).get(check, {}).get("notes", [])

    def scenes(self, level):
        found = {}
        for key in self.report(level).get("figures", {}):
            match = re.fullmatch(r"setup_slack_(\w+?)_((slow|typ|fast)_\w+)_ns", key)
            if match:
                found.setdefault(match.group(1), {})[match.group(3)] = match.group(2)
        need(found, f"setup slack by mode and corner in the sign-off report of {level}")
        for mode, corners in found.items():
            for role in ROLES:
                need(corners.get(role), f"the {role} corner of mode {mode} in the sign-off report of {level}")
        return {mode: found[mode] for mode in mode_order(found)}

    def modes(self):
        modes = list(self.scenes("mce_top"))
        if list(self.scenes("mce_tile")) != modes:
            raise Missing("the same modes in the sign-off reports of mce_tile and mce_top")
        need("func" in modes or None, "mode func in the sign-off reports")
        return modes

    def revision(self, level):
        values = set()
        for entry in self.items(level, "bench"):
            match = re.search(r"expected_revision=(\w+)", entry.get("name", ""))
            if match:
                values.add(match.group(1))
        if len(values) != 1:
            raise Missing(f"one expected revision in the bench runs of {level}, found {sorted(values) or 'none'}")
        return f"0x{values.pop()}"

    def sta(self, level, mode, corner):
        key = (level, mode, corner)
        if key not in self.sta_cache:
            path = self.folder / "signoff" / level / "timing" / mode / corner / "sta.tsv"
            sinks = {}
            clock_of = {}
            slews = {}
            clocks = {}
            for line in read_text(path).splitlines():
                fields = line.split("\t")
                if fields[0] == "sink" and len(fields) >= 4:
                    sinks.setdefault(fields[1], []).append(float(fields[3]))
                    clock_of[fields[2]] = fields[1]
                elif fields[0] == "register" and len(fields) >= 8:
                    # pin, on a macro, tied, clocked, ideal, slew rise, slew fall
                    if fields[2] == "0" and fields[3] == "0" and fields[4] == "1":
                        slews[fields[1]] = float(fields[6])
                elif fields[0] == "clock" and len(fields) >= 3:
                    clocks[fields[1]] = float(fields[2])
            need(sinks, f"clock sinks in {path}")
            need(clocks, f"clocks in {path}")
            worst = {}
            for pin, slew in slews.items():
                if pin in clock_of:
                    worst[clock_of[pin]] = max(slew, worst.get(clock_of[pin], 0.0))
            for clock in sinks:
                need(worst.get(clock), f"the register clock pin slews of {clock} in {path}")
            self.sta_cache[key] = (sinks, worst, clocks)
        return self.sta_cache[key]

    # Logs and the hand-off check

    def log(self, name):
        return read_text(self.folder / "signoff" / f"{name}.log")

    def verdicts(self):
        folder = self.folder / "signoff"
        files = sorted(folder.glob("*.verdict"))
        need(files, f"step verdicts in {folder}")
        order = [path.stem for path in files]
        steps = folder / "steps.txt"
        if steps.is_file():
            listed = [line.split()[1] for line in steps.read_text().splitlines() if len(line.split()) >= 2
                      and line.split()[0] in ("PASS", "FAIL")]
            order = [name for name in listed if name in order] + [name for name in order if name not in listed]
        rows = []
        for name in order:
            fields = (folder / f"{name}.verdict").read_text().split()
            if len(fields) < 2:
                raise Missing(f"a verdict in {folder / name}.verdict")
            seconds = fields[2] if len(fields) >= 3 and fields[2].isdigit() else None
            rows.append((name, fields[0], need(seconds, f"the time of step {name}")))
        return rows

    def views_check(self, folder):
        text = read_text(folder / "views_check.txt")
        tables = text_tables(text)
        ports = {}
        insertion = {}
        for title, _, rows in tables:
            match = re.fullmatch(r"(mce_\w+)(?: (\w+))? at (\w+): timing model against the routed layout, ns.*", title)
            if match:
                ports[(match.group(1), match.group(2) or "func", match.group(3))] = rows
        modes = {mode for _, mode, _ in ports}
        for title, _, rows in tables:
            match = re.fullmatch(r"Clock insertion delay from the clock port(.*), ns", title)
            if not match:
                continue
            named = [mode for mode in modes if mode != "func" and re.search(rf"\b{mode}\b", match.group(1))]
            if len(named) > 1 or (not named and match.group(1).strip()):
                raise Missing(f"the mode of the table '{title}' in {folder}/views_check.txt")
            insertion[named[0] if named else "func"] = rows
        verdict = search(r"^views check of (.*): (PASS|FAIL.*)$", text, f"the verdict in {folder}/views_check.txt")
        return {"ports": need(ports, f"port tables in {folder}/views_check.txt"), "insertion": insertion,
                "tables": tables, "verdict": verdict.group(2), "text": text}


# Sections

def release_history(build, release):
    top_modes = build.scenes("mce_top")
    tile_modes = build.scenes("mce_tile")

    def worst(level, modes, kind, role):
        return min(build.figure(level, f"{kind}_slack_{mode}_{corners[role]}_ns") for mode, corners in modes.items())

    flat = flat_timing(build)
    ir = {level: ir_drop(build, level) for level in LEVELS}
    idle = idle_power(build)
    column = [
        f"{signed(worst('mce_top', top_modes, 'setup', 'slow'))} / {signed(worst('mce_top', top_modes, 'hold', 'fast'))}",
        f"{signed(worst('mce_tile', tile_modes, 'setup', 'slow'))} / {signed(worst('mce_tile', tile_modes, 'hold', 'fast'))}",
        f"{signed(flat['worst_setup'])} / {signed(flat['worst_hold'])}",
        f"{build.figure('mce_top', 'power_mw'):.1f}",
        " / ".join(f"{ir['mce_top'][net]['percent']:.3f}%" for net in ("VDD", "VSS")),
        " / ".join(f"{ir['mce_tile'][net]['percent']:.3f}%" for net in ("VDD", "VSS")),
        f"{100 * idle['ratio']:.2f}% ({idle['idle']['total']:.2f} of {idle['full']['total']:.2f} mW)",
    ]
    labels = ["top, worst setup at slow / hold at fast (ns)",
              "tile, worst setup at slow / hold at fast (ns)",
              "flat timing, worst setup / hold (ns)",
              "power at full load, top with tiles (mW, estimate)",
              "static IR drop, top, VDD / VSS (estimate)",
              "static IR drop, tile, VDD / VSS",
              "standard-cell idle ratio"]
    name = f"release {release}" if release else "this release"
    columns = [(f"{stored} ({run})", values) for stored, run, values in HISTORY if run != build.run]
    columns.append((f"{name} ({build.run})", column))
    rows = [[label] + [values[index] for _, values in columns] for index, label in enumerate(labels)]
    return list_table(f"Figures by release, the last from {build.run}", ["figure"] + [title for title, _ in columns], rows)


def release_run(build):
    readme = read_text(build.folder / "handoff" / "mce_top" / "README.txt")
    commit = search(r"^Commit: (\S+)", readme, "the commit in the top's hand-off README").group(1)
    commit = re.sub(r"^([0-9a-f]{7})[0-9a-f]*", r"\1", commit)
    steps = build.verdicts()
    passed = sum(1 for _, verdict, _ in steps if verdict == "PASS")
    lines = {}
    for level in LEVELS + [eco for eco, _, _, _ in ECOS]:
        lines[level] = search(rf"^(SIGNOFF \w+ {level}:.*)$", build.log(level), f"the SIGNOFF line in {level}.log").group(1)
    rows = [["commit of the views", lit(commit)], ["steps passed", f"{passed} of {len(steps)}"],
            ["REVISION read by the testbench", build.revision("mce_top")]]
    rows += [[f"sign-off of {lit(level)}", line.split(":", 1)[1].strip() + f" ({line.split()[1]})"]
             for level, line in lines.items()]
    table = list_table(f"The release run ({build.run})", ["figure", "value"], rows)
    step_rows = [[lit(name), verdict, grouped(int(seconds))] for name, verdict, seconds in steps]
    table += "\n" + list_table(f"Steps of ``make signoff`` ({build.run})", ["step", "verdict", "seconds"], step_rows)
    return table


def handoff_files(build):
    rows = []
    for level in ["mce_top", "mce_tile"]:
        readme = read_text(build.folder / "handoff" / level / "README.txt")
        tables = [table for table in text_tables(readme) if "file" in table[1] and "holds" in table[1]]
        files = need(tables and tables[0][2], f"the file table in the hand-off README of {level}")
        groups = {}
        for entry in files:
            corner = entry.get("corner", "")
            key = (entry["holds"], entry.get("mode", ""), "corner" if corner else "")
            groups.setdefault(key, []).append((entry["file"], corner))
        for (holds, mode, cornered), members in groups.items():
            corners = ", ".join(corner.split("_")[0] for _, corner in members) if cornered else "\u2014"
            rows.append([f"{level}/", ", ".join(lit(name) for name, _ in members), holds, corners, mode or "\u2014"])
    return list_table(f"Hand-off views ({build.run})", ["folder", "files", "holds", "corners", "mode"], rows)


def port_value(text):
    return None if text in ("", "-") else float(text)


def agreement_rows(check, build_name):
    rows = []
    for (level, mode, role), entries in check["ports"].items():
        compared = [(abs(port_value(entry["difference"])), entry) for entry in entries
                    if port_value(entry.get("difference", "-")) is not None]
        need(compared, f"compared ports in the {level} {mode} {role} table of the hand-off check")
        worst, entry = max(compared, key=lambda pair: pair[0])
        rows.append([build_name, lit(level), mode, role, str(len(compared)),
                     f"{1000 * worst:.0f} ({lit(entry['port'])} {entry['check']})"])
    return rows


def handoff_agreement(build):
    release = build.views_check(build.folder / "handoff" / "check")
    rows = agreement_rows(release, "release")
    verdicts = [["release", release["verdict"]]]
    for _, level, _, name in ECOS:
        check = build.views_check(build.folder / "handoff" / "eco_check" / level)
        rows += agreement_rows(check, f"ECO, {name}")
        verdicts.append([f"ECO, {name}", check["verdict"]])
    log = build.log("handoff-check")
    pins = re.findall(r"^pins (PASS|FAIL): \S+/(mce_\w+)\.lef (.*)$", log, re.M)
    need(pins, "the pin compare lines in handoff-check.log")
    table = list_table(f"Timing models against the routed layouts, ``make handoff-check`` ({build.run})",
                       ["views", "level", "mode", "corner", "checks compared", "worst difference (ps)"], rows)
    table += "\n" + list_table(f"Verdicts of ``make handoff-check`` ({build.run})", ["views", "verdict"],
                               verdicts + [[f"pins of {lit(level)}", f"{verdict}, {text}"] for verdict, level, text in pins])
    return table


def physical_checks(build):
    rows = []
    figures = {}
    for level in LEVELS:
        deck = search(r"ran (\d+) KLayout rules", build.item(level, "drc", "deck"), f"the DRC deck line of {level}")
        density = any("density was not checked" in note for note in build.notes(level, "drc"))
        lvs = [entry["text"] for entry in build.items(level, "lvs") if entry["name"].startswith("top/")]
        strict = search(rf"Strict antenna check of {level}\s*\n.*\n(Result: .*)$", build.log("antenna"),
                        f"the strict antenna result of {level}")
        figures[level] = [
            f"{build.figure(level, 'drc_violations'):.0f} markers, {deck.group(1)} rules"
            + (", density not checked" if density else ""),
            need(lvs, f"the LVS compare line of {level}")[0],
            build.item(level, "routing", "opens") + ", " + build.item(level, "routing", "shorts"),
            build.item(level, "antenna", "nets"),
            strict.group(1).replace("Result: ", ""),
        ]
    tm2 = search(r"^tm2_spacing: (.*)$", build.log("topmetal2-spacing"), "the result in topmetal2-spacing.log").group(1)
    labels = ["DRC, sign-off", "LVS, sign-off", "routing, sign-off", "antennas, sign-off", "antennas, strict deck on the GDS"]
    for index, label in enumerate(labels):
        rows.append([label] + [figures[level][index] for level in LEVELS])
    rows.append(["TopMetal2 spacing (TM2.bR)", "\u2014", tm2])
    return list_table(f"Physical checks ({build.run})", ["check"] + [lit(level) for level in LEVELS], rows)


PIN_GROUPS = [
    ("host load", lambda name: name.startswith("host_in_")),
    ("scan and test", lambda name: name.startswith("scan_") or name == "test_mode"),
    ("register port", lambda name: name.startswith("reg_")),
    ("compute clock", lambda name: name == "clk"),
    ("register clock", lambda name: name == "clk_reg"),
    ("resets", lambda name: name in ("rst_n", "rst_reg_n")),
    ("status", lambda name: name.startswith("stat_")),
    ("host dump", lambda name: name.startswith("host_out_")),
]


def outline(build):
    check = build.views_check(build.folder / "handoff" / "check")
    size = search(r"^mce_top abstract: ([\d.]+) x ([\d.]+) um, (\d+) signal pins", check["text"],
                  "the abstract line of the hand-off check")
    width, height = float(size.group(1)), float(size.group(2))

    # Signal pins of the abstract
    lef = read_text(build.folder / "handoff" / "mce_top" / "mce_top.lef")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", lef, re.M | re.S):
        body = match.group(2)
        if "USE SIGNAL" not in body:
            continue
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", body)
        pins[match.group(1)] = need(shapes, f"the shape of pin {match.group(1)} in the top's abstract")
    if len(pins) != int(size.group(3)):
        raise Missing(f"{size.group(3)} signal pins in the top's abstract, read {len(pins)}")
    groups = {name: [] for name, _ in PIN_GROUPS}
    for pin, shapes in pins.items():
        base = re.sub(r"\[\d+\]$", "", pin)
        group = next((name for name, test in PIN_GROUPS if test(base)), None)
        groups[need(group, f"a pin group for port {pin}")].append((base, shapes[0]))
    rows = []
    for name, members in groups.items():
        need(members, f"pins of the group {name} in the top's abstract")
        bases = list(dict.fromkeys(base for base, _ in members))
        centers = [(float(shape[1]) + float(shape[3])) / 2 for _, shape in members]
        layers = sorted({shape[0] for _, shape in members})
        sizes = sorted({f"{float(shape[3]) - float(shape[1]):.2f} x {float(shape[4]) - float(shape[2]):.2f}"
                        for _, shape in members})
        place = f"{min(centers):,.2f}" if len(members) == 1 else f"{min(centers):,.2f} to {max(centers):,.2f}"
        rows.append([name, ", ".join(lit(base) for base in bases), str(len(members)), place,
                     ", ".join(layers), ", ".join(sizes)])
    pin_table = list_table(f"Signal pins of ``mce_top.lef``, from the south-west corner ({build.run})",
                           ["group", "ports", "pins", "x (um)", "layers", "shape (um)"], rows)

    # Supply straps
    supply = [rows for title, _, rows in check["tables"] if title == "mce_top supply pins"]
    straps = need(supply and supply[0], "the supply pin table of the hand-off check")
    strap_rows = []
    for entry in straps:
        centers = re.fullmatch(r"y ([\d.]+) to ([\d.]+)", entry["centers"])
        extent = re.fullmatch(r"x ([\d.]+) to ([\d.]+)", entry["extent"])
        if not centers or not extent or entry["direction"] != "horizontal":
            raise Missing(f"horizontal strap centers and extent of {entry['pin']} in the supply pin table")
        half = float(entry["width"]) / 2
        edges = [float(extent.group(1)), width - float(extent.group(2)),
                 float(centers.group(1)) - half, height - float(centers.group(2)) - half]
        strap_rows.append([lit(entry["pin"]), entry["layer"], entry["straps"], entry["width"],
                           entry["centers"].replace("y ", "").replace(" to ", " to "), entry["pitch"],
                           entry["extent"].replace("x ", ""),
                           f"{min(edges[0], edges[1]):.2f} / {min(edges[2], edges[3]):.2f}"])
    table = list_table(f"Supply pins of ``mce_top.lef`` ({build.run})",
                               ["net", "layer", "straps", "width (um)", "centers, y (um)", "pitch (um)",
                                "extent, x (um)", "inside west and east / south and north (um)"], strap_rows)

    obstructions = [rows for title, _, rows in check["tables"] if title == "mce_top obstructions"]
    obstruction_rows = [[entry["layer"], entry["rectangles"]] for entry in need(obstructions and obstructions[0],
                                                                                 "the obstruction table of the hand-off check")]
    table += "\n" + list_table(f"Obstructions of ``mce_top.lef`` ({build.run})", ["layer", "rectangles"], obstruction_rows)
    return pin_table, table


def floorplan_check(build):
    text = build.log("floorplan-check")
    found = {}
    level = None
    for line in text.splitlines():
        match = re.search(r"run\.sh (mce_\w+) ", line)
        if match:
            level = match.group(1)
            continue
        if level:
            found.setdefault(level, []).append(line)
    checks = {level: "\n".join(lines) for level, lines in found.items()}
    for level in LEVELS:
        need(checks.get(level), f"the floorplan check of {level}")
    return checks


def size(build):
    checks = floorplan_check(build)
    utilization = search(r"utilization: ([\d.]+)% of the core, between [\d.]+% and ([\d.]+)%", checks["mce_tile"],
                         "the tile's utilization in floorplan-check.log")
    channels = re.findall(r"channel of ([\d.]+) um between (\w+) and (\w+) \(at most ([\d.]+)\)", checks["mce_top"])
    need(channels, "the channels between tiles in floorplan-check.log")
    aspect = search(r"outline: \S+ x \S+ um, ([\d.]+):1, near square \(at most ([\d.]+)\)", checks["mce_top"],
                    "the outline's aspect in floorplan-check.log")
    rows = [
        ["outline (um)"] + [f"{build.figure(level, 'die_width_um'):,.2f} x {build.figure(level, 'die_height_um'):,.2f}"
                            for level in LEVELS],
        ["cells after synthesis, buffers and ties aside"] + [grouped(build.figure(level, "logic_cells")) for level in LEVELS],
        ["registers"] + [grouped(build.figure(level, "registers")) for level in LEVELS],
        ["placed cells, as the sign-off counts them"] + [grouped(build.figure(level, "placed_cells")) for level in LEVELS],
        ["standard-cell area (um2)"] + [grouped(build.figure(level, "cell_area_um2")) for level in LEVELS],
        ["core area (um2)"] + [grouped(build.figure(level, "core_area_um2")) for level in LEVELS],
        ["utilization of the core, sign-off (limit 58%)", f"{build.figure('mce_tile', 'utilisation_pct'):.1f}%", "\u2014"],
        [f"utilization after placement (at most {utilization.group(2)}%)", f"{utilization.group(1)}%", "\u2014"],
        ["cells of every level", "\u2014", grouped(build.figure("mce_top", "all_levels_cells"))],
        [f"outline aspect (at most {aspect.group(2)}:1)", "\u2014", f"{aspect.group(1)}:1"],
    ]
    for width, first, second, limit in channels:
        rows.append([f"channel between {lit(first)} and {lit(second)} (at most {limit} um)", "\u2014", f"{width} um"])
    return list_table(f"Size of each level ({build.run})", ["figure"] + [lit(level) for level in LEVELS], rows)


def limit_of(text):
    match = re.search(r"\(at most ([\d.]+)\)", text)
    return match.group(1) if match else None


def clock_periods(build):
    modes = build.modes()
    scenes = {level: build.scenes(level) for level in LEVELS}

    # Periods by mode, and the clock pins' load in the slow model
    library = read_text(build.folder / "handoff" / "mce_top" / "mce_top_slow.lib")
    unit = search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", library, "the load unit of mce_top_slow.lib").group(1)
    scale = {"pf": 1000.0, "ff": 1.0}.get(unit.lower())
    need(scale, f"a known load unit in mce_top_slow.lib, not {unit}")
    periods = {mode: build.sta("mce_top", mode, scenes["mce_top"][mode]["slow"])[2] for mode in modes}
    clocks = list(periods["func"])
    rows = []
    for clock in clocks:
        pin = search(rf'pin\("{re.escape(clock)}"\)\s*\{{[^}}]*?(?<!_)capacitance : ([\d.]+);', library,
                     f"the capacitance of pin {clock} in mce_top_slow.lib")
        row = [lit(clock), f"{float(pin.group(1)) * scale:.1f}"]
        for mode in modes:
            period = need(periods[mode].get(clock), f"clock {clock} in mode {mode}")
            row.append(f"{period:g} ({1000 / period:.1f} MHz)")
        rows.append(row)
    return list_table(f"Clocks of ``mce_top`` ({build.run})",
                      ["clock", "pin capacitance, slow model (fF)"] + [f"period in {mode} (ns)" for mode in modes], rows)


def clock_arrival(build):
    modes = build.modes()
    scenes = {level: build.scenes(level) for level in LEVELS}
    rows = []
    skews = {}
    for level in LEVELS:
        for mode in modes:
            for role in ROLES:
                corner = scenes[level][mode][role]
                sinks, slews, _ = build.sta(level, mode, corner)
                for clock in sorted(sinks, key=lambda name: (name != "clk", name)):
                    arrivals = sinks[clock]
                    rows.append([lit(level), lit(clock), mode, role, grouped(len(arrivals)),
                                 f"{ns(min(arrivals))}, {ns(sum(arrivals) / len(arrivals))}, {ns(max(arrivals))}",
                                 ns(max(arrivals) - min(arrivals)), f"{1000 * slews[clock]:.0f}"])
                    text = build.item(level, "clocks", f"port_skew/{mode}/{corner}/{clock}")
                    value = search(r"^([\d.]+) ns", text, f"the port skew of {clock} in {level} {mode} {corner}")
                    skews.setdefault((level, clock, role), {})[mode] = \
                        f"{ns(float(value.group(1)))} ({need(limit_of(text), 'the port skew limit')})"
    rows = merge_modes(rows, 2)
    slew_limit = limit_of(build.item("mce_top", "clocks", f"slew/func/{scenes['mce_top']['func']['typ']}"))
    table = list_table(
        f"Clock arrival at the registers as signed off, from the clock pin ({build.run}); "
        f"the sign-off holds register clock pins to {need(slew_limit, 'the clock slew limit')} ps at typical",
        ["level", "clock", "modes", "corner", "registers", "min, mean, max (ns)", "skew (ns)", "worst slew (ps)"], rows)
    rows = [[lit(level), lit(clock), role] + [values[mode] for mode in modes]
            for (level, clock, role), values in skews.items()]
    table += "\n" + list_table(f"Skew at the port registers as signed off, ns (limit) ({build.run})",
                                ["level", "clock", "corner"] + modes, rows)
    return table


def handoff_insertion(build):
    check = build.views_check(build.folder / "handoff" / "check")
    rows = []
    registers = {}
    for mode, entries in check["insertion"].items():
        for entry in entries:
            level, role, clock, kind = entry["level"], entry["corner"], entry["clock"], entry["sinks"]
            estimate = " (estimate)" if entry.get("note") == "estimate" else ""
            if kind == "register":
                registers[(mode, level, role, clock)] = entry
            rows.append([lit(level), mode, role, lit(clock), SINK_NAMES.get(kind, kind) + estimate, grouped(int(entry["count"])),
                         f"{entry['min']}, {entry['mean']}, {entry['max']}", entry["spread"]])
    need(rows, "insertion delay tables of the hand-off check")
    rows = merge_modes(rows, 1)
    table = list_table(f"Clock insertion delay measured by ``make handoff-check`` on the hand-off views' "
                       f"parasitics ({build.run})",
                       ["level", "modes", "corner", "clock", "sinks", "count", "min, mean, max (ns)", "spread (ns)"], rows)
    tree = [rows for title, _, rows in check["tables"] if title.startswith("Clock tree path tables against the routed layout")]
    tree_rows = []
    for entry in need(tree[0] if tree else None, "the clock tree path table of the hand-off check"):
        tree_rows.append([lit(entry["level"]), entry["mode"], entry["corner"], lit(entry["clock"]), entry["slew"],
                          f"{entry['min table']}, {entry['earliest']}", f"{entry['max table']}, {entry['latest']}",
                          f"{entry['early, derated']}, {entry['late, derated']}"])
    tree_rows = merge_modes(tree_rows, 1)
    table += "\n" + list_table(f"Clock tree path tables of the timing models against the routed registers, from the "
                               f"clock pin at the slew of its sign-off driver ({build.run})",
                               ["level", "modes", "corner", "clock", "pin slew (ns)", "min table, earliest (ns)",
                                "max table, latest (ns)", "with derates, earliest and latest (ns)"], tree_rows)
    return table, registers


def path_of(text):
    match = re.search(r"\), (.+) to (.+)$", text)
    return (match.group(1), match.group(2)) if match else None


def timing(build):
    rows = []
    paths = []
    for level in LEVELS:
        for mode, corners in build.scenes(level).items():
            row = [lit(level), mode]
            for kind in ("setup", "hold"):
                for role in ROLES:
                    row.append(signed(build.figure(level, f"{kind}_slack_{mode}_{corners[role]}_ns")))
            rows.append(row)
            for kind, role in (("setup", "slow"), ("hold", "fast")):
                text = build.item(level, "slack", f"{kind}/{mode}/{corners[role]}")
                start_end = need(path_of(text), f"the worst {kind} path of {level} {mode} at {role}")
                paths.append([lit(level), mode, f"{kind} at {role}",
                              signed(build.figure(level, f"{kind}_slack_{mode}_{corners[role]}_ns")),
                              lit(start_end[0]), lit(start_end[1])])
    headers = ["level", "mode"] + [f"{kind} at {role}" for kind in ("setup", "hold") for role in ROLES]
    table = list_table(f"Worst slack of the sign-off in ns, at the top's fast corner an estimate ({build.run})", headers, rows)
    table += "\n" + list_table(f"Worst paths of the sign-off ({build.run})",
                               ["level", "mode", "check", "slack (ns)", "from", "to"], paths)
    return table


def flat_timing(build):
    text = build.log("flat-timing")
    scenes = re.findall(r"^(\w+)\s+(slow|fast)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$", text, re.M)
    need(scenes, "the mode and corner rows in flat-timing.log")
    final = search(r"^flat timing: (PASS|FAIL), worst setup (-?[\d.]+) ns \(([^)]*)\), worst hold (-?[\d.]+) ns \(([^)]*)\)",
                   text, "the result line in flat-timing.log")
    header = search(r"^group((?:\s+\w+/\w+)+)\s*$", text, "the port group heading in flat-timing.log")
    columns = header.group(1).split()
    groups = []
    for line in text[header.end():].splitlines():
        fields = line.split()
        if not fields:
            if groups:
                break
            continue
        if len(fields) != len(columns) + 1:
            raise Missing(f"{len(columns)} slacks on the port group line '{line.strip()}' of flat-timing.log")
        groups.append(fields)
    need(groups, "port group rows in flat-timing.log")
    clear_heading = search(r"^through the clear pins to gate enables and bank pins.*$", text,
                           "the clear path heading in flat-timing.log")
    clear = re.findall(r"^(\w+)\s+(slow|fast)\s+(-|-?[\d.]+)\s+(-|-?[\d.]+)\s+(\d+)\s*$",
                       text[clear_heading.end():], re.M)
    if len(clear) != len(scenes):
        raise Missing(f"{len(clear)} clear path rows against {len(scenes)} modes and corners in flat-timing.log")
    return {"verdict": final.group(1), "worst_setup": float(final.group(2)), "setup_at": final.group(3),
            "worst_hold": float(final.group(4)), "hold_at": final.group(5), "scenes": scenes,
            "columns": columns, "groups": groups, "clear": clear}


def flat_tables(build):
    flat = flat_timing(build)
    rows = [[mode, role, signed(float(setup)), signed(float(hold))] for mode, role, setup, hold in flat["scenes"]]
    table = list_table(f"Flat timing of the routed levels, worst slack in ns ({build.run}, {flat['verdict']})",
                       ["mode", "corner", "setup", "hold"], rows)

    def pair(cell):
        setup, hold = cell.split("/")
        return " / ".join("\u2014" if value == "-" else signed(float(value)) for value in (setup, hold))

    rows = [[lit(fields[0])] + [pair(cell) for cell in fields[1:]] for fields in flat["groups"]]
    table += "\n" + list_table(f"Flat timing by port group, worst setup / hold slack in ns ({build.run})",
                               ["ports"] + [column.replace("/", " at ") for column in flat["columns"]], rows)

    def slack(value):
        return "\u2014" if value == "-" else signed(float(value))

    rows = [[mode, role, slack(setup), slack(hold), grouped(int(count))]
            for mode, role, setup, hold, count in flat["clear"]]
    table += "\n" + list_table(f"Resets through the clear pins to the gate enables and bank pins, worst slack "
                               f"in ns ({build.run}; \u2014: the mode holds the resets released)",
                               ["mode", "corner", "setup", "hold", "ends reached"], rows)
    return table


def scan_chains(build):
    text = build.log("scan-shift")
    rows = []
    totals = {}
    for level in LEVELS:
        result = search(rf"^scan_shift {level}: (PASS|FAIL), (\d+) chains, (\d+) flops.*?(\d+) spare flops off the chains;"
                        rf" (\d+) shift cycles", text, f"the result of {level} in scan-shift.log")
        totals[level] = result
    top_start = text.find("run.sh mce_top")
    top_chains = re.findall(r"^chain\s+(\d+)\s+(\w+) length\s+(\d+) measured\s+(\d+) mismatches\s+(\d+)",
                            text[top_start:], re.M)
    need(top_chains, "measured chains in scan-shift.log")
    measured = {int(number): (clock, int(length), int(seen), int(mismatches))
                for number, clock, length, seen, mismatches in top_chains}
    for label, numbers in CHAIN_GROUPS:
        members = [measured.get(number) for number in numbers]
        if None in members:
            raise Missing(f"chains {label} in the top's scan shift result")
        clocks = sorted({member[0] for member in members})
        lengths = {}
        for number, member in zip(numbers, members):
            lengths.setdefault(member[1], []).append(number)
        parts = []
        for length, numbers_at in sorted(lengths.items()):
            if len(lengths) > 1 and len(numbers_at) <= 4:
                parts.append(f"{length} (chains {', '.join(str(number) for number in numbers_at)})")
            else:
                parts.append(str(length))
        measured_ok = all(member[1] == member[2] and member[3] == 0 for member in members)
        rows.append([label, ", ".join(lit(clock) for clock in clocks), " or ".join(parts),
                     "at its length, 0 mismatches" if measured_ok else "FAIL"])
    table = list_table(f"Scan chains as measured by the scan shift check ({build.run})",
                       ["chains", "clock", "flops", "shifted"], rows)
    rows = [[lit(level), totals[level].group(2), grouped(int(totals[level].group(3))), totals[level].group(4),
             totals[level].group(1)] for level in LEVELS]
    table += "\n" + list_table(f"Scan flops by level, the top's count holding the tiles' ({build.run})",
                               ["level", "chains", "flops on the chains", "spare flops off the chains", "verdict"], rows)
    return table


def idle_power(build):
    text = build.log("idle-power")
    result = {}
    for window in ("workload", "idle"):
        match = search(rf"^{window}: window (\d+) to (\d+) ns, standard cells ([\d.]+) mW \(top ([\d.]+), (.*?)\), "
                       rf"banks ([\d.]+) mW left out, ([\d.]+)% of pins with activity", text,
                       f"the {window} line in idle-power.log")
        tiles = re.findall(r"(u_tile\d) ([\d.]+)", match.group(5))
        need(len(tiles) == 4 or None, f"four tiles on the {window} line of idle-power.log")
        result["full" if window == "workload" else "idle"] = {
            "begin": int(match.group(1)), "end": int(match.group(2)), "total": float(match.group(3)),
            "top": float(match.group(4)), "tiles": sum(float(value) for _, value in tiles),
            "banks": float(match.group(6)), "activity": match.group(7)}
    final = search(r"^idle power: (PASS|FAIL), idle ([\d.]+) mW, full load ([\d.]+) mW, ratio ([\d.]+) \(limit ([\d.]+)\)",
                   text, "the result line in idle-power.log")
    result["verdict"] = final.group(1)
    result["ratio"] = float(final.group(2)) / float(final.group(3))
    result["limit"] = float(final.group(5))
    return result


def power_groups(build, level, block=None):
    script = Path(__file__).resolve().parent / "power_groups.py"
    table = build.folder / "signoff" / level / "power" / "instances.tsv"
    command = [sys.executable, str(script), str(table)]
    if block:
        command += ["--block", f"mce_tile={build.folder / 'signoff' / block / 'power' / 'instances.tsv'}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise Missing(f"power groups of {level}: {result.stderr.strip() or result.stdout.strip()}")
    groups = {}
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"(\S.*?)\s{2,}(-?[\d.]+)\s+[\d.]+%\s+([\d,]+)", line.strip())
        if match:
            groups[match.group(1)] = (float(match.group(2)), int(match.group(3).replace(",", "")))
    need(groups.get("total of the table"), f"the total of the power groups of {level}")
    priced = re.search(r"^(\d+) x mce_tile at ([\d.]+) mW of its own table", result.stdout, re.M)
    whole = re.search(r"^with the blocks priced: ([\d.]+) mW", result.stdout, re.M)
    return groups, priced, whole


def power(build):
    idle = idle_power(build)
    top_groups, priced, whole = power_groups(build, "mce_top", "mce_tile")
    tile_groups, _, _ = power_groups(build, "mce_tile")
    need(priced and whole, "the tiles priced from their own table in the top's power groups")
    banks = sum(mw for name, (mw, _) in top_groups.items() if name.startswith("bank,"))
    need(banks or None, "the banks in the top's power groups")
    top_own = top_groups["total of the table"][0] - banks - sum(
        mw for name, (mw, _) in top_groups.items() if name.startswith("block,"))
    tiles = int(priced.group(1)) * float(priced.group(2))
    signed_off = build.figure("mce_top", "power_mw")
    if abs(signed_off - float(whole.group(1))) > 0.01:
        raise Missing(f"the power groups' whole design ({whole.group(1)} mW) to match the sign-off's {signed_off:.2f} mW")
    full, quiet = idle["full"], idle["idle"]

    # The check's windows must be the bench's, which the sign-off prices too
    bench = {window: [build.figure("mce_top", f"bench_{window}_{name}") for name in ("begin_ns", "end_ns",
                      "cycles", "register_accesses")] for window in ("sustained", "idle")}
    for window, measured in (("sustained", full), ("idle", quiet)):
        if bench[window][:2] != [measured["begin"], measured["end"]]:
            raise Missing(f"the idle-power check's {window} window to be the bench's in the top's sign-off report")
    rows = [
        ["window (ns)"] + [f"{grouped(bench[window][0])} to {grouped(bench[window][1])}"
                           for window in ("sustained", "idle", "sustained")],
        [lit("clk") + " cycles in the window"] + [grouped(bench[window][2]) for window in ("sustained", "idle", "sustained")],
        ["register port accesses in the window"] + [grouped(bench[window][3]) for window in ("sustained", "idle", "sustained")],
        ["standard cells, top", f"{full['top']:.2f}", f"{quiet['top']:.2f}", f"{top_own:.2f}"],
        ["standard cells, four tiles", f"{full['tiles']:.2f}", f"{quiet['tiles']:.2f}",
         f"{tiles:.2f} ({priced.group(1)} x {float(priced.group(2)):.2f})"],
        ["standard cells, total", f"{full['total']:.2f}", f"{quiet['total']:.2f}", f"{top_own + tiles:.2f}"],
        ["banks, 14 macros (estimate)", f"{full['banks']:.2f}, left out", f"{quiet['banks']:.4f}, left out", f"{banks:.2f}"],
        ["whole design (estimate)", "\u2014", "\u2014", f"{signed_off:.2f}"],
        [f"standard-cell idle ratio (limit {100 * idle['limit']:.0f}%)", "\u2014",
         f"{100 * idle['ratio']:.2f}% ({idle['verdict']})", "\u2014"],
    ]
    table = list_table(f"Power at typical in mW ({build.run})",
                       ["figure", "idle-power check, full load", "idle-power check, idle", "sign-off, full load"], rows)

    names = []
    for groups in (tile_groups, top_groups):
        for name in groups:
            if name not in names and name != "total of the table" and not name.startswith("clock tree, sg13g2_"):
                names.append(name)
    rows = []
    for name in names:
        row = [name + (" (estimate)" if name.startswith("bank,") else "")]
        for groups in (tile_groups, top_groups):
            mw, count = groups.get(name, (None, None))
            row.append("\u2014" if mw is None or count == 0 else f"{mw:.2f} ({grouped(count)})")
        rows.append(row)
    rows.append(["the level's own table"] + [f"{groups['total of the table'][0]:.2f}" for groups in (tile_groups, top_groups)])
    table += "\n" + list_table(f"Sign-off power by group at full load, mW (instances), ``mce_top`` without its tiles ({build.run})",
                               ["group", lit("mce_tile"), lit("mce_top")], rows)
    return table


def ir_drop(build, level):
    result = {}
    for net in ("VDD", "VSS"):
        text = build.item(level, "ir", f"drop/{net}")
        match = search(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", text,
                       f"the {net} drop of {level}")
        fed = None
        for note in build.notes(level, "ir"):
            found = re.search(rf"{net} (?:over its (\d+) pin shapes on (\w+)|at the (\d+) points)", note)
            if found:
                fed = f"{found.group(1)} pin shapes on {found.group(2)}" if found.group(1) else f"{found.group(3)} feed points"
        result[net] = {"percent": float(match.group(1)), "limit": match.group(2), "mv": float(match.group(3)),
                       "at": match.group(4), "x": match.group(5), "y": match.group(6),
                       "fed": need(fed, f"the feed of {net} in the IR note of {level}")}
    return result


def ir_table(build):
    rows = []
    drops = {level: ir_drop(build, level) for level in LEVELS}
    for level in LEVELS:
        for net, drop in drops[level].items():
            estimate = " (estimate)" if level == "mce_top" else ""
            rows.append([lit(level), lit(net), f"{drop['percent']:.3f}%{estimate}", f"{drop['mv']:.2f}",
                         f"{drop['limit']}%", f"{lit(drop['at'])} ({drop['x']}, {drop['y']})", drop["fed"]])
    for net in ("VDD", "VSS"):
        rows.append(["both levels added", lit(net),
                     f"{sum(drops[level][net]['percent'] for level in LEVELS):.3f}% (estimate)",
                     f"{sum(drops[level][net]['mv'] for level in LEVELS):.2f}", "3%", "\u2014", "\u2014"])
    return list_table(f"Static IR drop at full load ({build.run})",
                      ["level", "net", "drop", "mV", "limit", "worst at (um)", "fed at"], rows)


def eco_log(build, log):
    text = build.log(log)
    spares = search(r"^eco_map: (\d+) spare gates, (\d+) spare flops, (\d+) connections", text, f"the spares in {log}.log")
    nets = search(r"^Nets with other wiring: (\d+) of (\d+)", text, f"the rerouted nets in {log}.log")
    masks = search(r"^Masks changed: (\d+) \(([^)]*)\)", text, f"the changed masks in {log}.log")
    cells = search(r"^Cells added (\d+), removed (\d+), moved or resized (\d+)", text, f"the changed cells in {log}.log")
    pins = search(r"^pins (PASS|FAIL): .*? (the \d+ pins of .*)$", text, f"the pin compare in {log}.log")
    return spares, nets, masks, cells, pins


def ecos(build):
    release_views = build.views_check(build.folder / "handoff" / "check")
    columns = []
    for eco, level, log, name in ECOS:
        spares, nets, masks, cells, pins = eco_log(build, log)
        frozen = [entry for entry in build.items(eco, "frozen")]
        need(frozen, f"the frozen checks of {eco}")
        verdict = search(rf"^SIGNOFF (\w+) {eco}:", build.log(eco), f"the SIGNOFF line in {eco}.log").group(1)
        column = {
            "sign-off": verdict,
            "frozen checks": "; ".join(f"{entry['name'].replace('_', ' ')}: {entry['text']}" for entry in frozen),
            "REVISION read by the testbench": f"{build.revision(level)} to {build.revision(eco)}",
            "spare gates and flops taken": f"{counted(spares.group(1), 'gate')}, {counted(spares.group(2), 'flop')}",
            "nets rerouted": f"{nets.group(1)} of {grouped(int(nets.group(2)))}",
            "masks changed": f"{masks.group(1)} ({masks.group(2)})",
            "cells added, removed, moved or resized": f"{cells.group(1)}, {cells.group(2)}, {cells.group(3)}",
            "outline and pins against release 1.0": f"{pins.group(1)}, {pins.group(2).split(' of ')[0]} compared",
        }
        for mode, corners in build.scenes(eco).items():
            for kind, role in (("setup", "slow"), ("hold", "fast")):
                key = f"{kind}_slack_{mode}_{corners[role]}_ns"
                column[f"{kind} at {role}, {mode} (ns)"] = \
                    f"{signed(build.figure(level, key))} to {signed(build.figure(eco, key))}"
        corner = build.scenes(eco)["func"]["slow"]
        before = build.sta(level, "func", corner)[0]["clk"]
        after = build.sta(eco, "func", corner)[0]["clk"]
        column["clock skew at the registers, func at slow (ns)"] = \
            f"{ns(max(before) - min(before))} to {ns(max(after) - min(after))}"

        # The largest change of a port check against the released views
        eco_views = build.views_check(build.folder / "handoff" / "eco_check" / level)
        largest = None
        for key, entries in eco_views["ports"].items():
            released = {(entry["port"], entry["check"]): entry for entry in release_views["ports"].get(key, [])}
            for entry in entries:
                old = released.get((entry["port"], entry["check"]))
                if old is None or port_value(entry["model"]) is None or port_value(old["model"]) is None:
                    continue
                change = port_value(entry["model"]) - port_value(old["model"])
                if largest is None or abs(change) > abs(largest[0]):
                    largest = (change, key, entry)
        need(largest, f"ports of the ECO {eco} to compare with the release")
        change, (_, mode, role), entry = largest
        column["largest change of a port check from the released model"] = \
            f"{change:+.3f} ns, {lit(entry['port'])} {entry['check'].replace('_', ' ')}, {mode} at {role}"
        columns.append((name, column))
    names = list(columns[0][1])
    for _, column in columns[1:]:
        names += [name for name in column if name not in names]
    rows = [[name] + [column.get(name, "\u2014") for _, column in columns] for name in names]
    return list_table(f"The ECOs rehearsed in ``make signoff``, release figures to ECO figures ({build.run})",
                      ["figure"] + [name for name, _ in columns], rows)


def spares(build):
    checks = floorplan_check(build)
    rows = []
    for level in LEVELS:
        match = search(r"spares: (\d+) clusters, (\d+) cells, every register within (\d+) um of one \(at most (\d+);",
                       checks[level], f"the spare clusters of {level} in floorplan-check.log")
        rows.append([lit(level), match.group(1), grouped(int(match.group(2))), f"{match.group(3)} ({match.group(4)})"])
    return list_table(f"Spare cell clusters, measured after placement ({build.run})",
                      ["level", "clusters", "cells", "farthest register from a cluster (limit, um)"], rows)


def antennas(build):
    layouts = build.log("layouts")
    port_diodes = search(r"^port diodes: (\d+)", layouts, "the tile's port diodes in layouts.log").group(1)
    bank_diodes = search(r"^bank input diodes: (\d+)", layouts, "the top's bank input diodes in layouts.log").group(1)
    fault = build.log("antenna-fault")
    query = search(r"^removed all (\d+) port diodes.*\n.*\nResult: FAIL, (\d+) markers on (\d+) nets", fault,
                   "the copy without port diodes in antenna-fault.log")
    inputs = re.findall(r"^\s+\d+\s+(\S+)\s+([\d.]+)\s+(u_tile\d) ([\d.]+)", fault, re.M)
    more = search(r"and (\d+) more in", fault, "the count of inputs over the limit in antenna-fault.log")
    chosen = search(r"^antenna fault: (PASS|FAIL), (.*)$", fault, "the result in antenna-fault.log")
    need(inputs, "the ranked tile inputs in antenna-fault.log")
    first = inputs[0]
    rows = [
        ["diodes at the tile's input ports, each tile", port_diodes],
        ["diodes at the banks' inputs in the top", bank_diodes],
        ["strict deck, merged top without the tile's port diodes",
         f"{query.group(2)} markers on {query.group(3)} nets, {len(inputs) + int(more.group(1))} tile inputs over the limit"],
        ["worst of those inputs", f"{lit(first[2] + '/' + first[0])} at ratio {first[1]}"],
        ["fault case (one port diode removed)", f"{chosen.group(1)}, {chosen.group(2)}"],
    ]
    return list_table(f"Antenna diodes and the strict deck's fault case ({build.run})", ["figure", "value"], rows)


def density(build):
    text = build.log("metal-density")
    tables = [rows for _, headers, rows in text_tables(text) if "density %" in headers]
    entries = need(tables and tables[0], "the layer table in metal-density.log")
    windows = search(r"Windows are (\d+) x \d+ um at a (\d+) um step, (\d+) in all", text, "the windows in metal-density.log")
    rows = []
    for entry in entries:
        if entry["sparsest window %"] == "-":
            sparsest = "\u2014"
        else:
            sparsest = f"{entry['sparsest window %']}% ({entry['failing windows']} under {entry['window min %']}%)"
        rows.append([entry["layer"], f"{entry['density %']}%", f"{entry['min %']}%", f"{entry['max %']}%",
                     entry["rules"], entry["fill to min mm2"], sparsest])
    return list_table(f"Metal density of the merged top GDS, {windows.group(3)} windows of {windows.group(1)} um "
                      f"at a {windows.group(2)} um step ({build.run})",
                      ["layer", "density", "kit min", "kit max", "rules", "fill to min (mm2)", "sparsest window"], rows)


def worst_of(entries, ports, check_name, largest):
    """The worst value of one check over some ports, "no check" where the ports
    compared have none in this mode, and None where none of them was compared"""
    compared = [entry for entry in entries if entry["port"] in ports and entry["check"] == check_name]
    found = [(port_value(entry["model"]), entry["port"]) for entry in compared if port_value(entry["model"]) is not None]
    if not found:
        return "no check" if compared else None
    return max(found) if largest else min(found)


def scan_port_tables(build, registers):
    check = build.views_check(build.folder / "handoff" / "check")
    rows = []
    test_modes = [mode for mode in mode_order(mode for _, mode, _ in check["ports"]) if mode != "func"]
    need(test_modes, "port tables of a test mode in the hand-off check")
    for mode in test_modes:
        for level, groups in (("mce_top", CHAIN_GROUPS), ("mce_tile", [("inside a tile", range(0, 3))])):
            slow = check["ports"].get((level, mode, "slow"))
            fast = check["ports"].get((level, mode, "fast"))
            if slow is None or fast is None:
                raise Missing(f"the {level} {mode} port tables at slow and fast in the hand-off check")
            for label, numbers in groups:
                wanted = {f"scan_in[{number}]" for number in numbers} | {f"scan_out[{number}]" for number in numbers}

                picks = [worst_of(slow, wanted, "setup", True), worst_of(fast, wanted, "hold", True),
                         worst_of(slow, wanted, "clock_to_output_max", True),
                         worst_of(fast, wanted, "clock_to_output_min", False)]
                if mode == "shift" and not all(isinstance(value, tuple) for value in picks):
                    raise Missing(f"every check of the scan ports of chains {label} in the {level} shift tables")
                if not any(isinstance(value, tuple) for value in picks):
                    continue
                cells = [f"{value[0]:.3f} ({lit(value[1])})" if isinstance(value, tuple) else value or "not compared"
                         for value in picks]
                after = "not compared"
                if isinstance(picks[3], tuple):
                    clock = "clk_reg" if label == "19" else "clk"
                    reference = registers.get((mode, level, "fast", clock))
                    reference = need(reference, f"the mean register arrival of {level} {clock} at fast in mode {mode}")
                    after = f"{picks[3][0] - float(reference['mean']):.3f}"
                rows.append([mode, label if level == "mce_top" else f"{label} (the tile alone)"] + cells + [after])
    table = list_table(f"Scan ports against the clock edge at the block's clock pin, from the timing models ({build.run})",
                       ["mode", "chains", "input setup, slow (ns)", "input hold, fast (ns)", "output latest, slow (ns)",
                        "output earliest, fast (ns)", "earliest output after the reference, fast (ns)"], rows)
    return table


def view_faults(build):
    rows = []
    handoff = build.folder / "handoff"
    cases = [("release, shift models swapped", handoff / "shift_fault")]
    for _, level, _, name in ECOS:
        cases.append((f"ECO, {name}, shift model swapped", handoff / "shift_fault" / f"eco_{level}" / "check"))
    if "capture" in build.modes():
        cases.append(("release, capture models swapped", handoff / "capture_fault"))
    if "atspeed" in build.modes():
        cases.append(("release, at-speed models swapped", handoff / "atspeed_fault"))
    for name, folder in cases:
        text = read_text(folder / "views_check.txt")
        verdict = search(r"^views check of (.*): (PASS|FAIL.*)$", text, f"the verdict in {folder}/views_check.txt")
        counts = {}
        for line in re.findall(r"^FAIL (mce_\w+) (.*)$", text, re.M):
            level, rest = line
            words = rest.split()
            mode = "func" if words and words[0] in ROLES else words[0]
            counts[(level, mode)] = counts.get((level, mode), 0) + 1
        need(counts, f"the faults found in {folder}/views_check.txt")
        detail = ", ".join(f"{count} in {lit(level)} {mode}" for (level, mode), count in sorted(counts.items()))
        rows.append([name, verdict.group(2), detail])
    steps = ["handoff-check-shift-fault"] + [f"handoff-check-{mode}-fault" for mode in ["capture", "atspeed"]
                                             if mode in build.modes()]
    for step in steps:
        result = search(rf"^{step}: (PASS|FAIL), (.*)$", build.log(step), f"the result in {step}.log")
        rows.append([lit(f"make {step}"), result.group(1), result.group(2)])
    return list_table(f"The views check on copies of the release with test-mode models swapped ({build.run})",
                      ["views", "verdict", "faults found"], rows)


def capture_figures(build):
    if "capture" not in build.modes():
        return f"The reports of {build.run} hold no capture mode, so there are no capture figures.\n"
    rows = []
    for level in LEVELS:
        text = read_text(build.folder / "handoff" / level / f"{level}.capture.txt")
        if level == "mce_top":
            banks = search(r"^banks: (\d+)", text, f"the banks in {level}.capture.txt").group(1)
            count = search(r"^registers that capture a bank output: (\d+)", text,
                           f"the registers behind the banks in {level}.capture.txt").group(1)
            listed = text.split("registers that capture a bank output:\n", 1)
            names = [line for line in listed[1].splitlines() if line.strip()] if len(listed) == 2 else []
            if len(names) != int(count):
                raise Missing(f"{count} registers in the bank list of {level}.capture.txt, found {len(names)}")
            rows.append([lit(level), "registers that capture an output of a bank at a pulse on " + lit("clk"),
                         f"{grouped(int(count))}, behind {banks} banks"])
        arrivals = re.findall(r"^scan_en to (\S+): (\d+) pins, latest arrival ([\d.]+) ns at (\S+)", text, re.M)
        need(arrivals, f"the scan_en arrivals in {level}.capture.txt")
        for kind, pins, latest, pin in arrivals:
            rows.append([lit(level), f"{lit('scan_en')} to {kind if kind == 'register' else lit(kind)} pins, "
                         f"latest arrival at slow (ns)", f"{latest} at {lit(pin)} ({grouped(int(pins))} pins)"])
    return list_table(f"Capture figures of the hand-off, from each level's ``capture.txt`` ({build.run})",
                      ["level", "figure", "value"], rows)


def atspeed_figures(build):
    if "atspeed" not in build.modes():
        return f"The reports of {build.run} hold no at-speed mode, so there are no at-speed figures.\n"
    rows = []
    for level in LEVELS:
        name = f"{level}.atspeed.txt"
        text = read_text(build.folder / "handoff" / level / name)
        if level == "mce_top":
            for clock in ["clk", "clk_reg"]:
                pattern = search(rf"^pattern on {clock} \((\d+) registers\)\n  unknown after launch: (\d+)\n"
                                 rf"  to mask after capture: (\d+)\n((?:    \S+ +\d+\n)+)", text,
                                 f"the pattern on {clock} in {name}")
                masked = int(pattern.group(3))
                listed = 0
                for part in text.split(f"\nregisters to mask after a pattern on {clock}, ")[1:]:
                    listed += len([line for line in part.split("\n\n")[0].splitlines()[1:] if line.strip()])
                if listed != masked:
                    raise Missing(f"{masked} registers in the {clock} mask lists of {name}, found {listed}")
                instances = ", ".join(f"{grouped(int(count))} in {lit(instance)}" for instance, count in
                                      re.findall(r"^ {4}(\S+) +(\d+)$", pattern.group(4), re.M) if int(count))
                rows.append([lit(level), f"registers to mask after an at-speed pattern on {lit(clock)}",
                             f"{grouped(masked)} of {grouped(int(pattern.group(1)))}"
                             + (f" ({instances})" if instances else "")
                             + f", {grouped(int(pattern.group(2)))} unknown after launch"])
        arrivals = re.findall(r"^scan_en to (\S+): (\d+) pins, latest arrival ([\d.]+) ns at (\S+)", text, re.M)
        need(arrivals, f"the scan_en arrivals in {name}")
        for kind, pins, latest, pin in arrivals:
            rows.append([lit(level), f"{lit('scan_en')} to {kind if kind == 'register' else lit(kind)} pins, "
                         f"latest arrival at slow (ns)", f"{latest} at {lit(pin)} ({grouped(int(pins))} pins)"])
        gates = search(r"^clock gates \((\S+)\): (\d+), test enable \(SCE\) from scan_en (\d+), from test_mode (\d+)$",
                       text, f"the clock gates' test enables in {name}")
        rows.append([lit(level), f"clock gates ({lit(gates.group(1))}), test enable from {lit('scan_en')} "
                     f"and from {lit('test_mode')}", f"{gates.group(2)}: {gates.group(3)} and {gates.group(4)}"])
    return list_table(f"At-speed figures of the hand-off, from each level's ``atspeed.txt`` ({build.run})",
                      ["level", "figure", "value"], rows)


def rewrite_section(path, sections, name, run):
    """One section of a written file replaced from another run, which a note under the first line names"""
    if name not in sections:
        sys.exit(f"integration_figures: FAIL, no section {name}")
    try:
        text = sections[name]()
    except (Missing, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        sys.exit(f"integration_figures: FAIL, section {name} lacks figures ({error})")
    old = path.read_text()
    begin, end = f".. begin {name}\n", f".. end {name}\n"
    if old.count(begin) != 1 or old.count(end) != 1:
        sys.exit(f"integration_figures: FAIL, {path} has no single section {name}")
    head, rest = old.split(begin)
    _, tail = rest.split(end)
    lines = head.split("\n")
    note = f".. Section {name} is rewritten from the reports of {run} (--section {name})."
    lines = [line for line in lines if not line.startswith(f".. Section {name} ")]
    lines.insert(1, note)
    path.write_text("\n".join(lines) + begin + "\n" + text + end + tail)


def main():
    parser = argparse.ArgumentParser(description="Write the integration notes' figures from a make signoff build.")
    parser.add_argument("build", type=Path, help="the build folder of a make signoff run")
    parser.add_argument("run", help="the run's label, as in 'run 031'")
    parser.add_argument("--release", help="the release that the run decides, as in 1.5")
    parser.add_argument("--output", type=Path, help="file to write instead of stdout")
    parser.add_argument("--section", help="rewrite only this section of the --output file from the build")
    arguments = parser.parse_args()
    if arguments.section and not (arguments.output and arguments.output.is_file()):
        sys.exit("integration_figures: FAIL, --section needs an existing --output file")

    if not arguments.build.is_dir():
        sys.exit(f"integration_figures: FAIL, no build folder {arguments.build}")
    build = Build(arguments.build, arguments.run)

    # Each fragment stands between its own markers, by which the notes include it
    sections = [
        ("history", lambda: release_history(build, arguments.release)),
        ("run", lambda: release_run(build)),
        ("views-files", lambda: handoff_files(build)),
        ("views-agreement", lambda: handoff_agreement(build)),
        ("checks", lambda: physical_checks(build)),
        ("outline-pins", lambda: outline(build)[0]),
        ("outline-supply", lambda: outline(build)[1]),
        ("size", lambda: size(build)),
        ("clocks-periods", lambda: clock_periods(build)),
        ("clocks-signoff", lambda: clock_arrival(build)),
        ("clocks-handoff", lambda: handoff_insertion(build)[0]),
        ("timing", lambda: timing(build)),
        ("flat", lambda: flat_tables(build)),
        ("scan", lambda: scan_chains(build)),
        ("power", lambda: power(build)),
        ("ir", lambda: ir_table(build)),
        ("spares", lambda: spares(build)),
        ("eco", lambda: ecos(build)),
        ("antenna", lambda: antennas(build)),
        ("density", lambda: density(build)),
        ("test-ports", lambda: scan_port_tables(build, handoff_insertion(build)[1])),
        ("test-capture", lambda: capture_figures(build)),
        ("test-atspeed", lambda: atspeed_figures(build)),
        ("test-faults", lambda: view_faults(build)),
    ]
    # The notes find a marker by its text, so no marker may begin another
    names = [name for name, _ in sections]
    for name in names:
        if any(other != name and other.startswith(name) for other in names):
            raise SystemExit(f"integration_figures: marker {name} is the start of another marker")
    if arguments.section:
        rewrite_section(arguments.output, dict(sections), arguments.section, arguments.run)
        return
    missing = []
    parts = [f".. Generated by flow/reports/integration_figures.py from the reports of {arguments.run}; "
             f"do not edit by hand, run the script again.", ""]
    for name, write in sections:
        try:
            text = write()
        except Missing as error:
            missing.append(f"{name}: {error}")
            continue
        except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            missing.append(f"{name}: unreadable report ({type(error).__name__}: {error})")
            continue
        parts += [f".. begin {name}", "", text, f".. end {name}", ""]

    if missing:
        for line in missing:
            print(f"integration_figures: missing {line}", file=sys.stderr)
        print(f"integration_figures: FAIL, {len(missing)} sections lack figures in {arguments.build}", file=sys.stderr)
        sys.exit(1)
    text = "\n".join(parts)
    if arguments.output:
        arguments.output.write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
