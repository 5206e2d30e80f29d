"""Space between TopMetal2 lines where one is wide and they run side by side (the kit's TM2.bR)."""

import argparse
import os
import sys

try:
    import klayout.db as db
except ImportError as missing:
    print(f"tm2_spacing: FAIL, no KLayout module ({missing})")
    sys.exit(1)


def topmetal2_layer(map_file):
    """Layer and datatype of drawn TopMetal2 in the kit's layer map."""
    with open(map_file) as source:
        for line in source:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
                return int(fields[2]), int(fields[3])
    raise ValueError(f"{map_file}: no TopMetal2 drawing layer")


def load(path, map_file, lef_files):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.endswith(".def"):
        config = options.lefdef_config
        config.map_file = map_file
        # relative LEF paths would be taken from the DEF's folder
        config.lef_files = [os.path.abspath(lef) for lef in lef_files]
        config.read_lef_with_def = False
        config.dbu = 0.001
        options.lefdef_config = config
    layout.read(path, options)
    return layout


def run_length(pair):
    """Length over which the two edges of a pair face each other."""
    first, second = pair.first, pair.second
    if first.dx() == 0 and second.dx() == 0:
        low = max(min(first.p1.y, first.p2.y), min(second.p1.y, second.p2.y))
        high = min(max(first.p1.y, first.p2.y), max(second.p1.y, second.p2.y))
    else:
        low = max(min(first.p1.x, first.p2.x), min(second.p1.x, second.p2.x))
        high = min(max(first.p1.x, first.p2.x), max(second.p1.x, second.p2.x))
    return max(high - low, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="GDS, or DEF with its LEF files")
    parser.add_argument("--map", required=True, help="the kit's layer map")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--cell", help="cell to check, the top cell if not given")
    parser.add_argument("--space", type=float, default=5.0, help="um")
    parser.add_argument("--width", type=float, default=5.0, help="um, a wide line is wider than this")
    parser.add_argument("--run", type=float, default=50.0, help="um, parallel run beyond which the rule holds")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        layer, datatype = topmetal2_layer(args.map)
        layout = load(args.layout, args.map, args.lef)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"tm2_spacing: FAIL, layout not read: {error}")
        return 1
    if args.cell:
        cell = layout.cell(args.cell)
    else:
        cell = layout.top_cell() if len(layout.top_cells()) == 1 else None
    if cell is None:
        print(f"tm2_spacing: FAIL, no cell {args.cell or 'at the top'} in {args.layout}")
        return 1
    dbu = layout.dbu
    index = layout.find_layer(layer, datatype)
    topmetal2 = db.Region()
    if index is not None:
        topmetal2 = db.Region(cell.begin_shapes_rec(index))
    topmetal2.merge()

    # Opening by half the width keeps only the parts wider than it.
    half = round(args.width / 2 / dbu)
    wide = topmetal2.sized(-half).sized(half)

    # Shielding is off: each wide part lies on its own line, which would
    # otherwise hide it from every neighbor.
    space = round(args.space / dbu)
    longer_than = round(args.run / dbu) + 1
    search = round(5 * args.space / dbu)
    projection = db.Region.Projection
    close = topmetal2.separation_check(wide, space, False, projection, None, longer_than, None, False)
    near = topmetal2.separation_check(wide, search, False, projection, None, longer_than, None, False)
    parallel = topmetal2.space_check(search, False, projection, None, longer_than, None)

    # a pair of two wide lines comes once from each side
    unique = {}
    for pair in close.each():
        unique.setdefault((str(pair.bbox()), pair.distance()), pair)
    pairs = sorted(unique.values(), key=lambda pair: pair.distance())
    nearest = min((pair.distance() for pair in near.each()), default=None)
    nearest_any = min((pair.distance() for pair in parallel.each()), default=None)

    with open(args.report, "w") as report:
        report.write(f"layout {args.layout}, cell {cell.name}\n")
        report.write(f"TopMetal2 {layer}/{datatype}: {topmetal2.count()} shapes, "
                     f"{wide.count()} parts wider than {args.width:g} um\n")
        report.write(f"pairs closer than {args.space:g} um over more than {args.run:g} um: {len(pairs)}\n")
        report.write("space um  run um  first edge  second edge\n")
        for pair in pairs:
            report.write(f"{pair.distance() * dbu:8.3f}  {run_length(pair) * dbu:6.1f}  "
                         f"{pair.first.transformed(db.CplxTrans(dbu))}  "
                         f"{pair.second.transformed(db.CplxTrans(dbu))}\n")

    for pair in pairs[:10]:
        box = pair.bbox().transformed(db.CplxTrans(dbu))
        print(f"  {pair.distance() * dbu:.3f} um over {run_length(pair) * dbu:.1f} um at "
              f"({box.left:.2f}, {box.bottom:.2f}) .. ({box.right:.2f}, {box.top:.2f})")

    def um(value):
        return f"none within {search * dbu:g} um" if value is None else f"{value * dbu:.3f} um"

    noun = "pair" if len(pairs) == 1 else "pairs"
    figures = (f"{len(pairs)} {noun} under {args.space:g} um, minimum space beside a wide line {um(nearest)}, "
               f"minimum space between parallel lines {um(nearest_any)}, "
               f"{wide.count()} wide parts in {topmetal2.count()} TopMetal2 shapes")
    if topmetal2.is_empty():
        print(f"tm2_spacing: FAIL, no TopMetal2 in {args.layout}")
        return 1
    if pairs:
        print(f"tm2_spacing: FAIL, {figures}")
        return 1
    print(f"tm2_spacing: PASS, {figures}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"tm2_spacing: FAIL, {type(error).__name__}: {error}")
        sys.exit(1)
