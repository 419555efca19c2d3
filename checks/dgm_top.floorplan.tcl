set partitions {}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[[$inst getMaster] getName] in $::env(BLOCKS)} {
      lappend partitions $inst
    } else {
      lappend srams $inst
    }
  }
}
set partitions [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]

# PARTITIONS
# Unrotated, east of the port buffers' strip, in pipe order from the south edge one step apart.
set index 0
set column [format %.3f $port_column]
foreach inst $partitions {
  set box [$inst getBBox]
  set x [um [$box xMin]]
  set y [um [$box yMin]]
  set expected [format %.3f [expr {$index * $partition_step}]]
  check partition_[$inst getName] [expr {[$inst getOrient] eq "R0" && $x == $column && $y == $expected}] \
    "[$inst getOrient] at ($x $y), R0 at ($column $expected) intended"
  incr index
}

# SRAMS
# Unrotated, or mirrored about the vertical axis in the west column of the filter, so that both
# filter columns face the channel between them. The batch column keeps its margin to the east edge.
set strip_middle [expr {([[[lindex $partitions 0] getBBox] xMax] + [$die xMax]) / 2.0}]
foreach inst $srams {
  set box [$inst getBBox]
  set west_column [expr {[$box xMax] <= $strip_middle}]
  set intended [expr {$west_column ? "MY" : "R0"}]
  set detail "[$inst getOrient], $intended intended"
  set ok [expr {[$inst getOrient] eq $intended}]
  if {[string match *32x46 [[$inst getMaster] getName]]} {
    set margin [um [expr {[$die xMax] - [$box xMax]}]]
    set ok [expr {$ok && $margin == [format %.3f $batch_sram_margin]}]
    append detail ", [set margin] um from the east edge, settings $batch_sram_margin um"
  }
  check orientation_[$inst getName] $ok $detail
}

# KEEP-OUTS
# No cell but taps and end caps within the halo of an SRAM.
set halo [expr {round($macro_halo / $to_um)}]
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *WELLTAP* [$master getType]] || [string match ENDCAP* [$master getType]]} {
    continue
  }
  set box [$inst getBBox]
  foreach sram $srams {
    set keep_out [$sram getBBox]
    if {[$box xMin] < [$keep_out xMax] + $halo && [$box xMax] > [$keep_out xMin] - $halo
        && [$box yMin] < [$keep_out yMax] + $halo && [$box yMax] > [$keep_out yMin] - $halo} {
      lappend intruders [$inst getName]
      break
    }
  }
}
check keep_out_halo [expr {[llength $intruders] == 0}] "[llength $intruders] cells within $macro_halo um of an SRAM [lrange $intruders 0 2]"

# PINS
# Pipe ports on the west edge beside their own partition, host ring ports on the east edge, and
# the APB, clock, reset and scan ports on the south edge.
set misplaced {}
set signal_ports 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  set name [$port getName]
  set box [$port getBBox]
  if {[regexp {^pipe([0-7])_} $name -> pipe]} {
    set partition [[lindex $partitions $pipe] getBBox]
    set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] >= [$partition yMin] && [$box yMax] <= [$partition yMax]}]
  } elseif {[string match ring_* $name]} {
    set ok [expr {[$box xMax] == [$die xMax]}]
  } else {
    set ok [expr {[$box yMin] == [$die yMin]}]
  }
  if {!$ok} {
    lappend misplaced "$name at ([um [$box xMin]] [um [$box yMin]])"
  }
}
check pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] of $signal_ports signal ports off their side [lrange $misplaced 0 3]"

# CHAINS THROUGH THE PARTITIONS
# Chain k takes the four chains of partition k in order before the top's own flops.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set expected [lmap part {0 1 2 3} {string cat "u_pipe$chain/scan_in\[" $part "\]"}]
  set passed [dict get $chain_blocks $chain]
  check scan_partitions_$chain [expr {$passed eq $expected}] "through [join $passed {, }]"
}
