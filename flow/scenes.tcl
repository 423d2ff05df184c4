# FAST CORNER
read_liberty $kit_lib/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $kit_lib/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
read_liberty $kit_lib/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty $kit_lib/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

set slow_libraries {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C
                    RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C}
set fast_libraries {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C
                    RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C}

# MODES AND SCENES
# Every mode is timed at both corners, so repairs see the scan shift and capture paths as
# well as the functional ones.
proc read_modes {} {
  read_sdc -mode func $::env(FLOW_SDC)
  read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
  read_sdc -mode capture $::env(FLOW_CAPTURE_SDC)
}
proc propagate_clocks {} {
  foreach mode {capture shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}
read_modes
set scenes {}
foreach mode {func shift capture} {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
  define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
  lappend scenes ${mode}_slow ${mode}_fast
}
