# Kleve-MLD chip, one flat level with its pad ring
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000 cells

[limits]
ir_drop_pct = 1.6                  # 2% per rail at 1.25 times the workload power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true                     # the chip is filled

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.272                  # 137.5 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["out_clk"]
modes = ["func"]
period_ns = 14.545                 # core/2, forwarded
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 14.545
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["in_clk"]
modes = ["func"]
period_ns = 20.0                   # 50 MHz forwarded input clock
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func"]
period_ns = 50.0                   # 20 MHz at most
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
modes = ["func"]
uncertainty_ns = [0.05, 0.22]

# CLOCKS, SCAN SHIFT MODE
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0                   # 25 MHz through the core clock pad
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
uncertainty_ns = [0.05, 0.22]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["in_data*"]
modes = ["func"]
input_ns = [1.0, 4.0]
both_edges = true

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [-1.0, 6.0]            # held 1.0 ns past the forwarded edge
load_ff = 8000

[[timing.port]]
name = ["spi_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
load_ff = 8000

# PORTS, SCAN SHIFT MODE
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 20]                # applied after the falling shift edge
output_pct = [0, 20]
load_ff = 8000

# THROUGHPUT
[[goal]]
figure = "bench_line_msps"         # input samples per line per microsecond, full-rate port
min = 25.0

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"            # 2,341 um square: the ring for 67 pads, larger than the 53% core
max = 5480281
