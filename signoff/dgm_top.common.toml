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
sdc = ["constraints/dgm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dgm_top.shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken through a two-flop synchronizer on its own root clock, and the APB pin also through one on the core root, where the link reset compares the two pins"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request$*", "u_apb_regs.acknowledge$*"]
reason = "the APB request into the core domain and its acknowledge back"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_addr*", "u_apb_regs.hold_write*", "u_apb_regs.hold_wdata*", "u_apb_regs.hold_strb*", "u_apb_regs.core_rdata*", "u_apb_regs.core_error*"]
reason = "the address, write data and strobes are loaded at the start of a transfer, after the previous acknowledge has fallen, and held while the request is up; the read result is loaded only when the core side performs a request that it sees with its acknowledge down, and held while the acknowledge is up, which a core reset alone does not clear; each is read only behind the synchronizer of the handshake that qualifies it"

# SHIFT CLOCKS
# In shift mode the ring gate passes the scan clock to ring_clk, which stays forwarded.
[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every writable field lies in bits 15 to 0, so write data bits 31 to 16 and their byte strobes reach no field, and the register map ignores the protection type"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the layout puts on a scan chain where it passes from one clock branch to the next"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the top's own flops between each partition's last chain and its scan output"

# PORT DRIVERS AND LOADS
[[timing.port]]
name = ["pipe*", "ring_data*", "ring_valid", "ring_id*", "ring_credit*", "ring_clk"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*", "apb_pstrb*", "apb_pprot*", "apb_prdata*", "apb_pready", "apb_pslverr", "core_rst_n", "apb_presetn"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["core_clk", "apb_pclk", "scan_clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.02]
output_ns = [0.0, 0.02]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["scan_mode", "scan_en"]
driver = "BUFx2_ASAP7_75t_L"

# In shift mode the tester takes the ring data and credits on the scan clock like the other ports,
# and ring_clk, a clock, has no budget. The lock admits a budget against a pin only in the locked
# limits, whose ring entry is for functional mode.
[[timing.port]]
name = ["pipe*", "ring_data*", "ring_valid", "ring_id*", "ring_credit*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*", "apb_pstrb*", "apb_pprot*", "apb_prdata*", "apb_pready", "apb_pslverr", "core_rst_n", "apb_presetn", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
