# Example ECO of the routed tile (make eco ECO_LEVEL=mce_tile): the patched
# RTL, its synthesis and the layout that spare cells and new metal make of it
include = "signoff/mce_tile.limits.toml"
design = "build/eco_tile/design.json"

[files]
synth = "build/eco_tile/synth/netlist.v"
def = "build/eco_tile/final.def"
gds = "build/eco_tile/final.gds"

# The spares were placed with the tile, so every cell, fill included, stays
# where the routed start has it, and so do the pins and the outline. Only
# wires and vias change.
[frozen]
start = "build/pnr/mce_tile/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "metal-only ECO on the spare cells that the tile's layout placed"

# The banks stand in the top's RTL, which the tile's bench runs around it
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Power and IR drop at full load: the workload's sustained sweeps, not its
# whole run, most of which is loading and dumping with the tiles stopped
[power]
from_ns = "sustained_begin_ns"
to_ns = "sustained_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/mce_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mce_tile.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mce_tile.capture.sdc"]

[[mode]]
name = "atspeed"
sdc = ["constraints/mce_tile.atspeed.sdc"]

# Since release 1.6 the clock gates take their test enable from scan_en, and
# the tile has no reset synchronizer, so test_mode is read nowhere inside
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the pin stays so that the tile's pins equal release 1.0's, which the top's floorplan and abstract rest on"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched after floorplan and placement"

# Port budgets of the tile, derived from the top's network band timing
[[timing.port]]
name = "op_*"
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "res_*"
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "run"
input_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

# Scan ports: a quarter of the period each way, of the functional period
# in functional and at-speed capture and of the tester's in shift and capture
[[timing.port]]
name = "scan_*"
modes = ["func", "atspeed"]
input_ns = [0.0, 2.125]
output_ns = [0.0, 2.125]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20
