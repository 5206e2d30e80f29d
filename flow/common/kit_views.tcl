# Technology, cell and bank views. The technology and cell LEFs are the flow
# platform's, which the sign-off reads too: the kit's own technology LEF names
# its TopVia via rules differently, and a DEF written with those can't be read
# against the platform's.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef $platform_lef/sg13g2_tech.lef
set cell_lef $platform_lef/sg13g2_stdcell.lef
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set spin_master RM_IHPSG13_2P_512x16_c2_bm_bist
set bond_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lefs [list $kit/sg13g2_sram/lef/$spin_master.lef $platform_lef/$bond_master.lef]
set sram_libs [list \
  $kit/sg13g2_sram/lib/${spin_master}_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${bond_master}_slow_1p08V_125C.lib]
