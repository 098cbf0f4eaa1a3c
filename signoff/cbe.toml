include = ["signoff/cbe.limits.toml", "signoff/cbe_common.toml", "signoff/cbe_bumps.toml"]
design = "design.json"
patience = 3

# The layout under judgement, which a run can take from another flow folder (-D results=...)
[vars]
results = "build/flow/results/asap7/cbe/base"

[files]
synth = "build/synth/cbe.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# MODES
# Each mode's constraints take the core clock's period from the speed grade that CBE_GRADE names: 888.8 ps at 1.125 GHz
[[mode]]
name = "func"
sdc = ["constraints/cbe_func.sdc"]
vars = { CBE_GRADE = "1125" }

[[mode]]
name = "shift"
sdc = ["constraints/cbe_shift.sdc"]
vars = { CBE_GRADE = "1125" }

[[mode]]
name = "mbist"
sdc = ["constraints/cbe_mbist.sdc"]
vars = { CBE_GRADE = "1125" }

[[mode]]
name = "capture"
sdc = ["constraints/cbe_capture.sdc"]
vars = { CBE_GRADE = "1125" }

# CAPTURE CLOCKS
# The locked limits name no clock in capture. Launch and capture pulses of clk come one core period apart, and
# reg_clk keeps its functional period, both with the functional uncertainties.
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# GOALS
# Power of release 1.4: the virus run at least 10% below release 1.3's 42.17 mW at 1.125 GHz
[[goal]]
figure = "power_mw"
max = 37.9
