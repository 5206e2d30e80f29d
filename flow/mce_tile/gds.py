"""Stream the routed tile to GDS with the kit's cell layouts."""

import os
import sys

import klayout.db as kdb

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
results = os.environ["RESULTS"]
design = "mce_tile"

# The DEF is read against the platform's LEFs, which the flow used, and the
# layers are mapped by the platform's map file. Paths are absolute, because
# the reader takes relative ones from the DEF's folder.
technology = kdb.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False

layout = kdb.Layout()
layout.read(os.path.join(results, "final.def"), options)
top = layout.cell(design)

# Cells come in with their LEF views. These are emptied, and the kit's
# layouts are read into them by name. Vias made from the DEF stay.
placed = {layout.cell(index).name for index in top.each_child_cell()}
for name in placed:
    if not name.startswith("VIA_"):
        layout.cell(name).clear()
layout.read(os.path.join(kit, "gds", "sg13g2_stdcell.gds"))

empty = sorted(name for name in placed
               if not name.startswith("VIA_") and layout.cell(name).bbox().empty())
if empty:
    sys.exit(f"cells without a layout: {' '.join(empty)}")

# Only the tile and what it places go out.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Without time stamps the same layout streams to the same bytes, so two
# streams of one tile can be compared by checksum.
save_options = kdb.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(os.path.join(results, "final.gds"), save_options)
print(f"final.gds: {len(placed)} cells, {top.bbox().width() * layout.dbu:.2f} x "
      f"{top.bbox().height() * layout.dbu:.2f} um")
