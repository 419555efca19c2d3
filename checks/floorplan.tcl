source flow/setup.tcl
read_db $build/place/place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
set failures 0

proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global to_um
  format %.3f [expr {$value * $to_um}]
}

# TARGETS
# Top routing layer and scan chains of each level.
set targets {
  dgm_pipe {layer M5 chains 4}
  dgm_top {layer M7 chains 8}
}
set target_layer [dict get $targets $level layer]
set target_chains [dict get $targets $level chains]

# OUTLINE
# The database has the outline that the settings give.
check outline [expr {[um [$die dx]] == [format %.3f $die_width] && [um [$die dy]] == [format %.3f $die_height]}] \
  "die [um [$die dx]] um by [um [$die dy]] um, settings $die_width by $die_height"

# ROUTING LAYERS
# The setting, the database and every pin stay at or below the level's top layer.
set tech [$db getTech]
set top_level [[$tech findLayer $target_layer] getRoutingLevel]
set setting_top [lindex [split $routing_layers -] end]
check routing_setting [expr {$setting_top eq $target_layer}] "settings route on $routing_layers, target top layer $target_layer"
set database_top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
check routing_database [expr {$database_top eq $target_layer}] "database routes up to $database_top"
set high_pins {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$port getName]
      }
    }
  }
}
check routing_pins [expr {[llength $high_pins] == 0}] "[llength $high_pins] pins above $target_layer [lrange $high_pins 0 4]"

# SCAN CHAINS
# Each chain is followed from scan_in[k] through buffers, inverters, lockup latches, scan flops
# and the chains of partitions, to the scan output that it reaches.
proc scan_loads {net} {
  set loads {}
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      lappend loads [list port [$port getName]]
    }
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    set pin_name [[$pin getMTerm] getName]
    if {$pin_name eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {[$master isBlock] && [string match scan_in* $pin_name]} {
      lappend loads [list block $inst $pin_name]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]] || ($pin_name eq "D" && [string match DLL* [$master getName]])} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend loads {*}[scan_loads [$output getNet]]
      }
    }
  }
  return $loads
}

# Spare flops stay off the chains.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL" && [$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
check scan_chain_count [expr {$chain_count == $target_chains && $scan_chains == $target_chains}] \
  "$chain_count scan port pairs, settings $scan_chains, target $target_chains"

set lengths {}
set on_chains 0
set chain_blocks [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set blocks {}
  set end "nothing"
  while {$net ne "NULL" && $length <= $scan_flops} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads on net [$net getName]"
      break
    }
    set load [lindex $loads 0]
    switch [lindex $load 0] {
      port {
        set end [lindex $load 1]
        break
      }
      flop {
        incr length
        set net [[[lindex $load 1] getFirstOutput] getNet]
      }
      block {
        lassign $load kind inst pin_name
        lappend blocks "[$inst getName]/$pin_name"
        set net [[$inst findITerm [string map {scan_in scan_out} $pin_name]] getNet]
      }
    }
  }
  dict set chain_blocks $chain $blocks
  lappend lengths $length
  incr on_chains $length
  check scan_chain_$chain [expr {$end eq "scan_out\[$chain\]"}] "scan_in\[$chain\] to $end, $length flops"
}
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check scan_balance [expr {$spread <= 1}] "chain lengths $lengths, spread $spread flops, at most 1"
}
check scan_coverage [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops on the chains, $spare_flops spare flops off them"

# LEVEL
source checks/$level.floorplan.tcl

if {$failures} {
  puts "$failures floorplan and scan checks of $level failed"
  exit 1
}
puts "floorplan and scan checks of $level passed"
