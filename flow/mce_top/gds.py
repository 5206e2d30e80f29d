# Stream mce_top: the routed DEF with the layouts of its cells, banks and tiles
#
# Usage: python gds.py DEF OUT.gds LEF... -- GDS...

import os
import re
import sys

import klayout.db as kdb

arguments = sys.argv[1:]
def_file, out_file = arguments[0], arguments[1]
split = arguments.index("--")
lef_files = [os.path.abspath(path) for path in arguments[2:split]]
gds_files = arguments[split + 1:]
top_name = "mce_top"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# The reader takes map and LEF paths relative to the DEF's folder, so both
# are given in full. A LEF that isn't found is skipped with a warning only:
# the DEF's vias are then dropped, and a flipped instance of an unknown size
# lands off its place.
technology = kdb.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = kdb.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# Every cell but the top and the vias takes its shapes from a GDS alone
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files:
    print(f"reading {gds}")
    layout.read(gds)

final = kdb.Layout()
final.dbu = layout.dbu
final.create_cell(top_name).copy_tree(top)

# The kit's banks hold a few bit-cell frames that are empty in its own layout
empty_frames = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

faults = 0
for cell in final.each_cell():
    if cell.is_empty() and empty_frames.match(cell.name):
        continue
    if cell.is_empty():
        print(f"ERROR: cell {cell.name} has no layout")
        faults += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is placed nowhere")
        faults += 1

# No time stamps, so that the same layout streams to the same bytes
save_options = kdb.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
final.write(out_file, save_options)
print(f"wrote {out_file}: {final.cells()} cells, {faults} faults")
sys.exit(1 if faults else 0)
