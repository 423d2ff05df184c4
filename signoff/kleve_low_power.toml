# Release 2.2: revision 3 with register clock gates, in release 1.3's pad ring
name = "kleve-low-power"
include = ["signoff/kleve.limits.toml", "signoff/power_$variant.toml", "signoff/kleve_common.toml"]
design = "build/lp/src/design.json"

# POWER WORKLOAD, func or shift
[vars]
variant = "func"

# The reference for equivalence is the revision 3 RTL with the power patch, synthesized on its own.
[files]
synth = "build/lp/synth/kleve_chip.v"
def = "build/lp/spare/kleve_chip.def"
gds = "build/lp/spare/kleve_chip.gds"

# SAME SOCKET
# Releases 1.1 to 1.3 kept release 1.0's ring, pins and outline by their own frozen checks. Release
# 1.0's DEF is rebuilt in a copy of the commit that the Makefile names under EARLIER RELEASES.
[frozen]
start = "build/releases-tree/build/flow/final/kleve_chip.def"
keep = ["ports", "pins", "pin_order", "outline"]

# POWER TARGET
# 90% of release 1.3's functional power on the same workload (84.96 mW)
[[goal]]
figure = "power_mw"
max = 76.4
