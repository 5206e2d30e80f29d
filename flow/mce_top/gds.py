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

# Every cell but the top and the vias takes its shapes from a GDS alone.
# The first GDS that holds a cell defines it, and later copies are skipped,
# because the reader would otherwise add their shapes to the cell a second
# time. Such copies are the tile's standard cells and vias, and the cells that
# both banks share. Cleared cells are marked as ghosts, since the reader also
# skips a GDS cell whose name an empty cell holds, and the tile stays empty.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

def flat_layers(source, cell):
    layers = {}
    for index in source.layer_indexes():
        region = kdb.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            info = source.get_info(index)
            layers[(info.layer, info.datatype)] = region
    return layers


# A copy that is skipped must draw the same shapes as the cell it leaves in
# place, or the merge would hide a difference, such as a tile via that shares
# its name with another of the top's vias.
faults = 0
compared = 0
gds_options = kdb.LoadLayoutOptions()
gds_options.cell_conflict_resolution = kdb.LoadLayoutOptions.SkipNewCell
for gds in gds_files:
    print(f"reading {gds}")
    incoming = kdb.Layout()
    incoming.read(gds)
    for cell in incoming.each_cell():
        held = layout.cell(cell.name)
        if held is None or held.ghost_cell:
            continue
        compared += 1
        mine, theirs = flat_layers(layout, held), flat_layers(incoming, cell)
        if any(key not in mine or key not in theirs or not (mine[key] ^ theirs[key]).is_empty()
               for key in set(mine) | set(theirs)):
            print(f"ERROR: cell {cell.name} of {gds} differs from the one already read")
            faults += 1
    layout.read(gds, gds_options)
print(f"{compared} cells read more than once, each compared with its first copy")

final = kdb.Layout()
final.dbu = layout.dbu
final.create_cell(top_name).copy_tree(top)

# The kit's banks hold a few bit-cell frames that are empty in its own layout
empty_frames = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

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
