include = "signoff/dgm_pipe.limits.toml"
design = "designs/dgm_pipe.json"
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

# LAYOUT AND TIMING
[files]
synth = "build/dgm_pipe/synth/netlist.v"
def = "build/dgm_pipe/finish/finish.def"
gds = "build/dgm_pipe/finish/dgm_pipe.gds"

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
name = ["pipe_data*", "pipe_valid", "pipe_pause"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_L"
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
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["core_rst", "half_rst", "cfg_*", "head_pop", "scan_in*", "pipe_pause", "head_valid", "next_valid", "head_digest*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# FAULTS OF THE OWN CHECKS
# Each damages a file of the routed or placed partition in the copy, and the own check must
# fail on it. The needs list every stage database, so that make finds the chain up to date.
[[fault]]
name = "clock_branch"
build = "make fault-damage-clock-branch"
command = "make check-clocks-pipe"
says = "FAIL clocks dgm_pipe"
needs = ["build/dgm_pipe/synth/netlist.v", "build/dgm_pipe/floorplan/floorplan.odb", "build/dgm_pipe/scan/scan.odb", "build/dgm_pipe/pdn/pdn.odb", "build/dgm_pipe/place/place.odb", "build/dgm_pipe/cts/cts.odb", "build/dgm_pipe/route/route.odb", "build/dgm_pipe/finish/finish.odb", "build/dgm_pipe/finish/dgm_pipe.v", "build/dgm_pipe/finish/dgm_pipe.spef"]

[[fault]]
name = "crossing_branch"
build = "make fault-damage-crossing-branch"
command = "make check-crossings-pipe"
says = "FAIL crossings dgm_pipe"
needs = ["build/dgm_pipe/synth/netlist.v", "build/dgm_pipe/floorplan/floorplan.odb", "build/dgm_pipe/scan/scan.odb", "build/dgm_pipe/pdn/pdn.odb", "build/dgm_pipe/place/place.odb", "build/dgm_pipe/cts/cts.odb", "build/dgm_pipe/route/route.odb", "build/dgm_pipe/finish/finish.odb", "build/dgm_pipe/finish/dgm_pipe.v", "build/dgm_pipe/finish/dgm_pipe.spef"]

[[fault]]
name = "slvt_share"
build = "make fault-damage-slvt-share"
command = "make build/dgm_pipe/checks/slvt"
says = "FAIL dgm_pipe: SLVT share"
needs = ["build/dgm_pipe/synth/netlist.v", "build/dgm_pipe/floorplan/floorplan.odb", "build/dgm_pipe/floorplan/floorplan.def", "build/dgm_pipe/scan/scan.odb", "build/dgm_pipe/pdn/pdn.odb", "build/dgm_pipe/place/place.odb", "build/dgm_pipe/cts/cts.odb", "build/dgm_pipe/route/route.odb", "build/dgm_pipe/finish/finish.odb"]

[[fault]]
name = "sram_turned"
build = "make fault-damage-sram-turned"
command = "make check-floorplan-pipe"
says = "FAIL orientation_u_queue.u_sram_high.u_ram"
needs = ["build/dgm_pipe/synth/netlist.v", "build/dgm_pipe/floorplan/floorplan.odb", "build/dgm_pipe/floorplan/floorplan.def", "build/dgm_pipe/scan/scan.odb", "build/dgm_pipe/pdn/pdn.odb", "build/dgm_pipe/place/place.odb"]

[[fault]]
name = "floorplan_area"
build = "make fault-damage-floorplan-area"
command = "make check-floorplan-pipe"
says = "FAIL utilization"
needs = ["build/dgm_pipe/synth/netlist.v", "build/dgm_pipe/floorplan/floorplan.odb", "build/dgm_pipe/floorplan/floorplan.def", "build/dgm_pipe/scan/scan.odb", "build/dgm_pipe/pdn/pdn.odb", "build/dgm_pipe/place/place.odb"]

[[fault]]
name = "chain_open"
build = "make fault-damage-chain-open"
command = "make check-floorplan-pipe"
says = "FAIL scan_chain_"
needs = ["build/dgm_pipe/synth/netlist.v", "build/dgm_pipe/floorplan/floorplan.odb", "build/dgm_pipe/floorplan/floorplan.def", "build/dgm_pipe/scan/scan.odb", "build/dgm_pipe/pdn/pdn.odb", "build/dgm_pipe/place/place.odb"]

[[fault]]
name = "supply_open"
build = "make fault-damage-supply-open"
command = "make check-placed-pipe"
says = "FAULT: supply pin"
needs = ["build/dgm_pipe/synth/netlist.v", "build/dgm_pipe/floorplan/floorplan.odb", "build/dgm_pipe/scan/scan.odb", "build/dgm_pipe/pdn/pdn.odb", "build/dgm_pipe/place/place.odb"]

[[fault]]
name = "scan_enable"
build = "make fault-damage-scan-enable"
command = "make check-scan-pipe"
says = "SCAN FAIL"
needs = ["build/dgm_pipe/synth/netlist.v", "build/dgm_pipe/floorplan/floorplan.odb", "build/dgm_pipe/scan/scan.odb", "build/dgm_pipe/pdn/pdn.odb", "build/dgm_pipe/place/place.odb", "build/dgm_pipe/cts/cts.odb", "build/dgm_pipe/route/route.odb", "build/dgm_pipe/finish/finish.odb", "build/dgm_pipe/finish/dgm_pipe.v"]

[[fault]]
name = "scan_link"
build = "make fault-damage-scan-link"
command = "make check-scan-pipe"
says = "SCAN FAIL dgm_pipe chain"
needs = ["build/dgm_pipe/synth/netlist.v", "build/dgm_pipe/floorplan/floorplan.odb", "build/dgm_pipe/scan/scan.odb", "build/dgm_pipe/pdn/pdn.odb", "build/dgm_pipe/place/place.odb", "build/dgm_pipe/cts/cts.odb", "build/dgm_pipe/route/route.odb", "build/dgm_pipe/finish/finish.odb", "build/dgm_pipe/finish/dgm_pipe.v"]
