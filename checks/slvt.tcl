source flow/setup.tcl

# An earlier stage can be read for a look ahead of the final layout, and its figures are then
# not given as final.
set stage finish
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_db $build/$stage/$stage.odb

set db [ord::get_db]
set block [ord::get_db_block]
set core_area [[$block getCoreArea] area]
set slvt_limit 25.0

# Netlist cells and macros count. Taps, end caps, fill and decaps have no timing view and hold
# no logic, so they stay out of both figures.
proc counted {master} {
  expr {[$master isBlock] || [get_lib_cells -quiet */[$master getName]] ne ""}
}

proc figure {name value} {
  global stage level
  if {$stage eq "finish"} {
    puts "FIGURE ${name}_$level $value"
  } else {
    puts "${name}_$level $value (at $stage, not final)"
  }
}

# VT SHARE
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![counted $master]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_pct [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
puts "$level $stage: $slvt SLVT of $cells cells"
figure slvt_pct [format %.2f $slvt_pct]

# UTILIZATION
# At the floorplan from its DEF, since one session holds one database, and at the stage read.
set floorplan_area 0.0
set stream [open $build/floorplan/floorplan.def]
set in_components 0
while {[gets $stream line] >= 0} {
  if {[string match {COMPONENTS *} $line]} {
    set in_components 1
  } elseif {[string match {END COMPONENTS*} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*- \S+ (\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master ne "NULL" && [counted $master]} {
      set floorplan_area [expr {$floorplan_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
}
close $stream
puts "FIGURE utilization_floorplan_$level [format %.2f [expr {100.0 * $floorplan_area / $core_area}]]"
figure utilization_[expr {$stage eq "finish" ? "final" : $stage}] [format %.2f [expr {100.0 * $cell_area / $core_area}]]

if {$slvt_pct > $slvt_limit} {
  puts "FAIL $level: SLVT share [format %.2f $slvt_pct]% over $slvt_limit%"
  exit 1
}
puts "PASS $level: SLVT share [format %.2f $slvt_pct]%, at most $slvt_limit%"
