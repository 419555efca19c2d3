source flow/setup.tcl
read_db $build/finish/finish.odb

set block [ord::get_db_block]
set to_um2 [expr {1.0 / pow([$block getDbUnitsPerMicron], 2)}]

# CLASSES
# Fill, taps and end caps hold no logic. Hold cells are the repair's (hold*) and the top's
# delay cells on the pipe inputs (*_hold*). Spares and their ties are a class of their own.
proc cell_class {inst master} {
  set name [$inst getName]
  set type [$master getType]
  if {[$master isBlock]} {
    return [expr {[string match fakeregfile_* [$master getName]] ? "sram" : "partition"}]
  }
  if {[string match CORE_SPACER* $type] || [string match FILLER* $name] || [string match DECAP* [$master getName]]} {
    return fill
  }
  if {[string match *WELLTAP* $type] || [string match ENDCAP* $type] || [string match TAP* [$master getName]]} {
    return tap
  }
  if {[string match spare_* $name]} {
    return spare
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return hold_repair
  }
  if {[regexp {_hold[0-9]+$} $name]} {
    return hold_port
  }
  if {[$master isSequential]} {
    return register
  }
  if {[string match clk* $name] || [string match *clktrunk* $name]} {
    return clock
  }
  return logic
}

foreach class {partition sram register clock logic hold_repair hold_port spare tap fill} {
  set count($class) 0
  set area($class) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [cell_class $inst $master]
  incr count($class)
  set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] * $to_um2}]
}

# REPORT
set report [open $build/finish/cells.rpt w]
puts $report "level $level"
foreach class {partition sram register clock logic hold_repair hold_port spare tap fill} {
  puts $report [format "%-12s %8d %12.1f" $class $count($class) $area($class)]
}
set placed [expr {$count(register) + $count(clock) + $count(logic) + $count(hold_repair) + $count(hold_port) + $count(spare)}]
puts $report [format "%-12s %8d" placed_cells $placed]
puts $report [format "%-12s %8d" with_taps [expr {$placed + $count(tap)}]]
close $report
puts "[format %d $placed] placed cells, see $build/finish/cells.rpt"
