# SCENES
# As for the partition, one scene a corner, but each corner also takes the partition's own view
# of that corner.
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(FAST_ADDITIONAL_LIBS) {
  if {$lib ni $::env(ADDITIONAL_LIBS)} {
    read_liberty $lib
  }
}
load_timing func
define_scene slow -liberty [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_LIBS)]
define_scene fast -liberty [concat $::env(FAST_LIB_FILES) $::env(FAST_ADDITIONAL_LIBS)]

proc load_tree_timing {} {
  global level clock_wire_layer
  set ::clock_tree_built 1
  read_sdc constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $clock_wire_layer
}
