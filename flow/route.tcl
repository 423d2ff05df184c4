source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
read_db $::env(FLOW_IN)/kleve_chip.odb
set ::clock_tree_built 1
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/report_stage.tcl
source $kit_flow/setRC.tcl
propagate_clocks

# FILL
# Plain fill cells only: decap cells break the kit's Metal1 spacing rule.
filler_placement $fill_masters
check_placement

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route
detailed_route -output_drc $::env(FLOW_OUT)/drc.rpt -verbose 1
puts "ROUTE router violations [detailed_route_num_drvs]"
puts "ROUTE antenna violations [ant::antenna_violation_count]"

# REPORTS
estimate_parasitics -global_routing
report_stage ROUTE

write_db $::env(FLOW_OUT)/kleve_chip.odb
write_def $::env(FLOW_OUT)/kleve_chip.def
