source flow/setup.tcl
read_db $build/place/place.odb

# TIMING
# The views' constraints leave out the port drivers, which would count into every arc.
read_sdc $build/views/$level.views.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
