set work $::env(WORK)

# LIBRARIES AND LAYOUT
# As in the first session, so that both slacks come from the same timer and libraries.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)
read_sdc $work.numeric.sdc

# TREE CREDIT
# Each bus's worst slack against the numbers, against its worst slack as signed off. A maximum delay
# gives up the difference and a minimum delay takes it on.
set credit {}
set listing [open $work.buses]
set report [open $work.credit w]
while {[gets $listing line] >= 0} {
  lassign $line command bus side signed ports
  if {$command eq "set_input_delay"} {
    set paths [find_timing_paths -from [get_ports $ports] -path_delay $side]
  } else {
    set paths [find_timing_paths -to [get_ports $ports] -path_delay $side]
  }
  set given 0.0
  if {$signed ne "none" && [llength $paths]} {
    set given [expr {$signed - [get_property [lindex $paths 0] slack]}]
  }
  foreach port $ports {
    dict set credit [list $command $side $port] $given
  }
  puts $report [format "%s %s %s credit %.3f ps" $command $bus $side $given]
}
close $listing
close $report

# CONSTRAINTS WITH THE CREDIT
set numeric [open $work.numeric.sdc]
set sdc [open $::env(SDC) w]
while {[gets $numeric line] >= 0} {
  if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*-(min|max) .*) \[get_ports \{([^\}]+)\}\] ;# resolved$} \
         $line -> command value options side port]} {
    set given [dict get $credit [list $command $side $port]]
    if {$side eq "max"} {
      set value [expr {$value - $given}]
    } else {
      set value [expr {$value + $given}]
    }
    set line [format "%s %.3f %s \[get_ports {%s}\]" $command $value $options $port]
  }
  puts $sdc $line
}
close $numeric
close $sdc
