include = ["signoff/kleve.limits.toml", "signoff/power_$variant.toml", "signoff/kleve_common.toml"]
design = "design.json"

# POWER WORKLOAD, func or shift
[vars]
variant = "func"

[files]
synth = "build/flow/synth/kleve_chip.v"
def = "build/flow/final/kleve_chip.def"
gds = "build/flow/final/kleve_chip.gds"
