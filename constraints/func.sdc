set core_period 7.272
set input_period 20.0
set spi_period 50.0

# MODE
# Functional mode: the group muxes pass the trunk and the falling-edge inversions are in place.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# CORE CLOCK
create_clock -name clk -period $core_period [get_ports clk]

# The output registers run on the divided clock, which is defined where its mux hands it on.
create_generated_clock -name clk_half -source [get_ports clk] -divide_by 2 \
  [get_pins -hierarchical *u_clk_half_mux.u_cell/X]

# The forwarded clock is turned at the falling core edge and rises three half core cycles
# (edges 4, 6, 8) after the rising edge that launches its data. The port is the clock's own
# source, so it takes no output delay; out_data and out_valid are timed against it.
create_generated_clock -name out_clk -source [get_ports clk] -edges {4 6 8} [get_ports out_clk]

# INPUT CLOCK AND SPI CLOCK
create_clock -name in_clk -period $input_period [get_ports in_clk]
create_clock -name spi_sclk -period $spi_period [get_ports spi_sclk]

# The SPI accept latch opens while spi_cs_n is high, so spi_cs_n clocks it. Frames are apart
# by at least 50 ns of spi_cs_n high, and the 25 ns high phase of this waveform is shorter.
create_clock -name spi_cs_n -period $spi_period [get_ports spi_cs_n]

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

# INPUT BUS
# Source-synchronous DDR, one word on each edge of in_clk. Budgets are at the pads, against
# the clock at its own pin.
set input_bus [get_ports in_data*]
set_input_delay -clock in_clk -max 4.0 $input_bus
set_input_delay -clock in_clk -min 1.0 $input_bus
set_input_delay -clock in_clk -clock_fall -max 4.0 -add_delay $input_bus
set_input_delay -clock in_clk -clock_fall -min 1.0 -add_delay $input_bus

# OUTPUT BUS
# Data against the forwarded clock at its own pin.
set output_bus [get_ports {out_data* out_valid}]
set_output_delay -clock out_clk -max 6.0 $output_bus
set_output_delay -clock out_clk -min -1.0 $output_bus

# SPI
set spi_budget [expr {0.4 * $spi_period}]
# A mode 0 host changes spi_mosi and spi_cs_n after falling edges of spi_sclk.
set_input_delay -clock spi_sclk -clock_fall -max $spi_budget [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sclk -max $spi_budget [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# RESET
# rst_n asserts asynchronously and is released through a synchronizer in each domain, so it
# is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# SPI FRAME
# The accept latch rises while spi_cs_n is high, which holds the frame logic in reset, and it
# falls only with rst_n. Its path into the frame reset is bounded to one spi_sclk period and
# has no hold check; the release by the fall of spi_cs_n is timed from the port above.
set_max_delay -ignore_clock_latency $spi_period -from [get_clocks spi_cs_n] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_cs_n] -to [get_clocks spi_sclk]

# CROSSINGS
# in_clk and spi_sclk are asynchronous to the core clock. Every path between them passes a
# synchronizer (the FIFO's Gray pointers, the SPI request and acknowledge), so each is bounded
# to the faster clock's period and has no hold check.
foreach {from to} {in_clk clk clk in_clk spi_sclk clk clk spi_sclk} {
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
