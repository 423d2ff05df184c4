# Release 1.1: revision 2 made by ECO on release 1.0's final layout
name = "kleve-eco"
include = ["signoff/kleve.limits.toml", "signoff/power_$variant.toml", "signoff/kleve_common.toml"]
design = "build/eco/src/design.json"

# POWER WORKLOAD, func or shift
[vars]
variant = "func"

# The reference for equivalence is the revision 2 RTL synthesized on its own.
[files]
synth = "build/eco/synth/kleve_chip.v"
def = "build/eco/final/kleve_chip.def"
gds = "build/eco/final/kleve_chip.gds"

# START LAYOUT
[frozen]
start = "build/flow/final/kleve_chip.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core.u_reg_bank.reject_entry*", "u_core.u_reg_bank.reject_cause*"]
reason = "the ten flops of REJECT_ZONE are new sinks of the register bank's clock leaf nets"

# ECO BOUNDS
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"             # twice the plan's estimate of 70 cells
max = 140

[[goal]]
figure = "nets_rerouted"
