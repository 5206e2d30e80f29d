include = "signoff/mce_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/mce_top/netlist.v"
def = "build/pnr/mce_top/final.def"
gds = "build/pnr/mce_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mce_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mce_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "mce_tile"
lef = "build/pnr/mce_tile/mce_tile.lef"
gds = "build/pnr/mce_tile/final.gds"
lib = { slow = "build/pnr/mce_tile/mce_tile_slow.lib", typical = "build/pnr/mce_tile/mce_tile_typ.lib", fast = "build/pnr/mce_tile/mce_tile_fast.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "compute reset pin, sampled by the reset synchronizer in clk"

[[crossing]]
scheme = "synchroniser"
from = ["rst_reg_n"]
modes = ["func"]
reason = "register-domain reset pin, sampled by the reset synchronizer in clk_reg"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are swapped in and stitched after floorplan and placement"
