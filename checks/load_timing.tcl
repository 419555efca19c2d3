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

# Linked with its partitions, the top reads a copy of its constraints that takes the mean over its
# own registers (checks/top_mean.tcl), written beside the report.
set constraints constraints/$design.$mode.sdc
if {[info exists ::env(BLOCK_SPEFS)]} {
  set source [open $constraints]
  set text [read $source]
  close $source
  if {![regsub {(source /opt/signoff/sdc.tcl\n)} $text "\\1source checks/top_mean.tcl\n" text]} {
    error "$constraints does not source the sign-off helper"
  }
  set constraints [file dirname $::env(REPORT)]/[file rootname [file tail $::env(REPORT)]].sdc
  set copy [open $constraints w]
  puts -nonewline $copy $text
  close $copy
}

read_sdc $constraints
read_parasitics
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
read_parasitics
