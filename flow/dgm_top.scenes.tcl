# SCENES
# As for the partition, one scene a corner, but each corner also takes the partition's own view
# of that corner. Shift mode has scenes of its own, so that hold is repaired on the scan clock
# too, whose tree reaches the registers through other branches than the functional clocks.
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(FAST_ADDITIONAL_LIBS) {
  if {$lib ni $::env(ADDITIONAL_LIBS)} {
    read_liberty $lib
  }
}
set_mode func
load_timing func
read_sdc -mode shift constraints/$level.shift.sdc
set slow_libs [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_LIBS)]
set fast_libs [concat $::env(FAST_LIB_FILES) $::env(FAST_ADDITIONAL_LIBS)]
define_scene slow -mode func -liberty $slow_libs
define_scene fast -mode func -liberty $fast_libs
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_mode func

proc load_tree_timing {} {
  global level clock_wire_layer
  set ::clock_tree_built 1
  foreach mode {func shift} {
    read_sdc -mode $mode constraints/$level.$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
  set_wire_rc -clock -layer $clock_wire_layer
}
