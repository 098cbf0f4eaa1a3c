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
