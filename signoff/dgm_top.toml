include = ["signoff/dgm_top.limits.toml", "signoff/dgm_top.common.toml", "$feed_points"]
design = "design.json"

# The chip grid's feed points. A study of another chip grid names its own file.
[vars]
feed_points = "signoff/dgm_top.feed.toml"

# LAYOUT AND TIMING
[files]
synth = "build/dgm_top/synth/netlist.v"
def = "build/dgm_top/finish/finish.def"
gds = "build/dgm_top/finish/dgm_top.gds"

# PARTITION
# The routed partition's views and GDS; its own whole run is found under build/signoff.
[[macro]]
name = "dgm_pipe"
lef = "build/dgm_pipe/finish/views/dgm_pipe.lef"
lib = { slow = "build/dgm_pipe/finish/views/dgm_pipe_slow.lib", typical = "build/dgm_pipe/finish/views/dgm_pipe_typical.lib", fast = "build/dgm_pipe/finish/views/dgm_pipe_fast.lib" }
gds = "build/dgm_pipe/finish/dgm_pipe.gds"

# FAULTS OF THE OWN CHECKS
# The layout faults damage a file of the top in the copy, or move one point of the committed feed
# point file there. Their needs list the stage databases of both levels up to the file that the
# check reads, so that make finds the chain up to date. The other faults patch a copy of the RTL
# for the simulation checks.
[[fault]]
name = "partition_clock"
build = "make fault-damage-partition-clock"
command = "make check-clocks-top"
says = "FAIL clocks dgm_top"
needs = ["build/dgm_pipe/synth/netlist.v", "build/dgm_pipe/floorplan/floorplan.odb", "build/dgm_pipe/scan/scan.odb", "build/dgm_pipe/pdn/pdn.odb", "build/dgm_pipe/place/place.odb", "build/dgm_pipe/cts/cts.odb", "build/dgm_pipe/route/route.odb", "build/dgm_pipe/finish/finish.odb", "build/dgm_pipe/finish/dgm_pipe.v", "build/dgm_pipe/finish/dgm_pipe.spef", "build/dgm_pipe/finish/dgm_pipe.max.spef", "build/dgm_pipe/finish/dgm_pipe.min.spef", "build/dgm_pipe/finish/views/dgm_pipe.lef", "build/dgm_pipe/finish/views/dgm_pipe_slow.lib", "build/dgm_pipe/finish/views/dgm_pipe_typical.lib", "build/dgm_pipe/finish/views/dgm_pipe_fast.lib", "build/dgm_top/synth/netlist.v", "build/dgm_top/floorplan/floorplan.odb", "build/dgm_top/scan/scan.odb", "build/dgm_top/pdn/pdn.odb", "build/dgm_top/place/place.odb", "build/dgm_top/cts/cts.odb", "build/dgm_top/route/route.odb", "build/dgm_top/finish/finish.odb", "build/dgm_top/finish/dgm_top.v", "build/dgm_top/finish/dgm_top.spef"]

[[fault]]
name = "partition_crossing"
build = "make fault-damage-partition-crossing"
command = "make check-crossings-top"
says = "FAIL crossings dgm_top"
needs = ["build/dgm_pipe/synth/netlist.v", "build/dgm_pipe/floorplan/floorplan.odb", "build/dgm_pipe/scan/scan.odb", "build/dgm_pipe/pdn/pdn.odb", "build/dgm_pipe/place/place.odb", "build/dgm_pipe/cts/cts.odb", "build/dgm_pipe/route/route.odb", "build/dgm_pipe/finish/finish.odb", "build/dgm_pipe/finish/dgm_pipe.v", "build/dgm_pipe/finish/dgm_pipe.spef", "build/dgm_pipe/finish/dgm_pipe.max.spef", "build/dgm_pipe/finish/dgm_pipe.min.spef", "build/dgm_pipe/finish/views/dgm_pipe.lef", "build/dgm_pipe/finish/views/dgm_pipe_slow.lib", "build/dgm_pipe/finish/views/dgm_pipe_typical.lib", "build/dgm_pipe/finish/views/dgm_pipe_fast.lib", "build/dgm_top/synth/netlist.v", "build/dgm_top/floorplan/floorplan.odb", "build/dgm_top/scan/scan.odb", "build/dgm_top/pdn/pdn.odb", "build/dgm_top/place/place.odb", "build/dgm_top/cts/cts.odb", "build/dgm_top/route/route.odb", "build/dgm_top/finish/finish.odb", "build/dgm_top/finish/dgm_top.v", "build/dgm_top/finish/dgm_top.spef"]

[[fault]]
name = "partition_moved"
build = "make fault-damage-partition-moved"
command = "make check-floorplan-top"
says = "FAIL partition_u_pipe3"
needs = ["build/dgm_pipe/synth/netlist.v", "build/dgm_pipe/floorplan/floorplan.odb", "build/dgm_pipe/scan/scan.odb", "build/dgm_pipe/pdn/pdn.odb", "build/dgm_pipe/place/place.odb", "build/dgm_pipe/cts/cts.odb", "build/dgm_pipe/route/route.odb", "build/dgm_pipe/finish/finish.odb", "build/dgm_pipe/finish/dgm_pipe.max.spef", "build/dgm_pipe/finish/dgm_pipe.min.spef", "build/dgm_pipe/finish/views/dgm_pipe.lef", "build/dgm_pipe/finish/views/dgm_pipe_slow.lib", "build/dgm_pipe/finish/views/dgm_pipe_typical.lib", "build/dgm_pipe/finish/views/dgm_pipe_fast.lib", "build/dgm_top/synth/netlist.v", "build/dgm_top/floorplan/floorplan.odb", "build/dgm_top/floorplan/floorplan.def", "build/dgm_top/scan/scan.odb", "build/dgm_top/pdn/pdn.odb", "build/dgm_top/place/place.odb"]
[[fault]]
name = "spare_clock"
build = "make fault-damage-spare-clock"
command = "make check-spares-top"
says = "registers of clock quarter lie more than 20.0 um"
needs = ["build/dgm_pipe/synth/netlist.v", "build/dgm_pipe/floorplan/floorplan.odb", "build/dgm_pipe/scan/scan.odb", "build/dgm_pipe/pdn/pdn.odb", "build/dgm_pipe/place/place.odb", "build/dgm_pipe/cts/cts.odb", "build/dgm_pipe/route/route.odb", "build/dgm_pipe/finish/finish.odb", "build/dgm_pipe/finish/dgm_pipe.max.spef", "build/dgm_pipe/finish/dgm_pipe.min.spef", "build/dgm_pipe/finish/views/dgm_pipe.lef", "build/dgm_pipe/finish/views/dgm_pipe_slow.lib", "build/dgm_pipe/finish/views/dgm_pipe_typical.lib", "build/dgm_pipe/finish/views/dgm_pipe_fast.lib", "build/dgm_top/synth/netlist.v", "build/dgm_top/floorplan/floorplan.odb", "build/dgm_top/scan/scan.odb", "build/dgm_top/pdn/pdn.odb", "build/dgm_top/place/place.odb", "build/dgm_top/cts/cts.odb", "build/dgm_top/route/route.odb", "build/dgm_top/finish/finish.odb", "build/dgm_top/finish/finish.def"]

[[fault]]
name = "feed_point"
build = "make fault-damage-feed-point"
command = "make check-feed-points"
says = "FAIL signoff/dgm_top.feed.toml differs"
needs = ["build/dgm_pipe/synth/netlist.v", "build/dgm_pipe/floorplan/floorplan.odb", "build/dgm_pipe/scan/scan.odb", "build/dgm_pipe/pdn/pdn.odb", "build/dgm_pipe/place/place.odb", "build/dgm_pipe/cts/cts.odb", "build/dgm_pipe/route/route.odb", "build/dgm_pipe/finish/finish.odb", "build/dgm_pipe/finish/dgm_pipe.max.spef", "build/dgm_pipe/finish/dgm_pipe.min.spef", "build/dgm_pipe/finish/views/dgm_pipe.lef", "build/dgm_pipe/finish/views/dgm_pipe_slow.lib", "build/dgm_pipe/finish/views/dgm_pipe_typical.lib", "build/dgm_pipe/finish/views/dgm_pipe_fast.lib", "build/dgm_top/synth/netlist.v", "build/dgm_top/floorplan/floorplan.odb", "build/dgm_top/scan/scan.odb", "build/dgm_top/pdn/pdn.odb", "build/dgm_top/place/place.odb"]

[[fault]]
name = "phase_half_edge"
patch = "tests/faults/phase_half_edge.patch"
command = "make phase"
says = "PHASE FAIL"

[[fault]]
name = "filter_bypass"
patch = "tests/faults/filter_bypass.patch"
command = "make filter"
says = "FILTER FAIL"

[[fault]]
name = "latency_stages"
patch = "tests/faults/latency_stages.patch"
command = "make latency"
says = "LATENCY FAIL"
