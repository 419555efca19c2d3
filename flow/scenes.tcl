# SCENES
# The fast libraries are read beside the slow ones, and each corner gets a scene of its own.
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
load_timing func
define_scene slow -liberty [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_LIBS)]
define_scene fast -liberty [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)]

# Behind the tree, port budgets count from the mean clock arrival at the registers, which the
# constraints find once the tree is marked built. Reading them again drops the clock wire values.
proc load_tree_timing {} {
  global level clock_wire_layer
  set ::clock_tree_built 1
  read_sdc constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $clock_wire_layer
}

# PIPE INPUT ROOM
# The top times the pipe inputs through this partition's view and gives them delay cells for
# hold only where their setup has room, so the setup repair sees their budget shortened by the
# room that the settings give. The stage reads the constraints again after the repair.
proc tighten_pipe_inputs {} {
  global pipe_input_budget pipe_input_room
  set_input_delay {*}$::core_mean -max [expr {$pipe_input_budget + $pipe_input_room}] [get_ports {pipe_data* pipe_valid}]
}
