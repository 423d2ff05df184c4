set capture_period 40.0

# MODE
# Scan capture: test mode with scan_en low. The group muxes pass the undelayed trunk, the
# in_clk and spi_sclk domains take group 0's clock and the falling-edge inversions are
# bypassed, so every register loads its D input on the rising edge of clk.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# CAPTURE CLOCK
create_clock -name clk -period $capture_period [get_ports clk]

# The SPI accept latch is clocked by spi_cs_n in every mode; in test mode its output only
# reaches the unselected side of the frame reset mux.
create_clock -name spi_cs_n -period $capture_period [get_ports spi_cs_n]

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

# TEST PORTS
# As in shift, inputs change after the falling edge and outputs are strobed before the next
# rising edge, each with a fifth of the period. rst_n clears every register straight from
# the pad in test mode, so it is timed as a tester input like the others.
set port_budget [expr {0.2 * $capture_period}]
set test_inputs [get_ports {in_data* rst_n spi_cs_n spi_mosi spi_sclk in_clk}]
set_input_delay -clock clk -clock_fall -max $port_budget $test_inputs
set_input_delay -clock clk -clock_fall -min 0.0 $test_inputs
set_output_delay -clock clk -max $port_budget [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
