# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# FAULTS
# BIST with only the solid and checkerboard backgrounds misses the drawn couplings between bits of equal parity
[[fault]]
patch = "tests/faults/two_backgrounds.patch"
fails = "bench"

# A comparator blind to bit 37 misses the fixed stuck cell in SRAM 3
[[fault]]
patch = "tests/faults/comparator_ignores_bit.patch"
fails = "bench"

# SCAN
[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement; only the scan enable selects what was inserted, so test_mode, which the RTL has, stays free"

# PORTS IN SHIFT AND CAPTURE
# The locked budgets name func and mbist only, so shift keeps the functional budgets at its 10 ns clock. Capture
# keeps them too: the tester applies the inputs before the launch pulse and strobes the outputs before it, so the
# functional budgets bound these ports more tightly than the test protocol needs.
[[timing.port]]
name = ["in_*", "out_*", "dec_*", "rst_n"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "reg_*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan chains take the budgets of their clock's functional ports: chains 0 to 6 on clk, chain 7 on reg_clk
[[timing.port]]
name = ["test_scan_in[0]", "test_scan_in[1]", "test_scan_in[2]", "test_scan_in[3]", "test_scan_in[4]", "test_scan_in[5]", "test_scan_in[6]", "test_scan_out[0]", "test_scan_out[1]", "test_scan_out[2]", "test_scan_out[3]", "test_scan_out[4]", "test_scan_out[5]", "test_scan_out[6]"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["test_scan_in[7]", "test_scan_out[7]"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# CROSSINGS
# clk and reg_clk are asynchronous and meet only in the register port's four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_q", "u_regs.ack_core"]
reason = "register request into clk and core acknowledge back into reg_clk, each through a cbe_sync pair"

[[crossing]]
scheme = "qualified"
from = ["u_regs.write_q", "u_regs.address_q", "u_regs.wdata_q"]
to = ["u_regs.access_write", "u_regs.access_address", "u_regs.access_wdata"]
reason = "write flag, address and data are loaded in clk only on the synchronized request, and the host holds them until the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold"]
to = ["u_regs.rdata_q"]
reason = "read data are loaded in reg_clk only on the synchronized acknowledge, and the core holds them until the request falls"

# Resets assert and release through their own domain's synchronizer. test_mode is held low in func and mbist.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.meta_q"]
modes = ["func", "mbist"]
reason = "core reset pin, sampled by clk through u_rst_sync"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst_sync.meta_q", "u_reg_rst_core_sync.meta_q"]
modes = ["func", "mbist"]
reason = "register port reset pin, sampled by reg_clk through u_reg_rst_sync and by clk through u_reg_rst_core_sync for the core side of the handshake"

# In shift, test_mode selects the reset pins in place of the synchronizers, so they reach the flops directly
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypass: the tester drives both reset pins, timed to their clocks, and holds them while it shifts, when the scan enable takes every scanned flop's data from its chain"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["reg_rdata[16]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "no register has a field above bit 15 but ID, whose upper half 0x4342 has these bits at zero, so they always read 0"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register has a field above bit 15, so the upper half of the write data is ignored"
