set kit_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_flow $::env(FLOW_HOME)/platforms/ihp-sg13g2

# VIEWS
read_lef $kit_lib/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_lib/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit_lib/sg13g2_io/lef/sg13g2_io.lef
read_lef $kit_flow/lef/bondpad_70x70.lef
read_lef $kit_lib/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $kit_lib/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# SLOW CORNER
read_liberty $kit_lib/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit_lib/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit_lib/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit_lib/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
