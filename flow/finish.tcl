source flow/setup.tcl
read_db $build/route/route.odb
source flow/scenes.tcl

# FILL
# Fillers alone, since decap cells placed after routing can break the spacing to wires. The
# keep-outs beside the SRAMs have served their purpose, and their rows are filled as well.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# FINAL LAYOUT
# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage finish
write_verilog $build/finish/$level.v

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/finish/$level.spef
read_spef $build/finish/$level.spef
load_tree_timing

# REPORTS
# Each corner alone, with the pipe port paths and latency and skew per clock.
set pipe_inputs [get_ports {pipe_data* pipe_valid}]
set pipe_output [get_ports pipe_pause]
foreach scene {slow fast} {
  set report $build/finish/timing_$scene.rpt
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
report_tns -max > $build/finish/slack.rpt
report_worst_slack -max >> $build/finish/slack.rpt
report_tns -min >> $build/finish/slack.rpt
report_worst_slack -min >> $build/finish/slack.rpt
report_design_area > $build/finish/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/finish/electrical.rpt
