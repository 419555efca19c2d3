# PORT GROUPS
# Ports are grouped by name without their bus index and numbers (pipe3_data[7] in pipe_data), and
# each group gets its worst setup and hold slack, from its inputs or to its outputs, in ps.
proc port_group {port} {
  regsub {\[[0-9]+\]$} [get_name $port] {} name
  regsub -all {[0-9]+} $name {} name
  return $name
}

proc port_slacks {} {
  set groups {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    dict lappend groups [list [port_group $port] [get_property $port direction]] $port
  }
  set slacks {}
  foreach key [lsort [dict keys $groups]] {
    lassign $key group direction
    set ports [dict get $groups $key]
    set figures {}
    foreach delay {max min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $ports -path_delay $delay]
      } else {
        set paths [find_timing_paths -to $ports -path_delay $delay]
      }
      if {[llength $paths]} {
        lappend figures [format %.3f [get_property [lindex $paths 0] slack]]
      } else {
        lappend figures none
      }
    }
    dict set slacks "$group $direction" $figures
  }
  return $slacks
}

proc write_port_slacks {file title} {
  set out [open $file w]
  puts $out "# $title: port group, direction, worst setup and hold slack (ps)"
  dict for {key figures} [port_slacks] {
    puts $out "$key $figures"
  }
  close $out
}
