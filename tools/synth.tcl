lassign $argv top out sdc

set_thread_count $::env(THREADS)

# LIBRARIES
# Slow corner, LVT ahead of SLVT, so that the first library gives the units and ties. Macros last.
read_liberty -dont_use $::env(DONT_USE) {*}$::env(SLOW_LIB_FILES)
read_liberty {*}$::env(ADDITIONAL_LIBS)

# SOURCES
# Hardened partitions stay instances, timed by their own views where these exist.
set boxes {}
foreach block $::env(BLOCKS) {
  lappend boxes -blackbox $block
}
read_rtl -top $top {*}$boxes {*}$::env(RTL_FILES)

# REGISTERS
# Registers stay as the RTL names them, with the same polarity, so that equivalence and the
# simulation of the netlist pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# CLOCK GATES
# The instantiated gates stay as written, the always-enabled ones too.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize

write_netlist $out/netlist.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
