source flow/setup.tcl

# NETLIST
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $build/synth/netlist.v
link_design $level
load_timing func

# OUTLINE
lassign $core_space bottom top left right
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $left $bottom [expr {$die_width - $right}] [expr {$die_height - $top}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers

# MACROS, TAPS, KEEP-OUTS AND PINS
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
source flow/$level.floorplan.tcl

# REPORTS
report_design_area > $build/floorplan/area.rpt
save_stage floorplan
