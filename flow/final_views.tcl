source flow/setup.tcl
read_db $build/finish/finish.odb

# TIMING
# Parasitics as the sign-off extracts them. The constraints leave out the port drivers, which
# would count into every arc, and find the mean clock arrival from the extracted tree.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $build/finish/views/$level.views.sdc
set_propagated_clock [all_clocks]

# VIEWS
write_timing_model -library_name ${level}_$corner -cell_name $level $build/finish/views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/finish/views/$level.lef
}

# PORTS BOUND WITHOUT CLOCK LATENCY
# A setup arc counts the capture clock's latency, which a maximum delay with -ignore_clock_latency
# leaves out. The arcs of such ports come from a second view with ideal clocks, which the header
# script puts into the first.
if {$::env(IDEAL_PORTS) ne ""} {
  unset_propagated_clock [all_clocks]
  write_timing_model -library_name ${level}_$corner -cell_name $level $build/finish/views/${level}_$corner.ideal.lib
}
