source flow/setup.tcl
source tools/view_hooks.tcl
read_db $build/finish/finish.odb

# TIMING
# Parasitics as the sign-off extracts them. The constraints leave out the port drivers, which
# would count into every arc, and find the mean clock arrival from the extracted tree.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $build/finish/views/$level.views.sdc
set_propagated_clock [all_clocks]

# VIEWS
# The sign-off's timer takes the inputs of a gate that carry one signal one at a time, and so do
# the views (see the tool hooks).
time_gate_inputs_singly
write_timing_model -library_name ${level}_$corner -cell_name $level $build/finish/views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/finish/views/$level.lef
}

# PORTS BOUND WITHOUT CLOCK LATENCY
# A setup arc counts the capture clock's latency, which a maximum delay with -ignore_clock_latency
# leaves out. The arcs of such ports come from a second view with ideal clocks, which the header
# script puts into the first. An ideal clock reaches its registers with no slew, which gave the
# core reset synchronizer a setup time of 23.1 ps at TT against 11.1 ps behind the routed tree. So
# each clock of the registers that these ports reach takes the early slew of the routed tree at
# their clock pins, the sharpest where there are several, which asks for the most setup.
if {$::env(IDEAL_PORTS) ne ""} {
  set slews {}
  foreach port $::env(IDEAL_PORTS) {
    set found 0
    foreach endpoint [get_fanout -from [get_ports $port] -endpoints_only] {
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "is_clock == 1"] {
        foreach clock [get_property $clock_pin clocks] {
          dict lappend slews [get_name $clock] [list [get_property $clock_pin slew_min_rise] [get_property $clock_pin slew_min_fall]]
          incr found
        }
      }
    }
    if {!$found} {
      error "$port reaches no clocked register, so its ideal clock has no slew to take"
    }
  }
  unset_propagated_clock [all_clocks]
  dict for {clock pairs} $slews {
    set rise [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]]
    set fall [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 1}]]
    set_clock_transition -rise $rise [get_clocks $clock]
    set_clock_transition -fall $fall [get_clocks $clock]
    puts [format "ideal clock %s: transition %.2f ps rising, %.2f ps falling" $clock $rise $fall]
  }
  write_timing_model -library_name ${level}_$corner -cell_name $level $build/finish/views/${level}_$corner.ideal.lib
}
