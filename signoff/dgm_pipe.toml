include = ["signoff/dgm_pipe.limits.toml", "signoff/dgm_pipe.common.toml"]
design = "designs/dgm_pipe.json"

# LAYOUT AND TIMING
[files]
synth = "build/dgm_pipe/synth/netlist.v"
def = "build/dgm_pipe/finish/finish.def"
gds = "build/dgm_pipe/finish/dgm_pipe.gds"

# FAULTS OF THE OWN CHECKS
# Each damages a file of the routed or placed partition in the copy, or patches the RTL of the
# copy, and the own check must fail on it. The needs list every stage database, so that make
# finds the chain up to date.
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

[[fault]]
name = "pipe_digest_fill"
patch = "tests/faults/pipe_digest_fill.patch"
command = "make pipe-bench"
says = "PIPE FAIL"
