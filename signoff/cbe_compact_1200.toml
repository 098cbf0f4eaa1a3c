include = ["signoff/cbe_compact_1200.limits.toml", "signoff/cbe_common.toml", "signoff/cbe_compact_bumps.toml"]
design = "design_1200.json"
patience = 3

# The compact derivative at 1.2 GHz, the same layout as signoff/cbe_compact.toml; its design description runs clk at
# 0.8333 ns, so that the bench, the gate simulations and the power run take the faster clock.

# The layout under judgement, which a run can take from another flow folder (-D results=...)
[vars]
results = "build/compact/flow/results/asap7/cbe/base"

[files]
synth = "build/synth/cbe.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# MODES
# Each mode's constraints take the core clock's period from the speed grade that CBE_GRADE names: 833.3 ps at 1.2 GHz
[[mode]]
name = "func"
sdc = ["constraints/cbe_func.sdc"]
vars = { CBE_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/cbe_shift.sdc"]
vars = { CBE_GRADE = "1200" }

[[mode]]
name = "mbist"
sdc = ["constraints/cbe_mbist.sdc"]
vars = { CBE_GRADE = "1200" }

[[mode]]
name = "capture"
sdc = ["constraints/cbe_capture.sdc"]
vars = { CBE_GRADE = "1200" }

# CAPTURE CLOCKS
# The locked limits name no clock in capture. Launch and capture pulses of clk come one core period apart, and
# reg_clk keeps its functional period, both with the functional uncertainties.
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# GOALS
# Power of the compact derivative: the virus run no higher than release 1.4's 37.99 mW at 1.2 GHz
[[goal]]
figure = "power_mw"
max = 37.99
