# Top power grid: rails and straps up to TopMetal2, macro grids over banks and tiles

source $::env(FLOW_DIR)/common/setup.tcl
load_stage 1_floorplan

# Both bank supplies, the periphery's VDD! and the array's VDDARRAY!, run from VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_(spin|bond)_bank.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_(spin|bond)_bank.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_(spin|bond)_bank.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. TopMetal2 straps stay 4 um wide, under the 5 um at which the kit's
# wide-line spacing rule (TM2.bR) begins, and VDD and VSS lie 21 um apart.
set pitch 50.4
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer Metal4 -width 1.6 -pitch $pitch -offset 12.6
add_pdn_stripe -grid top -layer Metal5 -width 2.4 -pitch $pitch -offset 12.6
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -pitch $pitch -offset 12.6
add_pdn_stripe -grid top -layer TopMetal2 -width 4.0 -pitch $pitch -offset 12.6
add_pdn_connect -grid top -layers {Metal1 Metal4}
add_pdn_connect -grid top -layers {Metal4 Metal5}
add_pdn_connect -grid top -layers {Metal5 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Bond banks keep their supply stripes upright on Metal4, so Metal5 straps cross
# them. VDD! covers only the 39 um next to the pin edge: the pitch gives it at
# least two straps.
define_pdn_grid -name bond_banks -macro -cells $bond_master -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid bond_banks -layer Metal5 -width 2.4 -pitch 12.6 -offset 3.0
add_pdn_connect -grid bond_banks -layers {Metal4 Metal5}
add_pdn_connect -grid bond_banks -layers {Metal5 TopMetal1}

# Turned spin banks have their stripes across, parallel to Metal5, so upright
# TopMetal1 straps land on every stripe through a via stack with a Metal5 pad.
# Their VDD! stripes cover only the 47 um next to the pin edge.
define_pdn_grid -name spin_banks -macro -cells $spin_master -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid spin_banks -layer TopMetal1 -width 2.2 -pitch 13.12 -offset 2.0
add_pdn_connect -grid spin_banks -layers {Metal4 TopMetal1}
add_pdn_connect -grid spin_banks -layers {TopMetal1 TopMetal2}

# tiles: their Metal5 supply pins, crossed by TopMetal1
define_pdn_grid -name tiles -macro -cells mce_tile -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid tiles -layer TopMetal1 -width 4.0 -pitch $pitch -offset 12.6
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}
add_pdn_connect -grid tiles -layers {TopMetal1 TopMetal2}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
