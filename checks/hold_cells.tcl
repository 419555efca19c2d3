# HOLD CELLS BY THE PATH THEY REPAIR
# One mode and one corner a session. Every hold cell of the level (the repair's hold* cells and
# the top's *_hold* delay cells on the pipe inputs) is put on the worst early path through it,
# and that path's start, end, clocks and slack are written with the delay that the level's own
# hold cells add along it. The slack less that delay is what the path would have with those
# cells bypassed; wire changes are not counted. The partition is timed alone against its port
# budgets; the top flat, with each partition from its own netlist and parasitics, so that a path
# through the top ends at the partition's register. The class of each cell follows from its path
# (first rule that matches, in the order below). The worst paths of each class are reported in
# full. Output: $REPORT (tab-separated, a line a cell) and $REPORT.paths.
source checks/load_timing.tcl
set level $::env(LEVEL)
set partitions [expr {$level eq "dgm_top" ? "u_pipe*" : ""}]

# HOLD CELLS OF THE LEVEL
# Instances of this level only: the partitions' own cells, inside u_pipe*, are the partition's.
proc is_hold_name {name} {
  expr {[regexp {^hold[0-9]+$} $name] || [regexp {_hold[0-9]+$} $name]}
}
set hold_cells {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[is_hold_name $name]} {
    dict set hold_cells $name [get_property [get_property $cell liberty_cell] name]
  }
}
if {![dict size $hold_cells]} {
  puts "FAIL hold cells $level $mode $corner: no hold cell found"
  exit 1
}

# PATH WALK
# {delay own partition_delay}: the delay of the level's own hold cells on the path, and that of
# the partitions' hold cells (top only), from each cell's input arrival to its output arrival.
proc pin_owner {pin_name} {
  set slash [string last / $pin_name]
  return [string range $pin_name 0 [expr {$slash - 1}]]
}
proc walk {path_end} {
  global hold_cells
  set own {}
  set own_delay 0.0
  set inner_delay 0.0
  set previous ""
  set previous_arrival 0.0
  # The points' own methods: get_property fails on some of them. Arrivals come in seconds.
  foreach point [get_property $path_end points] {
    set pin_name [get_full_name [$point pin]]
    set arrival [expr {[$point arrival] * 1e12}]
    set owner [pin_owner $pin_name]
    if {$previous ne "" && $owner eq [pin_owner $previous] && $owner ne ""} {
      set leaf [lindex [split $owner /] end]
      if {[is_hold_name $leaf]} {
        if {[dict exists $hold_cells $owner]} {
          lappend own $owner
          set own_delay [expr {$own_delay + $arrival - $previous_arrival}]
        } else {
          set inner_delay [expr {$inner_delay + $arrival - $previous_arrival}]
        }
      }
    }
    set previous $pin_name
    set previous_arrival $arrival
  }
  list $own $own_delay $inner_delay
}

# CLASSES
proc port_name {name} {
  expr {[string first / $name] < 0 ? $name : ""}
}
proc classify {start end launch capture} {
  global level
  set start_port [port_name $start]
  set end_port [port_name $end]
  set end_pin [lindex [split $end /] end]
  set end_cell [get_cells -quiet [pin_owner $end]]
  set start_cell [get_cells -quiet [pin_owner $start]]
  set end_master [expr {$end_cell eq "" ? "" : [get_property [get_property $end_cell liberty_cell] name]}]
  set start_master [expr {$start_cell eq "" ? "" : [get_property [get_property $start_cell liberty_cell] name]}]
  if {$end_pin eq "SI" || [string match scan_in* $start_port] || [string match scan_out* $end_port]
      || [string match *scan_lockup* $start] || [string match *scan_lockup* $end]} {
    return scan
  }
  if {[string match *rst* $start_port] || [string match *reset* $start_port]
      || [regexp {rst|reset} [pin_owner $start]]} {
    return reset
  }
  if {[string match fakeregfile* $end_master] || [string match fakeregfile* $start_master]} {
    return sram
  }
  if {[string match apb_* $start_port] || [string match apb_* $end_port] || $launch eq "apb_clk" || $capture eq "apb_clk"
      || [regexp {sync} $start] || [regexp {sync} $end]} {
    return apb_sync
  }
  if {$level eq "dgm_pipe" && [regexp {^pipe_(data|valid)} $start_port]} {
    return pipe_input_partition
  }
  if {$level eq "dgm_top" && [regexp {^pipe[0-9]*_(data|valid)} $start_port]} {
    return pipe_input_top
  }
  if {$level eq "dgm_top" && [string match u_pipe* $start] && ![string match u_pipe* $end]} {
    return partition_output_top
  }
  if {$launch ne $capture} {
    return "crossing_${launch}_to_$capture"
  }
  return other
}

# ENDPOINTS
# The worst early path of every endpoint within 300 ps of hold slack (the constraints' unit); a
# cell on none of them is then taken by the worst early path through its output.
set found {}
set ends [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 -slack_max 300]
puts "$level $mode $corner: [llength $ends] endpoints within 300 ps, [dict size $hold_cells] hold cells"
proc record {path_end} {
  global found path_of
  lassign [walk $path_end] own own_delay inner_delay
  if {![llength $own]} {
    return
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set launch [get_name [get_property $path_end startpoint_clock]]
  set capture [get_name [get_property $path_end endpoint_clock]]
  set slack [get_property $path_end slack]
  set class [classify $start $end $launch $capture]
  set bypassed [expr {$slack - $own_delay}]
  foreach cell $own {
    if {![dict exists $found $cell] || [lindex [dict get $found $cell] 6] > $bypassed} {
      dict set found $cell [list $class $start $end $launch $capture $slack $bypassed $own_delay $inner_delay [llength $own]]
      set path_of($cell) $path_end
    }
  }
}
foreach path_end $ends {
  record $path_end
}
set through 0
foreach cell [dict keys $hold_cells] {
  if {[dict exists $found $cell]} {
    continue
  }
  incr through
  set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
  foreach path_end [find_timing_paths -path_delay min -through $output -group_path_count 1] {
    record $path_end
  }
}
puts "$level $mode $corner: $through cells taken by their own paths"

# REPORT
set report [open $::env(REPORT) w]
puts $report "cell\tmaster\tclass\tstart\tend\tlaunch\tcapture\tslack_ps\tbypassed_ps\town_delay_ps\tpartition_delay_ps\tcells_on_path\tmode\tcorner"
set missing 0
dict for {cell master} $hold_cells {
  if {![dict exists $found $cell]} {
    puts $report "$cell\t$master\tuntimed\t-\t-\t-\t-\t-\t-\t-\t-\t0\t$mode\t$corner"
    incr missing
    continue
  }
  lassign [dict get $found $cell] class start end launch capture slack bypassed own_delay inner_delay count
  if {![info exists worst_paths($class)] || [lindex $worst_paths($class) 0] > $bypassed} {
    set worst_paths($class) [list $bypassed $path_of($cell) $cell]
  }
  puts $report [format "%s\t%s\t%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%d\t%s\t%s" $cell $master $class $start $end \
    $launch $capture $slack $bypassed $own_delay $inner_delay $count $mode $corner]
}
close $report

# The worst path of each class, with its clock paths in full.
set paths [open $::env(REPORT).paths w]
close $paths
foreach class [lsort [array names worst_paths]] {
  set paths [open $::env(REPORT).paths a]
  puts $paths "CLASS $class: [format %.1f [lindex $worst_paths($class) 0]] ps with the level's hold cells bypassed"
  close $paths
  lassign $worst_paths($class) bypassed path_end cell
  report_checks -path_delay min -through [get_pins -of_objects [get_cells $cell] -filter "direction == output"] \
    -to [get_property $path_end endpoint] -format full_clock_expanded -digits 1 >> $::env(REPORT).paths
}
puts "$level $mode $corner: [expr {[dict size $hold_cells] - $missing}] of [dict size $hold_cells] hold cells on a timed path, $missing on none"
