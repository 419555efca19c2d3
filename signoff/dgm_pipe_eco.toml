include = ["signoff/dgm_pipe.limits.toml", "signoff/dgm_pipe.common.toml"]
design = "designs/dgm_pipe_eco.json"

# LAYOUT AND TIMING
# The rehearsal's layout, made on metal from the released partition's spares.
[files]
synth = "build/eco/dgm_pipe/synth/netlist.v"
def = "build/eco/dgm_pipe/finish/finish.def"
gds = "build/eco/dgm_pipe/finish/dgm_pipe.gds"

# METAL-ONLY CHANGE
# Cells, fill, pins and outline stay as released. The change may rewire M1 to M5 and V1 to V4,
# and every other layer is held.
[frozen]
start = "build/dgm_pipe/finish/finish.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only ECO on the released partition: the spare cells take the change, and only M1 to M5 and V1 to V4 are rewired"
