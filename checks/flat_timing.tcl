source checks/load_timing.tcl

# WORST SLACK
# Over every path group, late and early, with the count of failing endpoints. A mode with nothing
# timed fails as well.
set report [open $::env(REPORT) w]
set failed 0
set figures {}
foreach {check delay} {setup max hold min} {
  set worst ""
  set worst_end -
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end [get_full_name [get_property $end endpoint]]
    }
  }
  set failing [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000000 -endpoint_path_count 1]]
  if {$worst eq ""} {
    set failed 1
    puts $report "$mode $corner $check: nothing timed"
    lappend figures "$check none"
    continue
  }
  set verdict met
  if {$worst < 0} {
    set verdict MISSED
    set failed 1
  }
  puts $report [format "%-5s %-5s %-5s worst slack %8.1f ps  failing endpoints %6d  %-6s  at %s" \
    $mode $corner $check $worst $failing $verdict $worst_end]
  lappend figures [format "%s %.1f ps" $check $worst]
}
puts $report ""

# HOST RING PORT
# The ring outputs against ring_clk at their pin, and the credits into the ring registers.
foreach {name option ports} {outputs -to {ring_data* ring_valid ring_id*} credits -from {ring_credit*}} {
  set pins [get_ports -quiet $ports]
  if {![llength $pins]} {
    continue
  }
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths $option $pins -path_delay $delay]
    if {[llength $paths]} {
      puts $report [format "ring %-7s %-5s worst slack %8.1f ps  at %s" $name $check [get_property [lindex $paths 0] slack] \
        [get_full_name [get_property [lindex $paths 0] endpoint]]]
    } else {
      puts $report "ring $name $check: not timed"
    }
  }
}
puts $report ""
close $report

# WORST PATHS
report_checks -path_delay max -group_path_count 3 -format end >> $::env(REPORT)
report_checks -path_delay min -group_path_count 3 -format end >> $::env(REPORT)
report_checks -path_delay max -fields {fanout cap slew} >> $::env(REPORT)
report_checks -path_delay min -fields {fanout cap slew} >> $::env(REPORT)

set summary "flat $design $mode $corner: worst [join $figures {, }]"
if {$failed} {
  puts "FAIL $summary, see $::env(REPORT)"
  exit 1
}
puts "PASS $summary"
