# Release 1.3: revision 3 wired from release 1.2's spare cells in the metal and via layers alone
name = "kleve-metal"
include = ["signoff/kleve.limits.toml", "signoff/power_$variant.toml", "signoff/kleve_common.toml"]
design = "build/metal/src/design.json"

# POWER WORKLOAD, func or shift
[vars]
variant = "func"

# The reference for equivalence is the revision 3 RTL synthesized on its own.
[files]
synth = "build/metal/synth/kleve_chip.v"
def = "build/metal/final/kleve_chip.def"
gds = "build/metal/final/kleve_chip.gds"

# START LAYOUT
# TopMetal1, TopMetal2 and their vias stay as in release 1.2, with the base layers. Metal5 and Via4
# lose the old wires of two start nets that are routed again.
[frozen]
start = "build/spare/final/kleve_chip.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# METAL ECO BOUNDS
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
figure = "cells_added"             # no spare tie-high cell is taken
max = 0

[[goal]]
figure = "nets_rerouted"           # 4 new nets, 5 start nets, the net that goes and 4 tie nets
max = 14
