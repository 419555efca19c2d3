set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$level"}]
set platform $::env(PLATFORM_DIR)
source flow/$level.cfg.tcl

set_thread_count $::env(THREADS)

# LIBRARIES
# The slow corner, unless a session is given another.
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

proc load_timing {mode} {
  global level platform
  read_sdc constraints/$level.$mode.sdc
  source $platform/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {stage} {
  global build
  file mkdir $build/$stage
  write_db $build/$stage/$stage.odb
  write_def $build/$stage/$stage.def
}
