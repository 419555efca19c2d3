source [file join [file dirname [info script]] port_groups.tcl]

set handoff $::env(HANDOFF)
set corner $::env(CORNER)
set tolerance $::env(TOLERANCE)

# WRAPPER NETLIST
# One instance of the top, every port passed straight through, with the top's own port names.
set netlist [open $handoff/dgm_top/dgm_top.v]
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
    lappend declarations [list $direction [string trim $range] $name]
  } elseif {[llength $declarations] && [string trim $line] ne ""} {
    break
  }
}
close $netlist
set wrapper [open dgm_wrapper.v w]
puts $wrapper "module dgm_wrapper ([join [lmap port $declarations {lindex $port 2}] {, }]);"
foreach port $declarations {
  lassign $port direction range name
  puts $wrapper "  $direction $range $name;"
}
puts $wrapper "  dgm_top u_top ([join [lmap port $declarations {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

# KIT AND THE TOP'S VIEWS
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $handoff/dgm_top/dgm_top.lef] {
  read_lef $lef
}
foreach lib [concat $::env(LIBS) $handoff/dgm_top/dgm_top_$corner.lib] {
  read_liberty $lib
}
read_verilog dgm_wrapper.v
link_design dgm_wrapper

# CONSTRAINTS
# The hand-off constraints of the corner, less what names the top's inner pins and clocks and less
# the derates, which the timing view already holds. The ring clock leaves the view as a
# combinational arc from core_clk, so it is defined on its port from core_clk with the quarter
# clock's edges.
set source [open $handoff/dgm_top/dgm_top.func.$corner.sdc]
regsub -all {\\\n\s*} [read $source] { } text
close $source
set constraints [open dgm_wrapper.sdc w]
foreach line [split $text \n] {
  if {[regexp {^create_generated_clock -name ring_clk } $line]} {
    puts $constraints {create_generated_clock -name ring_clk -source [get_ports core_clk] -edges {1 2 9} [get_ports ring_clk]}
  } elseif {[regexp {get_pins|half_clk|quarter_clk|^set_timing_derate|^create_generated_clock|^current_design} $line]} {
    continue
  } else {
    puts $constraints $line
  }
}

# The view launches the ring outputs and captures the credits on every core edge, where the top
# does so on the quarter clock. These exceptions put back the quarter clock's one-cycle relation.
puts $constraints {set_multicycle_path -setup -start 4 -from [get_clocks core_clk] -to [get_clocks ring_clk]}
puts $constraints {set_multicycle_path -hold -start 3 -from [get_clocks core_clk] -to [get_clocks ring_clk]}
puts $constraints {set_multicycle_path -setup -end 4 -from [get_clocks ring_clk] -to [get_clocks core_clk]}
puts $constraints {set_multicycle_path -hold -end 3 -from [get_clocks ring_clk] -to [get_clocks core_clk]}
close $constraints
read_sdc dgm_wrapper.sdc

# PORT ARCS AGAINST THE ROUTED TOP
set report [open $::env(REPORT) w]
set failed 0
puts $report "dgm_wrapper func $corner from the top's LEF and Liberty, tolerance $tolerance ps\n"
puts $report "port group, direction: wrapper setup, hold; routed top setup, hold (ps)"
set routed {}
set listing [open $::env(TOP_PORT_SLACKS)]
while {[gets $listing line] >= 0} {
  if {![string match "#*" $line]} {
    dict set routed [lrange $line 0 1] [lrange $line 2 3]
  }
}
close $listing
set worst 0.0
dict for {key figures} [port_slacks] {
  set verdict same
  if {![dict exists $routed $key]} {
    set verdict MISSING
    set failed 1
  } else {
    foreach now $figures before [dict get $routed $key] {
      if {$now eq "none" || $before eq "none"} {
        if {$now ne $before} {
          set verdict DIFFERS
          set failed 1
        }
        continue
      }
      set diff [expr {$now - $before}]
      set worst [expr {max($worst, abs($diff))}]
      if {abs($diff) > $tolerance} {
        set verdict [format "DIFFERS by %.1f" $diff]
        set failed 1
      }
    }
    set figures [concat $figures [dict get $routed $key]]
  }
  puts $report [format "%-14s %-6s %10s %10s %10s %10s  %s" {*}$key {*}$figures $verdict]
}
close $report

set summary [format "wrapper of dgm_top func %s: port groups within %.1f ps of the routed top" $corner $worst]
if {$failed} {
  puts "FAIL $summary, limit $tolerance ps, see $::env(REPORT)"
  exit 1
}
puts "PASS $summary"
