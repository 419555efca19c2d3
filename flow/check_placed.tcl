source flow/setup.tcl
read_db $build/place/place.odb

set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set faults 0

proc fault {text} {
  global faults
  puts "FAULT: $text"
  incr faults
}

# CONSTRAINTS
# Every warning while the SDC is read fails the stage, above all a query that matches nothing,
# since the constraint that holds it would then be dropped without a word.
set mode $::env(MODE)
tee -quiet -variable sdc_log [list load_timing $mode]
foreach line [split $sdc_log "\n"] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    fault "constraints of mode $mode: $line"
  }
}

# Every endpoint timed, every register clocked
set setup_clean [tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}]
if {!$setup_clean} {
  # A forwarded clock's output port is the source of its generated clock, not a data
  # endpoint, so it is taken off the list of unconstrained endpoints.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_ports -quiet [get_full_name $source]] ne ""} {
        lappend clock_ports [get_full_name $source]
      }
    }
  }
  set unconstrained 0
  set other 0
  set remaining {}
  foreach line [split $setup_log "\n"] {
    if {[regexp {There (is|are) \d+ unconstrained endpoints?} $line]} {
      set unconstrained 1
      continue
    }
    if {$unconstrained && [regexp {^\s+(\S+)$} $line -> name]} {
      if {$name ni $clock_ports} {
        lappend remaining $name
      }
      continue
    }
    set unconstrained 0
    if {[regexp {^Warning: } $line]} {
      set other 1
    }
  }
  if {$other || [llength $remaining]} {
    fault "check_setup in mode $mode:\n$setup_log"
  }
}

# MACROS
# Each lies in the core, on the manufacturing grid, overlaps no other and is fixed (LOCKED or
# FIRM, which DEF writes as FIXED).
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name reaches outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fault "macro $name at ([expr {$x * $to_um}], [expr {$y * $to_um}]) is off the manufacturing grid"
  }
}
foreach first $macros {
  set box [$first getBBox]
  foreach second [lrange $macros [lsearch -exact $macros $first]+1 end] {
    set other [$second getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      fault "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# SUPPLY PINS
# Every power pin of every instance is on a power net, every ground pin on a ground net.
set open_pins 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set kind [$pin getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {[incr open_pins] <= 20} {
        fault "supply pin [$inst getName]/[[$pin getMTerm] getName] ($kind) is not on a $kind net"
      }
    }
  }
}
if {$open_pins > 20} {
  fault "[expr {$open_pins - 20}] more supply pins are not on a net of their kind"
}

# Each supply net is one connected grid.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName]} message]} {
    fault "supply net [$net getName]: $message"
  }
}

# LEGAL PLACEMENT
check_placement

if {$faults} {
  puts "$faults faults in the placed layout of $level, mode $mode"
  exit 1
}
puts "placed layout of $level clean in mode $mode: constraints, [llength $macros] macros, supply pins"
