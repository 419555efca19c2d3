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

# HOLD REPAIR
# The level's hold buffers are barred from every step but hold repair, which the tool's hook runs
# to the hold margin with the setup margin kept. These delay cells drive weakly, and one on an
# SRAM's address pins broke the slew limit at the slow corner, so any that drives a macro pin
# becomes a plain buffer. The design repair is not called for that, because at the top it
# resized the clock trunk and tree buffers.
source tools/hooks.tcl
proc hold_repair {} {
  global hold_margin setup_margin hold_buffers hold_buffer_at_macros
  unset_dont_use $hold_buffers
  repair_hold $hold_margin $setup_margin
  set_dont_use $hold_buffers
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $hold_buffers} {
      continue
    }
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[[$load getInst] getMaster] ne "NULL" && [[[$load getInst] getMaster] isBlock]} {
        replace_cell [$inst getName] $hold_buffer_at_macros
        incr swapped
        break
      }
    }
  }
  puts "hold repair: $swapped delay cells at macro pins made $hold_buffer_at_macros"
}

# Again on the routed layout, with extracted wires, routing the cells it adds. The delay cells
# stay barred here, since a cell that this repair places is not looked at again.
proc routed_hold_repair {} {
  global hold_margin setup_margin platform
  repair_routed_hold $hold_margin $setup_margin $platform/rcx_patterns.rules
}

# The clock net that feeds an SRAM's twin of a leaf buffer: the leaf's own input net, or the
# input net of a tree buffer the settings' number of levels above it.
proc sram_clock_feed {leaf} {
  global sram_clock_lift
  set feed [[$leaf findITerm A] getNet]
  for {set level 0} {$level < $sram_clock_lift} {incr level} {
    set driver [[$feed getFirstOutput] getInst]
    if {![string match clkbuf_* [$driver getName]]} {
      break
    }
    set feed [[$driver findITerm A] getNet]
  }
  return $feed
}

proc save_stage {stage} {
  global build
  file mkdir $build/$stage
  write_db $build/$stage/$stage.odb
  write_def $build/$stage/$stage.def
}
