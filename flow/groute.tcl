source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
read_db $::env(FLOW_IN)/kleve_chip.odb
set ::clock_tree_built 1
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/report_stage.tcl
source $kit_flow/setRC.tcl
propagate_clocks
set_dont_use {sg13g2_IOPad* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $::env(FLOW_OUT)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage GROUTE_FIRST

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ANTENNAS
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
check_placement
puts "GROUTE antenna violations left [ant::antenna_violation_count]"

# REPORTS
estimate_parasitics -global_routing
report_stage GROUTE
foreach scene $scenes {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(FLOW_OUT)/setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(FLOW_OUT)/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/limits.rpt

write_db $::env(FLOW_OUT)/kleve_chip.odb
write_def $::env(FLOW_OUT)/kleve_chip.def
