#!/usr/bin/env python3
# Two GDS files of one top cell compared: cells, one cell's shapes, size and an XOR by layer

import argparse
import os
import sys
import time

import klayout.db as kdb

KIT_GDS = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "gds", "sg13g2_stdcell.gds")


def cannot_judge(message):
    print(f"gds_compare: cannot judge, {message}")
    sys.exit(2)


def read(path):
    if not os.path.isfile(path):
        cannot_judge(f"{path} is missing")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        cannot_judge(f"{path} does not read ({error})")
    return layout


def shape_count(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return "absent"
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


def layer_index(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return layout.layer(layer, datatype) if index is None else index


# Texts are compared as sets, so a label repeated at one place counts once
def texts(layout, cell, index):
    flat = kdb.Texts(layout.begin_shapes(cell, index))
    return {(text.string, text.x, text.y) for text in flat.each()}


parser = argparse.ArgumentParser(description="Compare two GDS files of one top cell.")
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("--top", default="mce_top")
parser.add_argument("--cell", default="sg13g2_sdfrbpq_1", help="standard cell whose shapes are counted")
parser.add_argument("--threads", type=int, default=4, choices=range(1, 5))
parser.add_argument("--tile-um", type=float, default=250.0)
arguments = parser.parse_args()

started = time.time()
paths = [arguments.first, arguments.second]
layouts = [read(path) for path in paths]
kit = read(KIT_GDS)

tops = []
for path, layout in zip(paths, layouts):
    top = layout.cell(arguments.top)
    if top is None:
        cannot_judge(f"{path} has no cell {arguments.top}")
    tops.append(top)
if layouts[0].dbu != layouts[1].dbu:
    cannot_judge(f"database units differ ({layouts[0].dbu} and {layouts[1].dbu})")

# Summary
print(f"first   {paths[0]}")
print(f"second  {paths[1]}")
print(f"kit     {KIT_GDS}")
print()
rows = [("", "first", "second", "kit"),
        ("size (bytes)", *(f"{os.path.getsize(path):,}" for path in paths + [KIT_GDS])),
        ("cells", *(str(layout.cells()) for layout in layouts + [kit])),
        (f"{arguments.cell} shapes", *(str(shape_count(layout, arguments.cell)) for layout in layouts + [kit]))]
for row in rows:
    print(f"{row[0]:24} {row[1]:>12} {row[2]:>12} {row[3]:>12}")
print()

# XOR of the flattened top cell
layers = sorted({(info.layer, info.datatype) for layout in layouts
                 for info in (layout.get_info(index) for index in layout.layer_indexes())})
processor = kdb.TilingProcessor()
processor.dbu = layouts[0].dbu
processor.threads = arguments.threads
processor.tile_size(arguments.tile_um, arguments.tile_um)
differences = []
script = []
for number, (layer, datatype) in enumerate(layers):
    for name, layout, top in zip("ab", layouts, tops):
        processor.input(f"{name}{number}", layout, top.cell_index(), layer_index(layout, layer, datatype))
    differences.append(kdb.Region())
    processor.output(f"x{number}", differences[-1])
    script.append(f"_output(x{number}, a{number} ^ b{number})")
processor.queue("; ".join(script))
xor_started = time.time()
processor.execute("XOR")
xor_seconds = time.time() - xor_started

print(f"XOR of {arguments.top}, flattened, {arguments.threads} threads, {arguments.tile_um:g} um tiles "
      f"({xor_seconds:.0f} s), and its texts")
print(f"{'layer':>8}  {'polygons':>8}  {'texts':>8}")
total = 0
differing = 0
for number, (layer, datatype) in enumerate(layers):
    polygons = differences[number].merged().count()
    first_texts, second_texts = (texts(layout, top, layer_index(layout, layer, datatype))
                                 for layout, top in zip(layouts, tops))
    labels = len(first_texts ^ second_texts)
    total += polygons + labels
    differing += 1 if polygons + labels else 0
    print(f"{layer:>4}/{datatype:<3}  {polygons:8}  {labels:8}")

seconds = time.time() - started
if total:
    print(f"gds_compare: FAIL, {total} differences on {differing} of {len(layers)} layers ({seconds:.0f} s)")
    sys.exit(1)
print(f"gds_compare: PASS, no difference on {len(layers)} layers ({seconds:.0f} s)")
