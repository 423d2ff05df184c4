# Release 1.2: release 1.1 with spare cells in the base layers
name = "kleve-spare"
include = ["signoff/kleve.limits.toml", "signoff/power_$variant.toml", "signoff/kleve_common.toml"]
design = "build/eco/src/design.json"

# POWER WORKLOAD, func or shift
[vars]
variant = "func"

# The function is revision 2, so the reference for equivalence is release 1.1's.
[files]
synth = "build/eco/synth/kleve_chip.v"
def = "build/spare/final/kleve_chip.def"
gds = "build/spare/final/kleve_chip.gds"

# START LAYOUT
[frozen]
start = "build/eco/final/kleve_chip.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
except = ["spare_*"]
reason = "the spare cells, their tie cells and tie nets are new, and drive nothing; a held spare flop has no clock"

# SPARE CELL BOUNDS
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"             # the plan's count of spare and tie cells
max = 1020

[[goal]]
figure = "nets_rerouted"           # the 216 tie nets and at most ten start nets on spare pins
max = 226
