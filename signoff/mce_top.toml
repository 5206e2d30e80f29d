include = ["signoff/mce_top.limits.toml", "signoff/mce_top.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/mce_top/netlist.v"
def = "build/pnr/mce_top/final.def"
gds = "build/pnr/mce_top/final.gds"

# Power and IR drop at full load: the workload's sustained sweeps, not its
# whole run, most of which is loading and dumping with the tiles stopped
[power]
from_ns = "sustained_begin_ns"
to_ns = "sustained_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/mce_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mce_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mce_top.capture.sdc"]

[[mode]]
name = "atspeed"
sdc = ["constraints/mce_top.atspeed.sdc"]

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

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.cross_req", "u_regport.core_ack"]
reason = "four-phase handshake: the request crosses into clk and the acknowledge back into clk_reg, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_we", "u_regport.hold_addr", "u_regport.hold_wdata"]
to = ["u_regport.acc_we", "u_regport.acc_addr", "u_regport.acc_wdata"]
reason = "held in clk_reg while the request is up; taken in clk when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regport.core_rdata"]
to = ["u_regport.reg_rdata"]
reason = "read data held in clk while the acknowledge is up; loaded in clk_reg when the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["u_rst_sync.second", "u_regport.u_reg_rst.second"]
reason = "each domain's synchronized reset, copied into the other domain through a reset synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are swapped in and stitched after floorplan and placement"

# The same budgets in scan shift and capture, where the tester drives the ports
[[timing.port]]
name = "host_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "stat_*"
modes = ["shift", "capture"]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan ports: a quarter of the period each way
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

# Clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
