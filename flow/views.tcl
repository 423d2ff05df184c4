set kit_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_flow $::env(FLOW_HOME)/platforms/ihp-sg13g2
set design kleve_chip
set out $::env(VIEWS_OUT)

# LIBRARIES OF THE CORNER
set corner $::env(VIEWS_CORNER)
set corner_libraries {
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C   {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libraries $corner] cell_library pad_library sram_corner
read_liberty $kit_lib/sg13g2_stdcell/lib/$cell_library.lib
read_liberty $kit_lib/sg13g2_io/lib/$pad_library.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit_lib/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_db $::env(VIEWS_IN)/$design.odb

# CONSTRAINTS AND ABSTRACT
# Clocks are written propagated, as the routed tree times them.
if {$::env(VIEWS_STEP) == "constraints"} {
  read_sdc -mode func $::env(FLOW_SDC)
  read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
  read_sdc -mode capture $::env(FLOW_CAPTURE_SDC)
  foreach mode {func shift capture} {
    set_mode $mode
    set_propagated_clock [all_clocks]
    write_sdc -mode $mode -map_hpins $out/${design}_$mode.sdc
  }
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  exit
}

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same wires.
source $kit_flow/setRC.tcl
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $kit_flow/rcx_patterns.rules
write_spef $out/${design}_$corner.spef

# TIMING MODEL
# The model is written from the functional constraints without driving cells, because a
# driving cell on the clock port would be counted into every arc. Only this corner's
# libraries are loaded, so each arc takes its own corner's clock-to-output.
set sdc_file [open $out/${design}_func.sdc]
set sdc_lines [lsearch -all -inline -not -regexp [split [read $sdc_file] \n] {^\s*set_driving_cell}]
close $sdc_file
set model_sdc $::env(VIEWS_WORK)/model_$corner.sdc
set sdc_file [open $model_sdc w]
puts $sdc_file [join $sdc_lines \n]
close $sdc_file
read_sdc $model_sdc
read_spef $out/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
