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
set_routing_layers -signal $signal_layers -clock $clock_layers
set extraction [list -ext_model_file $kit_flow/rcx_patterns.rules]

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing {*}$extraction
report_stage FINAL_ROUTED

# LAST REPAIRS
# Repairs on extracted wires, each round routed and extracted again; rounds that lose are
# taken back. Two rounds: on release 2.2's layout a third round's slew and load repair stopped
# the run with an internal error, and the only pins left over their limits were those of the
# pads' board loads, which no repair mends.
repair_routed_timing -rounds 2 -hold_margin $hold_margin -extract_args $extraction

# The router's checker counts what is left. Extraction drops the router's patches, so the
# database is written before the final extraction.
detailed_route -output_drc $::env(FLOW_OUT)/drc.rpt
puts "FINAL router violations [detailed_route_num_drvs]"
puts "FINAL antenna violations [check_antennas -report_file $::env(FLOW_OUT)/antenna.rpt]"
write_db $::env(FLOW_OUT)/kleve_chip.odb
write_def $::env(FLOW_OUT)/kleve_chip.def
write_verilog -remove_cells {sg13g2_fill*} $::env(FLOW_OUT)/kleve_chip.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill*} $::env(FLOW_OUT)/kleve_chip_pg.v

# REPORTS
extract_parasitics -for_timing {*}$extraction
set hold_share [report_stage FINAL]
foreach scene $scenes {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(FLOW_OUT)/setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(FLOW_OUT)/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/limits.rpt
if {$hold_share > $hold_buffer_share} {
  error [format "final: hold buffers take %.1f%% of the cell area, over %.0f%%" [expr {100 * $hold_share}] [expr {100 * $hold_buffer_share}]]
}
