source checks/load_timing.tcl
source checks/targets.tcl

# Bus bits and the register cell's suffix are dropped, so that each bus counts as one group.
proc register_group {pin} {
  regsub {/[^/]+$} [get_full_name $pin] {} name
  regsub {\$_.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  return $name
}

proc clock_pin {instance clock} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock] && $clock in [lmap c [get_property $pin clocks] {get_name $c}]} {
      return $pin
    }
  }
  return ""
}

# REGISTER PAIRS
# Each register of one ratio that feeds an endpoint of a path into another ratio makes a pair with
# it. The skew is the capture register's late rising clock arrival less the launch register's.
set ratios [lmap clock [get_clocks -quiet {core_clk half_clk quarter_clk}] {get_name $clock}]
set pairs {}
foreach launch $ratios {
  foreach capture $ratios {
    if {$launch eq $capture} continue
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -group_path_count 10000000 -endpoint_path_count 1]
    foreach end $ends {
      set endpoint [get_property $end endpoint]
      if {[get_property $endpoint is_port]} continue
      set capture_pin [clock_pin [get_property $endpoint instance] $capture]
      set capture_arrival [get_property $capture_pin arrival_max_rise]
      foreach start [get_fanin -to $endpoint -startpoints_only] {
        if {![get_property $start is_register_clock]} continue
        if {$launch ni [lmap c [get_property $start clocks] {get_name $c}]} continue
        set launch_arrival [get_property $start arrival_max_rise]
        set skew [expr {$capture_arrival - $launch_arrival}]
        lappend pairs [list $launch $capture [get_full_name $start] [get_full_name $endpoint] $skew \
          $launch_arrival $capture_arrival [expr {abs($skew)}]]
      }
    }
  }
}

# REPORTS
# One line a pair, largest skew either way first, with both late clock arrivals (ps), and one a
# launch and capture group with its worst pair.
set failed 0
set listing [open $::env(REPORT).pairs w]
puts $listing "$design, $mode mode, $corner corner: every register pair between ratios, limit $crossing_skew_limit ps on the skew\n"
puts $listing [format "%-12s %-12s %9s %9s %9s  %-60s %s" launch capture "launch at" "capture at" skew \
  "launch clock pin" "capture pin"]
set groups {}
foreach pair [lsort -real -decreasing -index 7 $pairs] {
  lassign $pair launch capture start endpoint skew launch_arrival capture_arrival
  puts $listing [format "%-12s %-12s %9.1f %9.1f %9.1f  %-60s %s" $launch $capture $launch_arrival $capture_arrival \
    $skew $start $endpoint]
  set key [list $launch $capture [register_group [get_pins $start]] [register_group [get_pins $endpoint]]]
  dict incr count $key
  if {![dict exists $groups $key] || abs($skew) > abs([lindex [dict get $groups $key] 0])} {
    dict set groups $key [list $skew $start $endpoint]
  }
}
close $listing

set report [open $::env(REPORT) w]
puts $report "$design, $mode mode, $corner corner: launch to capture skew between ratios, in ps\n"
puts $report [format "%-12s %-12s %6s %9s %-7s  %-40s %-40s %s" launch capture pairs skew verdict \
  "launch group" "capture group" "worst pair"]
set worst 0.0
foreach key [lsort [dict keys $groups]] {
  lassign $key launch capture launch_group capture_group
  lassign [dict get $groups $key] skew start endpoint
  set verdict met
  if {abs($skew) > $crossing_skew_limit} {
    set verdict MISSED
    set failed 1
  }
  set worst [expr {max($worst, abs($skew))}]
  puts $report [format "%-12s %-12s %6d %9.1f %-7s  %-40s %-40s %s -> %s" $launch $capture [dict get $count $key] \
    $skew $verdict $launch_group $capture_group $start $endpoint]
}
set summary [format "crossings %s %s %s: %d pairs in %d groups, worst skew %.1f ps, limit %d ps" $design $mode $corner \
  [llength $pairs] [dict size $groups] $worst $crossing_skew_limit]

# NEW REGISTERS OF AN ECO
# Each register that an ECO put on a spare flop of a divided clock feeds or reads another ratio in
# this design, so it must stand in at least one pair.
if {[info exists ::env(ECO_REGISTERS)]} {
  set listing [open $::env(ECO_REGISTERS)]
  set rows [lrange [split [string trim [read $listing]] "\n"] 1 end]
  close $listing
  puts $report "new registers on spare flops, from $::env(ECO_REGISTERS)\n"
  if {![llength $rows]} {
    puts $report "none listed"
    set failed 1
  }
  foreach row $rows {
    lassign [split $row "\t"] register spare root
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $register]/CLK"]
    if {![llength $pin]} {
      puts $report [format "%-45s not found  MISSED" $register]
      set failed 1
      continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set count 0
    set worst_pair 0.0
    foreach pair $pairs {
      lassign $pair launch capture start endpoint skew
      if {[string first "$register/" $start] == 0 || [string first "$register/" $endpoint] == 0} {
        incr count
        set worst_pair [expr {max($worst_pair, abs($skew))}]
      }
    }
    set divided 0
    foreach clock $clocks {
      if {$clock in {half_clk quarter_clk}} {
        set divided 1
      }
    }
    set verdict met
    if {$divided && !$count} {
      set verdict MISSED
      set failed 1
    }
    puts $report [format "%-45s {%s} %4d pairs, worst skew %6.1f ps  %s" $register $clocks $count $worst_pair $verdict]
  }
}
puts $report "\n$summary"
close $report

# A level without a single pair has lost its clocks, which fails too.
if {$failed || ![llength $pairs]} {
  puts "FAIL $summary, see $::env(REPORT)"
  exit 1
}
puts "PASS $summary"

