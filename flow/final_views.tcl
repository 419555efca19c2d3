source flow/setup.tcl
read_db $build/finish/finish.odb

# TIMING
# Extracted wires of the routed partition. The constraints leave out the port drivers, which
# would count into every arc, and find the mean clock arrival from the extracted tree.
read_spef $build/finish/$level.spef
set ::clock_tree_built 1
read_sdc $build/finish/views/$level.views.sdc
set_propagated_clock [all_clocks]

# VIEWS
write_timing_model -library_name ${level}_$corner -cell_name $level $build/finish/views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/finish/views/$level.lef
}
