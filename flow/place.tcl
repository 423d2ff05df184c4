source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
read_db $::env(FLOW_IN)/kleve_chip.odb
read_sdc $::env(FLOW_SDC)
source $kit_flow/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sg13g2_IOPad* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# SUPPLY PINS
# Every supply pin of every cell, macro and pad is on a supply net before placement.
global_connect
set open_supplies {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies]} {
  error "place: [llength $open_supplies] supply pins are open, such as [lrange $open_supplies 0 4]"
}

# CONSTRAINTS
# Every endpoint must be timed before the cells are spread. A port on which a clock starts
# (the forwarded out_clk) is timed through the data against it, and is no endpoint itself.
with_output_to_variable setup_report {
  check_setup -verbose -no_clock -generated_clocks -loops
}
puts $setup_report
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
with_output_to_variable endpoint_report {
  check_setup -verbose -unconstrained_endpoints
}
set untimed {}
foreach line [split $endpoint_report \n] {
  if {[string match "  *" $line] && [string trim $line] ni $clock_sources} {
    lappend untimed [string trim $line]
  }
}
if {[string trim $setup_report] != "" || [llength $untimed]} {
  error "place: the constraints leave gaps: $untimed, see the check above"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(FLOW_OUT)/setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(FLOW_OUT)/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/limits.rpt
puts "PLACE worst setup slack [format %.3f [sta::worst_slack -max]] ns, total negative slack [format %.3f [sta::total_negative_slack -max]] ns"
report_design_area

write_db $::env(FLOW_OUT)/kleve_chip.odb
write_def $::env(FLOW_OUT)/kleve_chip.def
