set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]
set west_sram [lindex $srams 0]
set east_sram [lindex $srams end]
set sram_west [[$west_sram getBBox] xMin]
set sram_top [[$west_sram getBBox] yMax]

proc physical_only {master} {
  expr {[string match *WELLTAP* [$master getType]] || [string match ENDCAP* [$master getType]]}
}

# UTILIZATION AT FLOORPLAN
# Netlist cells and SRAMs over the core, without taps and end caps, as the floorplan stage left
# them. The outline is frozen while synthesis still moves the cell area, so 1 point either way
# is accepted.
set target_utilization 54.0
set utilization_tolerance 1.0
set cell_area 0.0
set stream [open $build/floorplan/floorplan.def]
set in_components 0
while {[gets $stream line] >= 0} {
  if {[string match {COMPONENTS *} $line]} {
    set in_components 1
  } elseif {[string match {END COMPONENTS*} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*- \S+ (\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {![physical_only $master]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
}
close $stream
set utilization [expr {100.0 * $cell_area / [$core area]}]
check utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  "[format %.2f $utilization]% of the core at floorplan, target $target_utilization% within $utilization_tolerance point"

# QUEUE SRAMS
# Unrotated, so the pins face west, flush with the south edge, the east one flush with the east
# edge and the west one the set gap beside it.
foreach inst $srams {
  check orientation_[$inst getName] [expr {[$inst getOrient] eq "R0"}] "[$inst getOrient], R0 intended"
  check south_[$inst getName] [expr {[[$inst getBBox] yMin] == [$die yMin]}] "south edge at [um [[$inst getBBox] yMin]] um"
}
check east_flush [expr {[[$east_sram getBBox] xMax] == [$die xMax]}] \
  "[$east_sram getName] ends at [um [[$east_sram getBBox] xMax]] um, die at [um [$die xMax]] um"
set gap [um [expr {[[$east_sram getBBox] xMin] - [[$west_sram getBBox] xMax]}]]
check sram_gap [expr {$gap == [format %.3f $sram_gap]}] "gap between the SRAMs $gap um, settings $sram_gap um"

# KEEP-OUTS
# Hard placement blockages over the channel between the SRAMs and the sliver above them, which
# may stop one end cap short of the east edge. No cell but taps and end caps lies in either.
set end_cap [[$db findMaster $::env(TAP_CELL_NAME)] getWidth]
set keep_outs [list \
  channel [list [[$west_sram getBBox] xMax] [$die yMin] [[$east_sram getBBox] xMin] $sram_top] \
  sliver [list $sram_west $sram_top [expr {[$die xMax] - $end_cap}] [$die yMax]]]
foreach {name region} $keep_outs {
  lassign $region x1 y1 x2 y2
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      set covered 1
    }
  }
  set intruders {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] || [physical_only [$inst getMaster]]} {
      continue
    }
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend intruders [$inst getName]
    }
  }
  check keep_out_$name [expr {$covered && [llength $intruders] == 0}] \
    "([um $x1] [um $y1]) to ([um $x2] [um $y2]) blocked $covered, [llength $intruders] cells inside [lrange $intruders 0 2]"
}

# PINS
# Pipe ports on the west edge, all others on the north edge west of the SRAMs, with both clocks
# within 1 um of the middle of the north edge.
set misplaced {}
set signal_ports 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  set name [$port getName]
  set box [$port getBBox]
  if {[string match pipe_* $name]} {
    set ok [expr {[$box xMin] == [$die xMin]}]
  } else {
    set ok [expr {[$box yMax] == [$die yMax] && [$box xMax] <= $sram_west}]
  }
  if {!$ok} {
    lappend misplaced "$name at ([um [$box xMin]] [um [$box yMin]])"
  }
}
check pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] of $signal_ports signal ports off their side [lrange $misplaced 0 3]"

set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
foreach name {core_clk half_clk} {
  set box [[$block findBTerm $name] getBBox]
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle)}]
  check pin_$name [expr {[$box yMax] == [$die yMax] && $offset <= 1.0 / $to_um}] \
    "north edge, [um $offset] um from the middle"
}
