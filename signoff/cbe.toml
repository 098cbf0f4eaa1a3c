include = ["signoff/cbe.limits.toml", "signoff/cbe_common.toml"]
design = "design.json"
patience = 3

# The layout under judgement, which a run can take from another flow folder (-D results=...)
[vars]
results = "build/flow/results/asap7/cbe/base"

[files]
synth = "build/synth/cbe.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# FAULTS
# BIST with only the solid and checkerboard backgrounds misses the drawn couplings between bits of equal parity
[[fault]]
patch = "tests/faults/two_backgrounds.patch"
fails = "bench"

# A comparator blind to bit 37 misses the fixed stuck cell in SRAM 3
[[fault]]
patch = "tests/faults/comparator_ignores_bit.patch"
fails = "bench"
