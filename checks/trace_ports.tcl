# WORST PATH OF EACH PORT GROUP
# Setup and hold of every group in one JSON file of path lists, so that a view can be put beside
# the layout group by group.
proc trace_port_groups {file} {
  set groups {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    dict lappend groups [list [port_group $port] [get_property $port direction]] $port
  }
  set out [open $file w]
  puts $out "\{"
  set first 1
  foreach key [lsort [dict keys $groups]] {
    lassign $key group direction
    set ports [dict get $groups $key]
    foreach delay {max min} {
      if {$direction eq "input"} {
        report_checks -from $ports -path_delay $delay -format json > $file.part
      } else {
        report_checks -to $ports -path_delay $delay -format json > $file.part
      }
      set part [open $file.part]
      set text [string trim [read $part]]
      close $part
      if {$text eq ""} {
        set text "\{\"checks\": \[\]\}"
      }
      puts $out "[expr {$first ? {} : {,}}]\"$group $direction $delay\": $text"
      set first 0
    }
  }
  puts $out "\}"
  close $out
  file delete $file.part
}
