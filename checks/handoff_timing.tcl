source [file join [file dirname [info script]] port_groups.tcl]
source [file join [file dirname [info script]] trace_ports.tcl]

set handoff $::env(HANDOFF)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set tolerance $::env(TOLERANCE)
set sdc $handoff/$level/$level.$mode.$corner.sdc

# KIT AND HAND-OFF VIEWS
# In the top each partition is read by its own Liberty view, as the sign-off reads it.
set blocks [expr {$level eq "dgm_top" ? "dgm_pipe" : ""}]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS) [lmap block $blocks {file join $handoff $block $block.lef}]] {
  read_lef $lef
}
foreach lib [concat $::env(LIBS) [lmap block $blocks {file join $handoff $block ${block}_$corner.lib}]] {
  read_liberty $lib
}
read_verilog $handoff/$level/$level.v
link_design $level
read_spef $handoff/$level/$level.$::env(RC).spef
read_sdc $sdc

# WORST SLACK AGAINST THE SIGN-OFF
set report [open $::env(REPORT) w]
set failed 0
set signoff [dict create setup $::env(SIGNOFF_SETUP) hold $::env(SIGNOFF_HOLD)]
puts $report "$level $mode $corner from $sdc, tolerance $tolerance ps\n"
puts $report [format "%-6s %10s %10s %8s  %s" check hand-off sign-off diff verdict]
set summary {}
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  set reference [dict get $signoff $check]
  if {![llength $paths] || ![string is double -strict $reference]} {
    puts $report "$check: no path timed or no sign-off figure ($reference)"
    set failed 1
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  set reference [expr {1000.0 * $reference}]
  set diff [expr {$slack - $reference}]
  set verdict same
  if {abs($diff) > $tolerance} {
    set verdict DIFFERS
    set failed 1
  }
  puts $report [format "%-6s %10.3f %10.3f %8.3f  %s" $check $slack $reference $diff $verdict]
  lappend summary [format "%s %.1f ps (sign-off %.1f)" $check $slack $reference]
}

# WORST PATH OF EACH GROUP
trace_port_groups $::env(REPORT).json

# PORT GROUPS AGAINST THE COMMITTED CONSTRAINTS
# An input must time as it did against its reference pin. An output may time worse by the tree
# credit that its numeric budget gave up, never better.
puts $report "\nport group, direction: hand-off setup, hold; committed setup, hold (ps)"
set committed {}
set listing [open $::env(PORT_SLACKS)]
while {[gets $listing line] >= 0} {
  if {![string match "#*" $line]} {
    dict set committed [lrange $line 0 1] [lrange $line 2 3]
  }
}
close $listing
set slacks [port_slacks]
set listing [open $::env(REPORT).ports w]
puts $listing "# hand-off $level $mode $corner: port group, direction, worst setup and hold slack (ps)"
dict for {key figures} $slacks {
  puts $listing "$key $figures"
}
close $listing
dict for {key figures} $slacks {
  set verdict same
  if {![dict exists $committed $key]} {
    set verdict MISSING
    set failed 1
  } else {
    foreach now $figures before [dict get $committed $key] {
      if {$now eq "none" || $before eq "none"} {
        if {$now ne $before} {
          set verdict DIFFERS
          set failed 1
        }
        continue
      }
      set diff [expr {$now - $before}]
      if {$diff > $tolerance || ([lindex $key 1] eq "input" && $diff < -$tolerance)} {
        set verdict DIFFERS
        set failed 1
      } elseif {$diff < -$tolerance} {
        set verdict "pessimistic by [format %.1f [expr {-$diff}]]"
      }
    }
    set figures [concat $figures [dict get $committed $key]]
  }
  puts $report [format "%-14s %-6s %10s %10s %10s %10s  %s" {*}$key {*}$figures $verdict]
}
close $report

set summary "hand-off $level $mode $corner: [join $summary {, }]"
if {$failed} {
  puts "FAIL $summary, see $::env(REPORT)"
  exit 1
}
puts "PASS $summary"
