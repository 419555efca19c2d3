source flow/setup.tcl
source flow/grid.tcl
read_db $build/pdn/pdn.odb
load_timing func

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Flops are cut into groups along the longer side of the die, one a chain, whose lengths differ
# by one flop at most. Inside a chain the flops of each clock branch are stitched together, in
# columns across the die, forth and back, and the branches follow one another. Scan flops have
# only QN, so every stage inverts. A chain starts at its scan input, or, where a partition's chain
# already drives the scan output, at that partition's end.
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
set lockup_master [[ord::get_db] findMaster $scan_lockup]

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

proc clock_net {flop} {
  [[$flop findITerm CLK] getNet] getName
}

proc distance {x y inst} {
  lassign [$inst getLocation] inst_x inst_y
  expr {abs($x - $inst_x) + abs($y - $inst_y)}
}

# Flops of one branch in columns, forth and back: of the four ways through them, the one that
# begins nearest the point given.
proc columns {entries x y} {
  global along across column
  set orders {}
  foreach way {1 -1} {
    set group {}
    foreach entry $entries {
      set band [expr {[lindex $entry $along] / $column}]
      set place [expr {$way * [lindex $entry $across]}]
      lappend group [list [lindex $entry 0] $band [expr {$band % 2 ? -$place : $place}]]
    }
    set order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $group]] {lindex $entry 0}]
    lappend orders $order [lreverse $order]
  }
  set best [lindex $orders 0]
  foreach order $orders {
    if {[distance $x $y [lindex $order 0]] < [distance $x $y [lindex $best 0]]} {
      set best $order
    }
  }
  return $best
}

# A lockup latch after a flop, on the flop's own clock. It is open while that clock is low, so
# the next stage sees the shifted bit half a cycle after the launching edge, whatever the skew
# between the two branches.
proc lockup {flop net name} {
  global block lockup_master lockups
  set latch [odb::dbInst_create $block $lockup_master $name]
  lassign [$flop getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm D] connect $net
  set out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out
  incr lockups
  return $out
}

set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  if {[tied $port_net]} {
    set start_pin [$block findBTerm "scan_in\[$chain\]"]
    set net [$start_pin getNet]
  } else {
    # The partition's net keeps the chain, under a name of its own, and the port gets the end.
    set start_pin [$port_net getFirstOutput]
    set net $port_net
    $port disconnect
    $net rename "scan_chain${chain}_start"
  }
  set box [$start_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set branches [dict create]
  set first [expr {$chain * [llength $flops] / $scan_chains}]
  set last [expr {($chain + 1) * [llength $flops] / $scan_chains - 1}]
  foreach entry [lrange $flops $first $last] {
    dict lappend branches [clock_net [lindex $entry 0]] $entry
  }
  set group {}
  foreach branch [lsort [dict keys $branches]] {
    set order [columns [dict get $branches $branch] $x $y]
    lassign [[lindex $order end] getLocation] x y
    lappend group {*}$order
  }

  # A synchronizer's first stage never ends a chain, so the last two trade places.
  foreach pattern $scan_not_last {
    if {[string match $pattern [[lindex $group end] getName]]} {
      set group [lreplace $group end-1 end [lindex $group end] [lindex $group end-1]]
      break
    }
  }

  set previous ""
  set index 0
  foreach flop $group {
    if {$previous ne "" && [clock_net $previous] ne [clock_net $flop]} {
      set net [lockup $previous $net "scan_lockup_${chain}_$index"]
      incr index
    }
    [$flop findITerm SI] connect $net
    set net [qn_net $flop]
    set previous $flop
  }
  # A partition's chain leaves it through a latch, so that its scan output changes half a cycle
  # after the edge and the next stage outside may stand on any branch.
  if {$scan_end_lockup} {
    set net [lockup $previous $net "scan_lockup_${chain}_end"]
  }

  # A port buffer that held scan_out low now drives the end of the chain.
  set driver [expr {[$port getNet] eq "NULL" ? "NULL" : [driver_of [$port getNet]]}]
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    [$driver findITerm A] connect $net
  } else {
    $port disconnect
    $port connect $net
  }
  puts "scan chain $chain: [llength $group] flops, $index lockup latches between branches"
}
puts "lockup latches: $lockups"
global_connect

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

source flow/spares.tcl

# ELECTRICAL REPAIR
# The scan enable is held by case analysis in this mode, but it still needs its buffer tree.
estimate_parasitics -placement
repair_design -case_ports

# DETAILED PLACEMENT
# The spares keep their legal places from here on, so that later legalization leaves every
# cluster whole.
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# STRAPS AFTER PLACEMENT
# Straps that the level's settings add once the cells are placed. The global placer weighs its
# nets by a routing estimate that counts the grid's straps as blockages, so a strap anywhere
# moves the whole placement; built here, they leave the placement as it was, and the grid is
# built again whole, as the pdn stage would build it with them.
if {[info exists grid_straps_after_placement]} {
  pdngen -ripup
  pdngen -reset
  build_grid [concat $grid_straps $grid_straps_after_placement]
}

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
