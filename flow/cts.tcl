source flow/setup.tcl
read_db $build/place/place.odb
source flow/scenes.tcl

# PORT BUFFERS
# Every signal port meets a buffer of its own at the edge, which the top's view of the
# partition and its checks expect. Placement left the ports on the logic. The pipe inputs' port
# buffers are delay cells (see the settings).
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port [get_ports {pipe_data* pipe_valid}] {
  foreach pin [[[[ord::get_db_block] findBTerm [get_name $port]] getNet] getITerms] {
    replace_cell [[$pin getInst] getName] $pipe_input_port_buffer
  }
}
detailed_placement

# Repairs leave the nets from the signal ports to their buffers alone, so that each port meets its
# own buffer and the partition's view times the same arc as the layout. In release 1.3 the hold
# repair put a delay cell between half_rst and its buffer, and the view then read that port's
# setup 5.7 ps lower than the layout at the slow corner. Clock ports are left out: their nets
# belong to the tree builder.
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]

# SRAM CLOCK PINS
# Left on their clocks, the SRAMs would get a macro tree of their own, clocked well apart from
# the registers. They leave the clock nets until the register trees stand.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# CLOCK TREES
# Clock wires are priced on the strap layer, where the trunks are routed.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
report_cts -out_file $build/cts/tree.rpt

# SRAMS ON THE REGISTER TREES
# Each SRAM clock pin gets a twin of the register leaf buffer of its clock nearest to it, placed
# beside the pin. Joined to the branch directly, its load would slow the registers below it. The
# twin is fed the settings' number of levels above that leaf's branch, so that the SRAM is
# clocked ahead of the registers that write it, whose paths then meet the SRAM's hold.
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
foreach entry $sram_clock_pins {
  lassign $entry sram_pin clock_net
  set box [$sram_pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach inst [$block getInsts] {
    if {![string match "clkbuf_leaf_*_$clock_net" [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  $sram_pin connect [sram_clock_feed $nearest]
  set pin_name "[[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]"
  insert_buffer -load_pins [get_pins $pin_name] -buffer_cell [[$nearest getMaster] getName] \
    -location [list [expr {$pin_x * $to_um - $sram_clock_offset}] [expr {$pin_y * $to_um}]] \
    -buffer_name clkbuf_sram_$clock_net -net_name clknet_sram_$clock_net
}

# TIMING AFTER THE TREE
load_tree_timing
estimate_parasitics -placement

# ONE LATENCY FOR BOTH TREES
# Every crossing between the core and half clocks is a one-core-period path whose ends hang
# off the two trees. The earlier tree is delayed at its root, a buffer at a time, towards the
# later one's mean arrival at the slow corner. Each step takes the pad cell that leaves the
# smallest gap, and the padding ends when no cell narrows it.
set clocks [lmap clock [all_clocks] {get_name $clock}]
set target [tcl::mathfunc::max {*}[lmap clock $clocks {mean_clock_arrival $clock slow}]]
foreach clock $clocks {
  set port [$block findBTerm $clock]
  set port_box [$port getBBox]
  set location [list [expr {[$port_box xMin] * $to_um}] [expr {[$port_box yMin] * $to_um - $clock_pad_depth}]]
  set gap [expr {$target - [mean_clock_arrival $clock slow]}]
  while {$gap > 0} {
    set best_cell ""
    set best_gap $gap
    foreach cell $clock_pad_buffers {
      set pad [insert_buffer -net [[$port getNet] getName] -buffer_cell $cell -location $location \
        -buffer_name clkpad_$clock -net_name clknet_pad_$clock]
      estimate_parasitics -placement
      set trial_gap [expr {$target - [mean_clock_arrival $clock slow]}]
      remove_buffers $pad
      if {abs($trial_gap) < abs($best_gap)} {
        set best_cell $cell
        set best_gap $trial_gap
      }
    }
    if {$best_cell eq ""} {
      break
    }
    insert_buffer -net [[$port getNet] getName] -buffer_cell $best_cell -location $location \
      -buffer_name clkpad_$clock -net_name clknet_pad_$clock
    estimate_parasitics -placement
    set gap [expr {$target - [mean_clock_arrival $clock slow]}]
  }
  puts "mean arrival of $clock: [format %.1f [mean_clock_arrival $clock slow]] ps, target [format %.1f $target] ps"
}

# Port delays count from the new mean arrival.
load_tree_timing
estimate_parasitics -placement

# TIMING REPAIR
tighten_pipe_inputs
repair_timing -setup -setup_margin $setup_margin
hold_repair
detailed_placement
check_placement -verbose
load_tree_timing
estimate_parasitics -placement

# REPORTS
# Each corner alone: slack, the pipe port paths, and latency and skew per clock.
set pipe_inputs [get_ports {pipe_data* pipe_valid}]
set pipe_output [get_ports pipe_pause]
foreach scene {slow fast} {
  set report $build/cts/timing_$scene.rpt
  report_checks -scenes $scene -path_delay max -group_path_count 3 -format end > $report
  report_checks -scenes $scene -path_delay min -group_path_count 3 -format end >> $report
  report_clock_latency -scenes $scene >> $report
  report_clock_skew -setup -scenes $scene >> $report
  report_clock_skew -hold -scenes $scene >> $report
  foreach delay {max min} {
    report_checks -scenes $scene -path_delay $delay -from $pipe_inputs -digits 1 >> $report
    report_checks -scenes $scene -path_delay $delay -to $pipe_output -digits 1 >> $report
  }
}
report_tns -max > $build/cts/slack.rpt
report_worst_slack -max >> $build/cts/slack.rpt
report_tns -min >> $build/cts/slack.rpt
report_worst_slack -min >> $build/cts/slack.rpt
report_design_area > $build/cts/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts/electrical.rpt

save_stage cts
