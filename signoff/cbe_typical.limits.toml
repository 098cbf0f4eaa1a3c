kind = "block"
kit = "asap7"

# Signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Typical traffic in place of the power virus
[power]
mode = "func"
workload = "test=stalls"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.8888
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
