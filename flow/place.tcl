source flow/setup.tcl
read_db $build/pdn/pdn.odb
load_timing func

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Flops are cut into equal groups along the longer side of the die, one a chain, and each group
# is stitched in columns across it, forth and back. Scan flops have only QN, so every stage
# inverts. A chain starts at its scan input, or, where a partition's chain already drives the
# scan output, at that partition's end.
set block [ord::get_db_block]
set die [$block getDieArea]
set along [expr {[$die dx] >= [$die dy] ? 1 : 2}]
set across [expr {3 - $along}]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[$inst getLocation]]
  }
}
set flops [lsort -integer -index $along $flops]
set column [expr {round($scan_column * [$block getDbUnitsPerMicron])}]
set length [expr {int(ceil(double([llength $flops]) / $scan_chains))}]

proc driver_of {net} {
  set pin [$net getFirstOutput]
  return [expr {$pin eq "NULL" ? "NULL" : [$pin getInst]}]
}

proc tied {net} {
  set inst [driver_of $net]
  if {$inst eq "NULL"} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [tied [[$inst findITerm A] getNet]]
  }
  return [string match TIE* $master]
}

proc qn_net {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$flop getBlock] "[$flop getName].scan"]
    $pin connect $net
  }
  return $net
}

proc distance {box inst} {
  lassign [$inst getLocation] x y
  expr {abs([$box xMin] + [$box xMax] - 2 * $x) + abs([$box yMin] + [$box yMax] - 2 * $y)}
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  if {[tied $port_net]} {
    set start_pin [$block findBTerm "scan_in\[$chain\]"]
    set net [$start_pin getNet]
  } else {
    set start_pin [$port_net getFirstOutput]
    set net $port_net
    $port disconnect
  }
  set start [$start_pin getBBox]

  # Of the two ways through the columns, the chain takes the one that begins nearer its start.
  set orders {}
  foreach way {1 -1} {
    set group {}
    foreach entry [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
      set band [expr {[lindex $entry $along] / $column}]
      set place [expr {$way * [lindex $entry $across]}]
      lappend group [list [lindex $entry 0] $band [expr {$band % 2 ? -$place : $place}]]
    }
    lappend orders [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $group]] {lindex $entry 0}]
  }
  lassign $orders group other
  foreach order [list $other [lreverse $group] [lreverse $other]] {
    if {[distance $start [lindex $order 0]] < [distance $start [lindex $group 0]]} {
      set group $order
    }
  }

  # A synchronizer's first stage never ends a chain, so the last two trade places.
  foreach pattern $scan_not_last {
    if {[string match $pattern [[lindex $group end] getName]]} {
      set group [lreplace $group end-1 end [lindex $group end] [lindex $group end-1]]
      break
    }
  }

  foreach flop $group {
    [$flop findITerm SI] connect $net
    set net [qn_net $flop]
  }

  # A port buffer that held scan_out low now drives the end of the chain.
  set driver [expr {[$port getNet] eq "NULL" ? "NULL" : [driver_of [$port getNet]]}]
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    [$driver findITerm A] connect $net
  } else {
    $port disconnect
    $port connect $net
  }
  puts "scan chain $chain: [llength $group] flops"
}

# Ties that held the scan outputs now drive nothing.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[$pin isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

# ELECTRICAL REPAIR
# The scan enable is held by case analysis in this mode, but it still needs its buffer tree.
estimate_parasitics -placement
repair_design -case_ports

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
# Slow corner, ideal clocks, with the constraints' derates and uncertainties.
estimate_parasitics -placement
report_design_area > $build/place/area.rpt
report_tns > $build/place/timing.rpt
report_wns >> $build/place/timing.rpt
report_worst_slack -max >> $build/place/timing.rpt
report_worst_slack -min >> $build/place/timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $build/place/timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $build/place/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place/electrical.rpt

save_stage place
