include = ["signoff/cbe.limits.toml", "signoff/cbe_common.toml"]
design = "build/eco1/design.json"
patience = 3

# ECO 1 (release 1.1): the patched RTL and bench as make copies them into build/eco1/src, its resynthesized netlist,
# and the released layout with the ECO routed on it
[vars]
results = "build/flow/results/asap7/cbe/eco1"

[files]
synth = "build/eco1/src/build/synth/cbe.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# METAL-ONLY CHANGE
[frozen]
start = "build/flow/results/asap7/cbe/base/6_final.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change of release 1.0 in its spare cells: no cell added, moved, removed or resized, the clock tree, pins and outline as released, and the supply mesh on M8 and M9 untouched"

# The mapping uses 11 spare cells and touches 27 nets (runs/eco1.rst), which are the only nets routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 27
