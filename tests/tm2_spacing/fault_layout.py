"""A small GDS with one pair of TopMetal2 lines that breaks TM2.bR and three that don't."""

import argparse

import klayout.db as db

from tm2_spacing import topmetal2_layer

# (width, length, space) of each pair in um, lines running north
PAIRS = [
    (10.0, 60.0, 3.0),   # breaks the rule
    (4.0, 100.0, 3.0),   # neither line wide
    (10.0, 40.0, 3.0),   # run too short
    (10.0, 100.0, 6.0),  # far enough apart
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_fault")
    layer = layout.layer(*topmetal2_layer(args.map))
    for number, (width, length, space) in enumerate(PAIRS):
        x = 100.0 * number
        for left in (x, x + width + space):
            top.shapes(layer).insert(db.DBox(left, 0.0, left + width, length))
    layout.write(args.out)


if __name__ == "__main__":
    main()
