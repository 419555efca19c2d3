source flow/setup.tcl
read_db $build/route/route.odb
source flow/dgm_top.scenes.tcl

# FILL
# Fillers alone, since decap cells placed after routing can break the spacing to wires.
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
# Each corner alone, with the paths through the partition heads and to the host ring, latency
# and skew per clock, and the paths between ratios.
foreach scene {slow fast} {
  set report $build/finish/timing_$scene.rpt
  report_checks -scenes $scene -path_delay max -group_path_count 3 -format end > $report
  report_checks -scenes $scene -path_delay min -group_path_count 3 -format end >> $report
  report_clock_latency -scenes $scene >> $report
  report_clock_skew -setup -scenes $scene >> $report
  report_clock_skew -hold -scenes $scene >> $report
  foreach delay {max min} {
    report_checks -scenes $scene -path_delay $delay -through [get_pins u_pipe*/head_*] -format full_clock_expanded -digits 1 >> $report
    report_checks -scenes $scene -path_delay $delay -to [get_ports ring_*] -format full_clock_expanded -digits 1 >> $report
    foreach launch {core_clk half_clk quarter_clk} {
      foreach capture {core_clk half_clk quarter_clk} {
        if {$launch ne $capture} {
          report_checks -scenes $scene -path_delay $delay -from [get_clocks $launch] -to [get_clocks $capture] \
            -format full_clock_expanded -digits 1 >> $report
        }
      }
    }
  }
}
report_tns -max > $build/finish/slack.rpt
report_worst_slack -max >> $build/finish/slack.rpt
report_tns -min >> $build/finish/slack.rpt
report_worst_slack -min >> $build/finish/slack.rpt
report_design_area > $build/finish/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/finish/electrical.rpt
