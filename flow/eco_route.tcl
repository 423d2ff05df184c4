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
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set extraction [list -ext_model_file $kit_flow/rcx_patterns.rules]
set block [ord::get_db_block]

# START CELLS AND NETS
# Every cell of release 1.0 is kept as it is, and so is every net that the change did not
# touch, so repair can only add cells on the new and touched nets.
set new_names {}
foreach name [split [string trim [read [open $::env(FLOW_IN)/new_cells.txt]]] \n] { dict set new_names $name 1 }
set start_cells {}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
    if {![$inst isDoNotTouch]} { $inst setDoNotTouch 1; lappend held $inst }
  }
}
set open_nets {}
foreach name [split [string trim [read [open $::env(FLOW_IN)/touched_nets.txt]]] \n] { dict set open_nets $name 1 }
set kept_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] == "SIGNAL" && ![dict exists $open_nets [$net getName]]} {
    if {![$net isDoNotTouch]} { $net setDoNotTouch 1; lappend held $net }
    incr kept_nets
  }
}
puts "ECO [dict size $start_cells] start cells and $kept_nets start nets kept, [dict size $open_nets] nets open to repair"

# TOUCHED NETS
detailed_route -output_drc $::env(FLOW_OUT)/drc_first.rpt
puts "ECO first route, router violations [detailed_route_num_drvs]"
extract_parasitics -for_timing {*}$extraction
report_stage ECO_ROUTED

# REPAIR
# Slew, load and fanout, then setup and hold, on the extracted wires. Only new cells move when
# the repairs are legalized.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] == "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_OUT)/drc_repair.rpt
puts "ECO repairs routed, router violations [detailed_route_num_drvs]"

# FILL
filler_placement $fill_masters
global_connect
check_placement

# The router's checker counts what is left. Extraction drops the router's patches, so the
# database is written before the final extraction.
detailed_route -output_drc $::env(FLOW_OUT)/drc.rpt
puts "ECO router violations [detailed_route_num_drvs]"
puts "ECO antenna violations [check_antennas -report_file $::env(FLOW_OUT)/antenna.rpt]"

# The hold on start cells and nets served this stage alone, and is not handed on.
foreach object $held { $object setDoNotTouch 0 }
write_db $::env(FLOW_OUT)/kleve_chip.odb
write_def $::env(FLOW_OUT)/kleve_chip.def
write_verilog -remove_cells {sg13g2_fill*} $::env(FLOW_OUT)/kleve_chip.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill*} $::env(FLOW_OUT)/kleve_chip_pg.v

# CELLS ADDED AND KEPT
set added 0
set changed 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} { continue }
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    incr kept
    if {[dict get $start_cells $name] != $master} { incr changed; puts "ECO resized $name" }
  } else {
    incr added
  }
}
set removed 0
dict for {name master} $start_cells {
  if {![string match sg13g2_fill* $master] && ![string match sg13g2_decap* $master] && [$block findInst $name] == "NULL"} { incr removed }
}
puts "ECO cells added $added (estimate $::env(ECO_ESTIMATE)), start cells removed $removed, resized $changed"

# REPORTS
extract_parasitics -for_timing {*}$extraction
report_stage ECO_FINAL
foreach scene $scenes {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(FLOW_OUT)/setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(FLOW_OUT)/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/limits.rpt
