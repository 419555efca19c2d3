set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set work $::env(WORK)

# LIBRARIES AND LAYOUT
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# CONSTRAINTS AS SIGNED OFF
# Read behind the built tree, so that each port budget counts from the clock arrival at the
# register that the constraints pick as nearest the mean.
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
source checks/port_groups.tcl
write_port_slacks $work.ports "$level $mode $corner, constraints as committed"
write_sdc -digits 6 $work.raw.sdc

# REFERENCE PINS TO NUMBERS
# The timer takes a reference pin's late clock arrival for a maximum input delay and its early one
# for a minimum, and the other way round for an output delay. Each delay gets that arrival added
# (input) or taken off (output). A check against a reference pin also gets the credit for the clock
# tree that the register at the other end shares with it, which a number cannot carry. The worst
# slack of each bus is kept here, and a second session gives each bus the credit that it lost.
proc bus_slack {command side ports} {
  if {$command eq "set_input_delay"} {
    set paths [find_timing_paths -from $ports -path_delay $side]
  } else {
    set paths [find_timing_paths -to $ports -path_delay $side]
  }
  if {![llength $paths]} {
    return none
  }
  return [get_property [lindex $paths 0] slack]
}

set raw [open $work.raw.sdc]
set buses {}
while {[gets $raw line] >= 0} {
  if {[regexp {^(set_input_delay|set_output_delay) .* -reference_pin .* \[get_ports \{([^\}]+)\}\]$} $line -> command port]} {
    regsub {\[[0-9]+\]$} $port {} bus
    dict set buses [list $command $bus] $port 1
  }
}
close $raw
set listing [open $work.buses w]
dict for {key ports} $buses {
  foreach side {min max} {
    puts $listing [list {*}$key $side [bus_slack [lindex $key 0] $side [get_ports [dict keys $ports]]] [dict keys $ports]]
  }
}
close $listing

set sdc [open $work.numeric.sdc w]
set offsets [open $work.offsets w]
puts $sdc "# $level, mode $mode, corner $corner: constraints/$level.$mode.sdc with every clock arrival"
puts $sdc "# of the port budgets resolved to a number. Written by flow/handoff_sdc.tcl."
set seen {}
set raw [open $work.raw.sdc]
while {[gets $raw line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
          $line -> command delay options reference port]} {
    puts $sdc $line
    continue
  }
  if {[string match "*-clock_fall*" $options]} {
    error "falling-edge delay against a reference pin: $line"
  }
  set pin [get_pins $reference]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![dict exists $seen $reference]} {
    dict set seen $reference 1
    puts $offsets [format "%s %s %s reference %s early %.3f late %.3f" $level $mode $corner $reference $early $late]
  }
  set sides {}
  foreach side {min max} {
    if {[string match "*-$side*" $options]} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {min max}
    set options "$options -SIDE"
  }
  foreach side $sides {
    if {($command eq "set_input_delay") == ($side eq "max")} {
      set arrival $late
    } else {
      set arrival $early
    }
    if {$command eq "set_input_delay"} {
      set value [expr {$delay + $arrival}]
    } else {
      set value [expr {$delay - $arrival}]
    }
    regsub -- {-SIDE} $options "-$side" written
    puts $sdc [format "%s %.3f %s \[get_ports {%s}\] ;# resolved" $command $value $written $port]
  }
}
close $raw
close $sdc

close $offsets
puts "wrote $work.numeric.sdc, [dict size $seen] reference pins resolved"
