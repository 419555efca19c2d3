include = ["signoff/dgm_top.limits.toml", "signoff/dgm_top.common.toml", "$feed_points"]
design = "designs/dgm_top_eco.json"

[vars]
feed_points = "signoff/dgm_top.feed.toml"

# LAYOUT AND TIMING
# The rehearsal's layout, made on metal from the released top's spares.
[files]
synth = "build/eco/dgm_top/synth/netlist.v"
def = "build/eco/dgm_top/finish/finish.def"
gds = "build/eco/dgm_top/finish/dgm_top.gds"

# PARTITION
# The rehearsed partition's views and GDS, and its own rehearsal run.
[[macro]]
name = "dgm_pipe"
lef = "build/eco/dgm_pipe/finish/views/dgm_pipe.lef"
lib = { slow = "build/eco/dgm_pipe/finish/views/dgm_pipe_slow.lib", typical = "build/eco/dgm_pipe/finish/views/dgm_pipe_typical.lib", fast = "build/eco/dgm_pipe/finish/views/dgm_pipe_fast.lib" }
gds = "build/eco/dgm_pipe/finish/dgm_pipe.gds"
report = "build/signoff/dgm_pipe_eco/report.json"

# CROSSINGS OF THE CHANGE
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_refused*"]
reason = "the refused-write bit is held with the other request registers while the request is up, and the core side reads it only behind the request's synchronizer"

# METAL-ONLY CHANGE
# Cells, fill, pins and outline stay as released. The change may rewire M1 to M5 and V1 to V4,
# and every other layer is held.
[frozen]
start = "build/dgm_top/finish/finish.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only ECO on the released top: the spare cells take the change, and only M1 to M5 and V1 to V4 are rewired"
