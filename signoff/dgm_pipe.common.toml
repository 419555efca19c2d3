related_clocks = [["core_clk", "half_clk"]]   # half_clk is the top's gate of core_clk, rising on every second core edge

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib"
model = ["model/macros/fakeregfile_32x46.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dgm_pipe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dgm_pipe.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the four chains; the RTL leaves the scan inputs unread and ties the scan outputs low"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the layout puts on a scan chain where it passes from one clock branch to the next, and at the end of each chain"

# PORT BUDGETS
[[timing.port]]
name = ["pipe_data*", "pipe_valid"]
modes = ["func"]
input_ns = [-0.03, 0.44]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["pipe_pause"]
modes = ["func"]
output_ns = [0.0, 0.44]
load_ff = 5

[[timing.port]]
name = ["core_rst", "half_rst"]
modes = ["func"]
input_ns = [0.0, 0.30]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["cfg_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.20]
load_ff = 5

[[timing.port]]
name = ["head_pop", "head_valid", "next_valid", "head_digest*"]
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 1.50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["core_clk", "half_clk"]
driver = "ICGx4_ASAP7_75t_L"

[[timing.port]]
name = ["pipe_data*", "pipe_valid"]
modes = ["shift"]
input_ns = [-0.03, 2.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["core_rst", "half_rst", "cfg_*", "head_pop", "scan_in*", "pipe_pause", "head_valid", "next_valid", "head_digest*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
