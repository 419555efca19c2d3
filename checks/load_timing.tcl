set design $::env(DESIGN)
set corner $::env(CORNER)
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}

# LIBRARIES
# One corner a session, because generated clocks mix the corners' latencies when several are loaded.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# NETLISTS
# Each partition is linked from its own netlist, so that its parasitics can be read by instance.
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design -hier $design

# PARASITICS AND CONSTRAINTS
# The constraints are read again once the clocks are propagated, so that port budgets count from the
# mean clock arrival. Their loads are timed only once the parasitics are read after them.
proc read_parasitics {} {
  read_spef $::env(SPEF)
  if {[info exists ::env(BLOCK_SPEFS)]} {
    foreach {instance spef} $::env(BLOCK_SPEFS) {
      read_spef -path $instance $spef
    }
  }
}

read_sdc constraints/$design.$mode.sdc
read_parasitics
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]
read_parasitics
