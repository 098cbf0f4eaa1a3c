kind = "block"
kit = "asap7"

# The 1.2 GHz speed grade, with the core clock at 833.3 ps

# Signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Typical traffic in place of the power virus
[power]
mode = "func"
workload = "test=stalls"

# CLOCKS
# Uncertainty stays 27 ps setup and 8 ps hold
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PORTS
# The neighbours keep their 1.125 GHz delays in ps, so the whole cut in period falls inside this block
# South coefficient input, in_ready included
[[timing.port]]
name = "in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.4]

# North winner stream and decision, their ready inputs included
[[timing.port]]
name = ["out_*", "dec_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.4]

# West register port on reg_clk
[[timing.port]]
name = "reg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
