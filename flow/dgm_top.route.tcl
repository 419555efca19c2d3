source flow/setup.tcl
read_db $build/cts/cts.odb
source flow/dgm_top.scenes.tcl
load_tree_timing

# GLOBAL ROUTE
# The clock trunk stays on M6 and M7, which alone cross the partitions. A route that ends with
# overflow stops the flow.
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The trunk's first net, from the first repeater to the second and to the top's branch driver,
# runs 94 um up the M7 corridor east of the partitions, where signal wires take the tracks beside
# it. Those wires move with any change of the layout: when they did, the net turned aside over
# two more vias, its neighbours changed, and every clock of the top came 1.8 ps later at the slow
# corner. It takes the tree's double-spacing rule, as the tree's root nets do. All clocks share
# it, so both levels move together; given to every trunk net, the rule brought the partitions'
# clocks 14 ps earlier and the top's 4 ps, and the core skew across the hierarchy rose over the
# plan's 60 ps (run record *Chip M8 straps every 21.6 um*).
assign_ndr -ndr CTS_NDR_0 -net clktrunk_repeater_1_net

global_route -congestion_report_file $build/route/congestion.rpt
write_guides $build/route/route.guide

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
hold_repair
detailed_placement
global_route -end_incremental -congestion_report_file $build/route/congestion_repair.rpt
estimate_parasitics -global_routing
report_tns -max > $build/route/global.rpt
report_worst_slack -max >> $build/route/global.rpt
report_tns -min >> $build/route/global.rpt
report_worst_slack -min >> $build/route/global.rpt

# DETAILED ROUTE
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# HOLD ON THE ROUTED LAYOUT
# From global routes to extracted wires, clock arrivals and short paths moved by up to 19 ps, so
# ends that the repair above left at the margin could miss hold. Hold is repaired again on the
# routed layout.
routed_hold_repair
load_tree_timing
save_stage route

# REPORTS
# Extracted wires, each corner alone.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route/route.spef
read_spef $build/route/route.spef
foreach scene {slow fast} {
  set report $build/route/timing_$scene.rpt
  report_checks -scenes $scene -path_delay max -group_path_count 3 -format end > $report
  report_checks -scenes $scene -path_delay min -group_path_count 3 -format end >> $report
  report_clock_latency -scenes $scene >> $report
  report_clock_skew -setup -scenes $scene >> $report
  report_clock_skew -hold -scenes $scene >> $report
}
report_tns -max > $build/route/slack.rpt
report_worst_slack -max >> $build/route/slack.rpt
report_tns -min >> $build/route/slack.rpt
report_worst_slack -min >> $build/route/slack.rpt
report_design_area > $build/route/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/route/electrical.rpt
