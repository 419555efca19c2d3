source [file join [file dirname [info script]] port_groups.tcl]
source [file join [file dirname [info script]] trace_ports.tcl]

set handoff $::env(HANDOFF)
set level $::env(LEVEL)
set corner $::env(CORNER)
set instance u_block

# WRAPPER NETLIST
# One instance of the level, every port passed straight through, with its own port names.
set netlist [open $handoff/$level/$level.v]
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
    lappend declarations [list $direction [string trim $range] $name]
  } elseif {[llength $declarations] && [string trim $line] ne ""} {
    break
  }
}
close $netlist
if {![llength $declarations]} {
  puts "FAIL wrapper of $level func $corner: no port read from $handoff/$level/$level.v"
  exit 1
}
set wrapper [open wrapper_$level.v w]
puts $wrapper "module wrapper ([join [lmap port $declarations {lindex $port 2}] {, }]);"
foreach port $declarations {
  lassign $port direction range name
  puts $wrapper "  $direction $range $name;"
}
puts $wrapper "  $level $instance ([join [lmap port $declarations {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

# KIT AND THE LEVEL'S VIEWS
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $handoff/$level/$level.lef] {
  read_lef $lef
}
foreach lib [concat $::env(LIBS) $handoff/$level/${level}_$corner.lib] {
  read_liberty $lib
}
read_verilog wrapper_$level.v
link_design wrapper

# CONSTRAINTS
# The hand-off constraints of the corner, derates included, less what names the level's inner pins
# and clocks. The parent's lines from the integration notes take the place of the ring clock's
# definition.
set parent ""
if {$::env(PARENT_SDC) ne ""} {
  set source [open $::env(PARENT_SDC)]
  set parent "set $level $instance\nset core_clk_source \[get_ports core_clk\]\nset apb_presetn_source \[get_ports apb_presetn\]\n[read $source]"
  close $source
}
set source [open $handoff/$level/$level.func.$corner.sdc]
regsub -all {\\\n\s*} [read $source] { } text
close $source
set inner {}
foreach line [split $text \n] {
  if {[regexp {^create_generated_clock -name (\S+) .*\[get_pins [^\]]*\]\]?$} $line -> clock]} {
    lappend inner $clock
  }
}
set constraints [open wrapper_${level}_$corner.sdc w]
foreach line [split $text \n] {
  set names_inner 0
  foreach clock $inner {
    if {[string first $clock $line] >= 0} {
      set names_inner 1
    }
  }
  if {[regexp {^create_generated_clock -name ring_clk } $line]} {
    puts $constraints $parent
  } elseif {!$names_inner && ![regexp {get_pins|^current_design} $line]} {
    puts $constraints $line
  }
}
close $constraints
read_sdc wrapper_${level}_$corner.sdc

# STATED MARGINS
# A port group may time worse than on the routed layout by its own margin from the committed list,
# or else by the margin of every other port (group and direction "*"). No group may time better by
# more than that last margin, which stands for what a Liberty pin cannot hold. A row that names no
# port group fails, so that a margin does not outlive its port.
set margins {}
set listing [open $::env(MARGINS)]
while {[gets $listing line] >= 0} {
  if {[string trim $line] ne "" && ![string match "#*" $line]} {
    lassign [split $line \t] group direction margin
    if {![string is double -strict $margin]} {
      puts "FAIL wrapper of $level func $corner: margin row not read: $line"
      exit 1
    }
    dict set margins [list $group $direction] $margin
  }
}
close $listing
if {![dict exists $margins {* *}]} {
  puts "FAIL wrapper of $level func $corner: $::env(MARGINS) states no margin for every other port"
  exit 1
}
set default [dict get $margins {* *}]

# WORST PATH OF EACH GROUP
trace_port_groups $::env(REPORT).json

# PORT ARCS AGAINST THE ROUTED LAYOUT
set report [open $::env(REPORT) w]
set failed 0
puts $report "wrapper of $level func $corner from its LEF and Liberty, margins of $::env(MARGINS), every other port $default ps either way\n"
puts $report [format "%-14s %-6s %10s %10s %10s %10s %8s %8s  %s" group dir "view setup" "view hold" "layout setup" "layout hold" "setup" "hold" verdict]
set routed {}
set listing [open $::env(LAYOUT_PORT_SLACKS)]
while {[gets $listing line] >= 0} {
  if {![string match "#*" $line]} {
    dict set routed [lrange $line 0 1] [lrange $line 2 3]
  }
}
close $listing
set worst_optimism -1e9
set worst_pessimism 0.0
set slacks [port_slacks]
dict for {key margin} $margins {
  if {$key ne {* *} && ![dict exists $slacks $key]} {
    puts $report "margin row [join $key { }] names no port group of the view"
    set failed 1
  }
}
dict for {key figures} $slacks {
  set verdict same
  set margin [expr {[dict exists $margins $key] ? [dict get $margins $key] : $default}]
  set diffs {}
  if {![dict exists $routed $key]} {
    set verdict MISSING
    set failed 1
    set before {none none}
    set diffs {- -}
  } else {
    set before [dict get $routed $key]
    foreach now $figures then $before {
      if {$now eq "none" || $then eq "none"} {
        lappend diffs -
        if {$now ne $then} {
          set verdict DIFFERS
          set failed 1
        }
        continue
      }
      set diff [expr {$now - $then}]
      lappend diffs [format %.1f $diff]
      set worst_optimism [expr {max($worst_optimism, $diff)}]
      set worst_pessimism [expr {max($worst_pessimism, -$diff)}]
      if {$diff > $default} {
        set verdict [format "OPTIMISTIC beyond %g ps" $default]
        set failed 1
      } elseif {$diff < -$margin} {
        set verdict [format "PESSIMISTIC beyond %g ps" $margin]
        set failed 1
      } elseif {$diff < -$default && $verdict eq "same"} {
        set verdict [format "within margin %g ps" $margin]
      }
    }
  }
  puts $report [format "%-14s %-6s %10s %10s %10s %10s %8s %8s  %s" {*}$key {*}$figures {*}$before {*}$diffs $verdict]
}
close $report

set summary [format "wrapper of %s func %s: port groups at most %.1f ps optimistic and %.1f ps pessimistic against the routed layout" \
  $level $corner $worst_optimism $worst_pessimism]
if {$failed} {
  puts "FAIL $summary, beyond the stated margins, see $::env(REPORT)"
  exit 1
}
puts "PASS $summary"
