# Block settings of the 133 MHz grade: those of the 120 MHz part, with clk_core at 7.5 ns in the functional
# constraints and the scan ports at 40% of that period.
# the layout is made with the kit's own LEF, whose via rules the database names
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/pxc_func.sdc"]
vars = { core_period = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/pxc_shift.sdc"]

# drivers and loads of the plan's budgets
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

# scan ports are idle in functional mode and timed at 40% of the core period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# every port at 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latch where a scan chain passes from clk_reg flops to clk_core flops"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "outside pins, each into its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "scan shift bypasses the reset synchronizers, so the pins act directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_toggle", "u_reg_port.port_ready", "u_regs.acknowledge_toggle", "u_regs.core_ready"]
reason = "request and acknowledge toggles and the ready flags of the register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_data", "u_regs.response_data", "u_regs.response_error"]
reason = "request and response words held stable while the toggles differ or agree"

# Power and IR drop are judged while the workload's four frames stream back to back, and not over the
# calibration fill ahead of them, which draws less than half. The window is named by the FIGURE lines
# of that run, which give the edges at which the first and the last streamed beat are accepted, so it
# follows the core period. The run fails unless those beats come back to back.
[power]
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
