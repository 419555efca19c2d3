source checks/load_timing.tcl
source checks/targets.tcl

set report [open $::env(REPORT) w]
set figures 0
set missed 0

set missed_names {}
proc judge {figure value limit} {
  global report figures missed missed_names
  incr figures
  set verdict met
  if {$value > $limit} {
    set verdict MISSED
    incr missed
    lappend missed_names $figure
  }
  puts $report [format "%-40s %7.1f ps  limit %3d ps  %s" $figure $value $limit $verdict]
}

# SINKS
# Each register and SRAM clock pin counts under the clock that reaches it, in the partition instance
# that holds it or in the level itself. At the top, divided clocks are timed from the core clock pin.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set group $design
  regexp {^(u_pipe[0-9]+)/} $name -> group
  set arrival [get_property $pin arrival_max_rise]
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [list [get_name $clock] $group] [list $arrival $name]
  }
}

# ARRIVALS
# Skew is the spread of one clock's late arrivals at one corner. Early against late derates is left
# to the timing checks, which take off the common part of the tree.
puts $report "$design, $mode mode, $corner corner: late rising clock arrivals in ps, derates included\n"
puts $report [format "%-12s %-8s %6s %9s %9s %7s  %s" clock group sinks earliest latest skew "latest sink"]
set spread {}
foreach key [lsort [dict keys $sinks]] {
  lassign $key clock group
  set sorted [lsort -real -index 0 [dict get $sinks $key]]
  set earliest [lindex $sorted 0 0]
  set latest [lindex $sorted end 0]
  dict set spread $key [list $earliest $latest]
  puts $report [format "%-12s %-8s %6d %9.1f %9.1f %7.1f  %s" $clock $group [llength $sorted] \
    $earliest $latest [expr {$latest - $earliest}] [lindex $sorted end 1]]
}
puts $report ""

# INSERTION DELAY
dict for {key range} $spread {
  lassign $key clock group
  lassign $range earliest latest
  switch $clock {
    core_clk {
      judge "$clock insertion in $group" $latest $insertion_limit
    }
    half_clk -
    quarter_clk {
      judge "$clock insertion in $group" $latest $divided_limit
    }
  }
}

# The forwarded ring clock counts at its port, where the host takes it, in shift mode from the
# scan clock's pin.
foreach port [get_ports -quiet ring_clk] {
  judge "ring_clk at its port" [get_property $port arrival_max_rise] $divided_limit
}

# SKEW WITHIN A LEVEL
# In shift mode the scan clock runs through the functional trees, which are balanced for the
# functional clocks, and the APB tree's offset from the core tree shows in its spread. That spread
# is reported, and the hold that it costs is repaired and signed off like any other.
dict for {key range} $spread {
  lassign $key clock group
  lassign $range earliest latest
  if {$mode eq "shift"} {
    puts $report [format "%-40s %7.1f ps  reported" "$clock spread in $group" [expr {$latest - $earliest}]]
  } else {
    judge "$clock skew in $group" [expr {$latest - $earliest}] $skew_limit
  }
}

# CORE SKEW ACROSS THE HIERARCHY
# Partition flops are seen through the top's tree and the partition's own.
set core {}
dict for {key range} $spread {
  if {[lindex $key 0] eq "core_clk"} {
    lappend core {*}$range
  }
}
if {[llength [dict keys $spread {core_clk u_pipe*}]]} {
  judge "core_clk skew across the hierarchy" [expr {[tcl::mathfunc::max {*}$core] - [tcl::mathfunc::min {*}$core]}] $hierarchy_skew_limit
}

# PIPE INPUT REGISTERS AGAINST THE TOP'S MEAN
# The hold budget between the levels holds while each partition's pipe input registers come no
# later than this after the mean late arrival of the top's own core registers.
if {[dict exists $sinks [list core_clk $design]] && [llength [dict keys $spread {core_clk u_pipe*}]]} {
  set top_arrivals [lmap sink [dict get $sinks [list core_clk $design]] {lindex $sink 0}]
  set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
  set latest_input ""
  foreach pin [get_pins -quiet {u_pipe*/u_input.record*/CLK}] {
    set arrival [get_property $pin arrival_max_rise]
    if {$latest_input eq "" || $arrival > $latest_input} {
      set latest_input $arrival
    }
  }
  if {$latest_input eq ""} {
    puts $report "no pipe input register found"
    incr missed
  } else {
    judge "pipe input registers after the top's core mean" [expr {$latest_input - $top_mean}] $pipe_register_offset_limit
  }
}

# NEW REGISTERS OF AN ECO
# A register that an ECO put on a spare flop must be reached by the clocks of the root that the
# ECO gave it, so that its arrival counts in that clock's insertion and skew above.
if {[info exists ::env(ECO_REGISTERS)]} {
  set listing [open $::env(ECO_REGISTERS)]
  set rows [lrange [split [string trim [read $listing]] "\n"] 1 end]
  close $listing
  puts $report "\nnew registers on spare flops, from $::env(ECO_REGISTERS)"
  if {![llength $rows]} {
    puts $report "none listed"
    incr missed
    lappend missed_names "new registers"
  }
  foreach row $rows {
    lassign [split $row "\t"] register spare root
    incr figures
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $register]/CLK"]
    set root_pin [get_pins -quiet [regsub {^pin:} $root {}]]
    set clocks {}
    set wanted {}
    if {[llength $pin]} {
      set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    }
    if {[llength $root_pin]} {
      set wanted [lsort [lmap clock [get_property $root_pin clocks] {get_name $clock}]]
    }
    if {![llength $pin] || ![llength $clocks] || $clocks ne $wanted} {
      incr missed
      lappend missed_names $register
      puts $report [format "%-45s on %-24s clocks {%s}, its root %s carries {%s}  MISSED" $register $spare \
        $clocks $root $wanted]
      continue
    }
    puts $report [format "%-45s on %-24s clocks {%s} from %s, arrival %7.1f ps  met" $register $spare $clocks \
      $root [get_property $pin arrival_max_rise]]
  }
}

close $report

# A level whose root clock reaches no register has lost its clocks, which fails too.
set root_clock [expr {$mode eq "shift" ? "scan_clk" : "core_clk"}]
if {![dict size [dict filter $spread key "$root_clock *"]]} {
  incr missed
}
set summary "clocks $design $mode $corner: $missed of $figures figures missed, see $::env(REPORT)"
if {[llength $missed_names]} {
  append summary " ([join $missed_names {, }])"
}
if {$missed} {
  puts "FAIL $summary"
  exit 1
}
puts "PASS $summary"

