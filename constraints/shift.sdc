set shift_period 40.0

# MODE
# Scan shift: every group mux takes its tap of the delay line, the in_clk and spi_sclk domains
# join group 0, and the output registers and out_clk run on group 3.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# rst_n is held high through shift, so no register is cleared while the chains move.
set_case_analysis 1 [get_ports rst_n]

# SHIFT CLOCK
create_clock -name clk -period $shift_period [get_ports clk]

# The SPI accept latch is clocked by spi_cs_n in every mode; in test mode its output only
# reaches the unselected side of the frame reset mux.
create_clock -name spi_cs_n -period $shift_period [get_ports spi_cs_n]

# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOARD
set_load -pin_load 8.0 [all_outputs]
set_input_transition 0.5 [all_inputs]

# SCAN PORTS
# Inputs change after the falling shift edge and outputs are strobed before the next rising
# edge, each with a fifth of the period.
set port_budget [expr {0.2 * $shift_period}]
set shift_inputs [get_ports {in_data* spi_cs_n spi_mosi spi_sclk in_clk}]
set_input_delay -clock clk -clock_fall -max $port_budget $shift_inputs
set_input_delay -clock clk -clock_fall -min 0.0 $shift_inputs
set_output_delay -clock clk -max $port_budget [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]

# SHIFT GROUPS
# Each group shifts on its own tap of the delay line. The core wires each unit to one group
# mux, so the groups are found by unit; the ports keep the shift clock itself as reference.
set group_units {
  {u_core.u_in_capture.* u_core.u_in_fifo.* u_core.u_spi_port.* u_core.u_reg_bank.*
   u_core.u_reset_sync_* u_core.u_datapath.u_zone_scheduler.*}
  {u_core.u_datapath.u_nco_mixer.* u_core.u_datapath.u_coef_fetch.*}
  {u_core.u_datapath.u_mac_array.*}
  {u_core.u_datapath.u_output_stage.* u_core.u_framer.*}
}
set group_flops {{} {} {} {}}
foreach flop [all_registers -edge_triggered] {
  set name [get_full_name $flop]
  for {set group 0} {$group < 4} {incr group} {
    foreach pattern [lindex $group_units $group] {
      if {[string match $pattern $name]} {
        lset group_flops $group [concat [lindex $group_flops $group] [list $flop]]
        break
      }
    }
  }
}

# FUNCTIONAL PATHS BETWEEN GROUPS
# While scan_en is high every scan flop loads SCD, so nothing that reaches its D pin is taken.
# A functional path into a later group meets that group's edge one to three delay steps after
# its launch, so its hold check is left out. Setup, and every path within a group or into an
# earlier one, stays timed, as do the chains themselves through SCD.
for {set group 0} {$group < 3} {incr group} {
  set later_flops [concat {*}[lrange $group_flops [expr {$group + 1}] end]]
  set_false_path -hold -from [lindex $group_flops $group] \
    -to [get_pins -of_objects $later_flops -filter "lib_pin_name == D"]
}

# REGISTER CLOCK GATES
# While scan_en is high every register clock gate is open through its test input, so what reaches
# its enable is not taken either, and a functional path into a later group's gate loses its hold
# check as one into a later group's D pin does. The clock gate check of the final netlist shows
# that every gate's test input follows scan_en.
set group_gates {{} {} {} {}}
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set name [get_full_name $gate]
  for {set group 0} {$group < 4} {incr group} {
    foreach pattern [lindex $group_units $group] {
      if {[string match $pattern $name]} {
        lset group_gates $group [concat [lindex $group_gates $group] [list $gate]]
        break
      }
    }
  }
}
for {set group 0} {$group < 3} {incr group} {
  set later_gates [concat {*}[lrange $group_gates [expr {$group + 1}] end]]
  if {[llength $later_gates]} {
    set_false_path -hold -from [lindex $group_flops $group] \
      -to [get_pins -of_objects $later_gates -filter "lib_pin_name == GATE"]
  }
}

# FUNCTIONAL INPUTS
# While scan_en is high every scan flop loads SCD, so a data input that reaches a D pin is not
# taken. The scan shift simulation of the final netlist drives the chains through the same pads
# and finds every bit where it belongs, which it would not if a D pin were loaded.
set_false_path -from [get_ports {in_data* spi_mosi spi_cs_n}] \
  -to [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == D"]

# OUTPUTS OUTSIDE THE CHAINS
# Only out_data[7:0] carry scan data in shift. The other outputs follow their flops' chain
# bits and are not strobed by the tester until shift ends.
set_false_path -to [get_ports {out_data[8] out_data[9] out_data[10] out_data[11] out_data[12]
  out_data[13] out_data[14] out_data[15] out_valid out_clk spi_miso}]
