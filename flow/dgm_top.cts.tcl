source flow/setup.tcl
read_db $build/place/place.odb
source flow/dgm_top.scenes.tcl
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set to_dbu [$block getDbUnitsPerMicron]

# GRID AT THE PINS
# The partitions' pins to the top sit on M5 at their north edges, and the die's APB, clock and
# scan pins on M5 at its south edge, where straps of the grid and their vias would leave the
# router no way out. Grid shapes on M3 to M5 within half a micron of such a pin are taken off,
# and the straps are cut around them.
set clearance [expr {round(0.5 * $to_dbu)}]
set keepouts {}
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ni $::env(BLOCKS)} {
    continue
  }
  set north [[$partition getBBox] yMax]
  foreach pin [$partition getITerms] {
    if {[[$pin getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$pin getBBox]
    if {[$box yMax] >= $north} {
      lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
}
set south [[$block getDieArea] yMin]
foreach port [$block getBTerms] {
  set box [$port getBBox]
  if {[$port getSigType] ne "SIGNAL" || [$box yMin] > $south} {
    continue
  }
  lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

# Keep-outs lie along a few edges, so each shape is first held to the band of rows they span.
set bands {}
foreach keepout $keepouts {
  lassign $keepout x1 y1 x2 y2
  set band [list $y1 $y2]
  if {$band ni $bands} {
    lappend bands $band
  }
}

proc in_bands {box bands} {
  foreach band $bands {
    lassign $band low high
    if {[$box yMin] < $high && [$box yMax] > $low} {
      return 1
    }
  }
  return 0
}

proc overlaps {box keepout} {
  lassign $keepout x1 y1 x2 y2
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

set cleared_layers {M3 M4 M5}
set cut_straps 0
set removed_vias 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![in_bands $sbox $bands]} {
        continue
      }
      if {[$sbox isVia]} {
        set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {[llength [lsearch -all -inline -exact $cleared_layers [lindex $layers 0]]] == 0 &&
            [llength [lsearch -all -inline -exact $cleared_layers [lindex $layers 1]]] == 0} {
          continue
        }
        foreach keepout $keepouts {
          if {[overlaps $sbox $keepout]} {
            odb::dbSBox_destroy $sbox
            incr removed_vias
            break
          }
        }
        continue
      }
      set layer [$sbox getTechLayer]
      if {[$layer getName] ni $cleared_layers} {
        continue
      }
      set hits {}
      foreach keepout $keepouts {
        if {[overlaps $sbox $keepout]} {
          lappend hits $keepout
        }
      }
      if {[llength $hits] == 0} {
        continue
      }
      # Vertical straps are cut along y, horizontal ones along x.
      set vertical [expr {[$sbox getDY] > [$sbox getDX]}]
      set low [expr {$vertical ? [$sbox yMin] : [$sbox xMin]}]
      set high [expr {$vertical ? [$sbox yMax] : [$sbox xMax]}]
      set pieces [list [list $low $high]]
      foreach keepout $hits {
        lassign $keepout x1 y1 x2 y2
        set cut_low [expr {$vertical ? $y1 : $x1}]
        set cut_high [expr {$vertical ? $y2 : $x2}]
        set kept {}
        foreach piece $pieces {
          lassign $piece a b
          if {$cut_low > $a} {
            lappend kept [list $a [expr {min($b, $cut_low)}]]
          }
          if {$cut_high < $b} {
            lappend kept [list [expr {max($a, $cut_high)}] $b]
          }
        }
        set pieces $kept
      }
      set shape [$sbox getWireShapeType]
      lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] x1 y1 x2 y2
      odb::dbSBox_destroy $sbox
      foreach piece $pieces {
        lassign $piece a b
        if {$b - $a < 2 * $clearance} {
          continue
        }
        if {$vertical} {
          odb::dbSBox_create $swire $layer $x1 $a $x2 $b $shape
        } else {
          odb::dbSBox_create $swire $layer $a $y1 $b $y2 $shape
        }
      }
      incr cut_straps
    }
  }
}
puts "grid at the pins: [llength $keepouts] pins, $cut_straps straps cut, $removed_vias vias taken off"
check_power_grid -net VDD
check_power_grid -net VSS

# PORT BUFFERS
# Every port but the pipe ports meets a buffer of its own at the edge. The pipe ports have theirs
# in the strip west of the partitions since the floorplan, and any other buffer that lands on
# their nets goes again.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set pipe_ports [lmap port [get_ports {pipe*_data* pipe*_valid pipe*_pause}] {get_name $port}]
set previous {}
while 1 {
  set extra_buffers {}
  foreach port $pipe_ports {
    foreach pin [[[$block findBTerm $port] getNet] getITerms] {
      set inst [$pin getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![string match *_buffer [$inst getName]]} {
        lappend extra_buffers [$inst getName]
      }
    }
  }
  if {[llength $extra_buffers] == 0 || $extra_buffers eq $previous} {
    break
  }
  remove_buffers {*}$extra_buffers
  set previous $extra_buffers
}

# Repairs leave the nets from the pipe ports to their buffers alone.
set_dont_touch [get_nets -of_objects [get_ports {pipe*_data* pipe*_valid pipe*_pause}]]

proc driver_of {pin} {
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return "NULL"
  }
  return [[$net getFirstOutput] getInst]
}

proc is_register {inst} {
  expr {$inst ne "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]}
}

proc clock_sinks {gate} {
  set sinks {}
  foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$pin getInst] ne $gate} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc pin_center {pin} {
  set box [$pin getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc move_to {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

set tap_cells {}

# ROOT MUXES
# Each root mux and its select inverter stand at the functional clock's pin, beside the scan
# clock's pin, so that both clocks reach the mux alike and the tree starts there.
proc root_mux {port} {
  set net [$port getNet]
  while 1 {
    set load [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$load getMaster] getName]]} {
      return $load
    }
    set net [[$load findITerm Y] getNet]
  }
}

set root_muxes {}
foreach port_name {core_clk apb_pclk} {
  set port [$block findBTerm $port_name]
  set mux [root_mux $port]
  set port_buffers [lmap pin [[$port getNet] getITerms] {$pin getInst}]
  while {[string match BUF* [[[lindex $port_buffers 0] getMaster] getName]]} {
    remove_buffers [[lindex $port_buffers 0] getName]
    set port_buffers [lmap pin [[$port getNet] getITerms] {$pin getInst}]
  }
  dict set root_muxes $port_name $mux
  set box [$port getBBox]
  set x [expr {[$box xMin]}]
  set y [expr {[[$block getCoreArea] yMin] + $tap_height * $to_dbu}]
  move_to $mux $x $y
  lappend tap_cells $mux
  set inverter [driver_of [$mux findITerm A2]]
  move_to $inverter [expr {$x + 1.0 * $to_dbu}] $y
  lappend tap_cells $inverter
}

# The scan clock feeds both muxes, so it gets a buffer of its own at its pin.
set scan_port [$block findBTerm scan_clk]
set scan_x [expr {[[$scan_port getBBox] xMin] * $to_um + 2.0}]
set scan_y [expr {([[$block getCoreArea] yMin] + $tap_height * $to_dbu) * $to_um}]
lappend tap_cells [insert_buffer -net [[$scan_port getNet] getName] -buffer_cell [lindex $clock_buffers 0] \
  -location [list $scan_x $scan_y] -buffer_name clkbuf_scan_clk -net_name clknet_scan_clk]

# PARTITION TAPS
# The core driver and the half gate of each partition stand side by side in the channel above
# the middle of its north edge, over the clock pins they drive, with the half gate's enable
# register beside them.
set gates {}
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ni $::env(BLOCKS)} {
    continue
  }
  set north [[$partition getBBox] yMax]
  foreach pin_name {core_clk half_clk} {
    set pin [$partition findITerm $pin_name]
    set gate [driver_of $pin]
    lassign [pin_center $pin] x y
    move_to $gate [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$north + $tap_height * $to_dbu}]
    lappend gates $gate
    lappend tap_cells $gate
    set enable [driver_of [$gate findITerm ENA]]
    if {[is_register $enable]} {
      move_to $enable [expr {$x + 2 * $to_dbu}] [expr {$north + $tap_height * $to_dbu}]
      lappend tap_cells $enable
    }
  }
}

# TOP GATES
# Each of the top's own gates stands at the centre of the registers and SRAMs that it clocks,
# with its enable register beside it. The ring gate, which drives only its port, stands at
# that port.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $gates} {
    continue
  }
  set sinks [clock_sinks $inst]
  set port_pins [[[$inst findITerm GCLK] getNet] getBTerms]
  if {[llength $port_pins] > 0} {
    set box [[lindex $port_pins 0] getBBox]
    set x [expr {min(max([$box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - 10 * $to_dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set x 0
    set y 0
    foreach sink $sinks {
      lassign [pin_center $sink] sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
  }
  move_to $inst $x $y
  lappend gates $inst
  lappend tap_cells $inst
  set enable [driver_of [$inst findITerm ENA]]
  if {[is_register $enable]} {
    move_to $enable [expr {$x + 2 * $to_dbu}] $y
    lappend tap_cells $enable
  }
  puts "[$inst getName]: [llength $sinks] sinks, at [format %.1f [expr {$x * $to_um}]] [format %.1f [expr {$y * $to_um}]] um"
}

# CLOCK TRUNK
# A buffered binary trunk runs north from the core root mux along the strip, just east of the
# partitions, to the middle of the partition taps. From there equal legs lead to two quarter
# points, four eighth points and the eight taps, each leg to a tap running west along its
# channel.
proc trunk_buffer {name x y input_net} {
  global block to_dbu trunk_buffer_master
  set inst [odb::dbInst_create $block $trunk_buffer_master $name]
  move_to $inst [expr {$x * $to_dbu}] [expr {$y * $to_dbu}]
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc center_y {pins} {
  set sum 0.0
  foreach pin $pins {
    lassign [pin_center $pin] x y
    set sum [expr {$sum + $y}]
  }
  expr {$sum / [llength $pins]}
}

set trunk_buffer_master [[ord::get_db] findMaster $clock_root_buffer]
set core_mux [dict get $root_muxes core_clk]
set root_net [[$core_mux findITerm Y] getNet]
set tap_pins [dict create]
set top_gate_pins {}
foreach pin [$root_net getITerms] {
  if {[[$pin getMTerm] getName] ne "CLK"} {
    continue
  }
  if {[regexp {g_pipe\\?\[([0-9]+)\\?\]} [[$pin getInst] getName] -> index]} {
    dict lappend tap_pins $index $pin
  } else {
    lappend top_gate_pins $pin
  }
}
set taps [lmap index [lsort -integer [dict keys $tap_pins]] {dict get $tap_pins $index}]

# Eighth points between two taps, quarter points between two eighth points, the middle between
# the quarter points, all at the trunk's column.
set column_east 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] in $::env(BLOCKS)} {
    set column_east [expr {max($column_east, [[$partition getBBox] xMax])}]
  }
}
set trunk_x [expr {$column_east * $to_um + $trunk_offset}]
set eighths {}
for {set k 0} {$k < [llength $taps]} {incr k 2} {
  set pins [concat [lindex $taps $k] [lindex $taps [expr {$k + 1}]]]
  lappend eighths [list $pins [expr {([center_y [lindex $taps $k]] + [center_y [lindex $taps [expr {$k + 1}]]]) / 2 * $to_um}]]
}
set quarters {}
for {set k 0} {$k < [llength $eighths]} {incr k 2} {
  lappend quarters [list [lrange $eighths $k [expr {$k + 1}]] \
    [expr {([lindex $eighths $k 1] + [lindex $eighths [expr {$k + 1}] 1]) / 2}]]
}
set middle_y [expr {([lindex $quarters 0 1] + [lindex $quarters 1 1]) / 2}]

# Repeaters from the mux to the middle, evenly spaced.
lassign [pin_center [$core_mux findITerm Y]] mux_x mux_y
set net $root_net
foreach pin [concat {*}$taps $top_gate_pins] {
  $pin disconnect
}
for {set k 1} {$k <= $trunk_repeaters} {incr k} {
  set share [expr {double($k) / ($trunk_repeaters + 1)}]
  set x [expr {$mux_x * $to_um + $share * ($trunk_x - $mux_x * $to_um)}]
  set y [expr {$mux_y * $to_um + $share * ($middle_y - $mux_y * $to_um)}]
  set repeater [trunk_buffer clktrunk_repeater_$k $x $y $net]
  lappend tap_cells $repeater
  set net [[$repeater findITerm Y] getNet]
}
set middle [trunk_buffer clktrunk_middle $trunk_x $middle_y $net]
lappend tap_cells $middle
set index 0
set eighth_index 0
foreach quarter $quarters {
  lassign $quarter quarter_eighths quarter_y
  set quarter_buffer [trunk_buffer clktrunk_quarter_$index $trunk_x $quarter_y [[$middle findITerm Y] getNet]]
  lappend tap_cells $quarter_buffer
  foreach eighth $quarter_eighths {
    lassign $eighth pins eighth_y
    set eighth_buffer [trunk_buffer clktrunk_eighth_$eighth_index $trunk_x $eighth_y [[$quarter_buffer findITerm Y] getNet]]
    incr eighth_index
    lappend tap_cells $eighth_buffer
    foreach pin $pins {
      $pin connect [[$eighth_buffer findITerm Y] getNet]
    }
  }
  incr index
}

# The top's gates branch off after the first repeater, level with their middle. Below its gate
# the top's core tree has six levels for 5,019 registers, where a partition's own tree takes
# about 150 ps, so the top's gates are fed that much earlier than the partition taps.
set top_y [expr {[center_y $top_gate_pins] * $to_um}]
set top_branch [trunk_buffer clktrunk_eighth_top $trunk_x $top_y [[[$block findInst clktrunk_repeater_1] findITerm Y] getNet]]
lappend tap_cells $top_branch
foreach pin $top_gate_pins {
  $pin connect [[$top_branch findITerm Y] getNet]
}
puts "clock trunk: [expr {$trunk_repeaters + 1 + 2 + 4 + 1}] buffers at x [format %.2f $trunk_x] um, middle at [format %.1f $middle_y] um"

# The cells are made legal where they stand and then held there.
detailed_placement
foreach inst $tap_cells {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

# SRAM CLOCK PINS
# Left on their clocks, the SRAMs would get a macro tree of their own, clocked well apart from
# the registers. They leave the clock nets until the register trees stand. The partitions stay
# on their gates, which drive nothing else.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $::env(BLOCKS)} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# CLOCK TREES
# Below the trunk the tree builder builds the leaf trees: one from the top's branch through the
# top's gates, and the APB tree. The trunk and the partitions' gates are left as they stand.
set leaf_nets [list [[[$block findInst clktrunk_eighth_top] findITerm Y] getNet]]
foreach pin $top_gate_pins {
  set gate [$pin getInst]
  if {[llength [lsearch -all -inline -not [lmap sink [clock_sinks $gate] {is_register [$sink getInst]}] 0]] > 0} {
    lappend leaf_nets [[$gate findITerm GCLK] getNet]
  }
}
lappend leaf_nets [[[dict get $root_muxes apb_pclk] findITerm Y] getNet]
puts "leaf trees: [join [lmap net $leaf_nets {$net getName}] {, }]"
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -no_gate_clones -clk_nets [lmap net $leaf_nets {$net getName}]
report_cts -out_file $build/cts/tree.rpt

# SRAMS ON THE REGISTER TREES
# Each SRAM clock pin gets a twin of the register leaf buffer of its clock nearest to it, placed
# beside the pin and fed the settings' number of levels above that leaf's branch, so that the
# SRAM is clocked ahead of the registers that write it, whose paths then meet the SRAM's hold.
foreach entry $sram_clock_pins {
  lassign $entry sram_pin clock_net
  lassign [pin_center $sram_pin] pin_x pin_y
  set nearest ""
  set best 0
  foreach inst [$block getInsts] {
    if {![string match "clkbuf_leaf_*_$clock_net" [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  $sram_pin connect [sram_clock_feed $nearest]
  set pin_name "[[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]"
  set side [expr {[[$sram_pin getInst] getOrient] eq "MY" ? 1 : -1}]
  insert_buffer -load_pins [get_pins $pin_name] -buffer_cell [[$nearest getMaster] getName] \
    -location [list [expr {$pin_x * $to_um + $side * $sram_clock_offset}] [expr {$pin_y * $to_um}]] \
    -buffer_name clkbuf_sram_$clock_net -net_name clknet_sram_$clock_net
}

# TIMING AFTER THE TREE
load_tree_timing
estimate_parasitics -placement
foreach scene {slow fast} {
  report_clock_latency -scenes $scene > $build/cts/latency_tree_$scene.rpt
}

# BRANCHES AT THE CORE LATENCY
# The tree builder balances no gated branch against another, and the top's half and quarter
# trees come out shorter than its core tree. In shift mode both roots take the scan clock, and
# the chains join APB registers to core ones, so the short APB tree counts too. Each such branch
# is delayed, a pad cell at a time ahead of its gate or root, towards the mean arrival of the
# core clock at the slow corner. Each step takes the cell that leaves the smallest gap.
proc pad_towards {clock target place name} {
  global clock_pad_buffers
  set gap [expr {$target - [mean_clock_arrival $clock slow]}]
  set pads 0
  while {$gap > 0} {
    set best_cell ""
    set best_gap $gap
    foreach cell $clock_pad_buffers {
      set pad [insert_buffer {*}$place -buffer_cell $cell -buffer_name $name -net_name ${name}_net]
      estimate_parasitics -placement
      set trial_gap [expr {$target - [mean_clock_arrival $clock slow]}]
      remove_buffers $pad
      if {abs($trial_gap) < abs($best_gap)} {
        set best_cell $cell
        set best_gap $trial_gap
      }
    }
    if {$best_cell eq ""} {
      break
    }
    insert_buffer {*}$place -buffer_cell $best_cell -buffer_name $name -net_name ${name}_net
    detailed_placement
    estimate_parasitics -placement
    set gap [expr {$target - [mean_clock_arrival $clock slow]}]
    incr pads
  }
  puts "mean arrival of $clock: [format %.1f [mean_clock_arrival $clock slow]] ps after $pads pads, core_clk [format %.1f $target] ps"
}

proc location_of {inst} {
  global to_um
  lassign [$inst getLocation] x y
  list [expr {$x * $to_um}] [expr {$y * $to_um + 1.0}]
}

# THE TOP'S CORE TREE AGAINST THE PARTITIONS'
# The partitions' pipe input registers take the top's data with the hold budget between the
# levels, which holds while they come no more than 15 ps after the mean arrival of the top's own
# core registers. A partition's registers are reached through its clock pin and its own tree,
# which its view gives as a latency from the pin (max_clock_tree_path, read at the pin's slew).
# Where the top's tree comes out shorter, its branch is delayed, a pad cell at a time ahead of its
# buffer, until its mean arrival at the fast corner, where this budget binds, stands no more than
# the settings' lead before the latest partition register so read.
proc view_tree_path {lib pin_name kind slew} {
  set file [open $lib]
  set text [read $file]
  close $file
  set at [string first "pin(\"$pin_name\")" $text]
  if {$at < 0} {
    error "view $lib has no pin $pin_name"
  }
  set at [string first "timing_type : $kind;" $text $at]
  if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "view $lib has no $kind table on $pin_name"
  }
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
  if {![regexp $pattern $text -> index]} {
    error "view $lib has no template $template"
  }
  set xs [split $index ,]
  set ys [split $values ,]
  set i 0
  while {$i < [llength $xs] - 2 && $slew > [lindex $xs $i+1]} {
    incr i
  }
  lassign [lrange $xs $i $i+1] x0 x1
  lassign [lrange $ys $i $i+1] y0 y1
  expr {$y0 + ($slew - $x0) * ($y1 - $y0) / ($x1 - $x0)}
}

proc late_clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no rising $clock arrival at [get_full_name $pin] in scene $scene"
  }
  return $late
}

proc partition_core_gap {} {
  global top_core_lead
  set view [lsearch -inline $::env(FAST_ADDITIONAL_LIBS) *dgm_pipe_fast.lib]
  if {$view eq ""} {
    error "no fast view of the partition among the fast libraries"
  }
  set latest ""
  foreach pin [get_pins u_pipe*/core_clk] {
    set arrival [expr {[late_clock_arrival $pin core_clk fast] + \
      [view_tree_path $view core_clk max_clock_tree_path [get_property $pin slew_max_rise]]}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  expr {$latest - $top_core_lead - [mean_clock_arrival core_clk fast]}
}

set top_branch_pin [get_pins clktrunk_eighth_top/A]
set top_branch_place [list -load_pins $top_branch_pin -location [location_of [$block findInst clktrunk_eighth_top]]]
set gap [partition_core_gap]
puts "top's core mean at the fast corner [format %.1f $gap] ps early against the partitions"
set pads 0
while {$gap > 0} {
  set best_cell ""
  set best_gap $gap
  foreach cell $clock_pad_buffers {
    set pad [insert_buffer {*}$top_branch_place -buffer_cell $cell -buffer_name clkpad_core -net_name clkpad_core_net]
    estimate_parasitics -placement
    set trial_gap [partition_core_gap]
    remove_buffers $pad
    if {abs($trial_gap) < abs($best_gap)} {
      set best_cell $cell
      set best_gap $trial_gap
    }
  }
  if {$best_cell eq ""} {
    break
  }
  insert_buffer {*}$top_branch_place -buffer_cell $best_cell -buffer_name clkpad_core -net_name clkpad_core_net
  detailed_placement
  estimate_parasitics -placement
  set gap [partition_core_gap]
  incr pads
}
puts "top's core mean at the fast corner [format %.1f $gap] ps early against the partitions after $pads pads"

set target [mean_clock_arrival core_clk slow]
foreach {clock gate_name} {half_clk u_clock_reset.u_half_top_gate.u_icg quarter_clk u_clock_reset.u_quarter_top_gate.u_icg} {
  set gate [$block findInst $gate_name]
  pad_towards $clock $target [list -load_pins [get_pins $gate_name/CLK] -location [location_of $gate]] clkpad_$clock
}
set apb_mux [dict get $root_muxes apb_pclk]
set apb_loads {}
foreach pin [[[$apb_mux findITerm Y] getNet] getITerms] {
  if {[$pin isInputSignal] || [[$pin getMTerm] getName] eq "A"} {
    lappend apb_loads [sta::db_to_sta_pin $pin]
  }
}
pad_towards apb_clk $target [list -load_pins $apb_loads -location [location_of $apb_mux]] clkpad_apb

# Port delays count from the new mean arrivals.
load_tree_timing
estimate_parasitics -placement

# TIMING REPAIR
# Setup only. Hold waits for the global routes: repaired here on placement estimates, it left
# 245 of the top's 1,133 hold cells on paths that met the margin without them once routed.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
# Each corner alone: slack, the pipe and ring port paths, latency and skew per clock, and the
# paths between ratios.
set ratios [get_clocks {core_clk half_clk quarter_clk}]
foreach scene {slow fast} {
  set report $build/cts/timing_$scene.rpt
  report_checks -scenes $scene -path_delay max -group_path_count 3 -format end > $report
  report_checks -scenes $scene -path_delay min -group_path_count 3 -format end >> $report
  report_clock_latency -scenes $scene >> $report
  report_clock_skew -setup -scenes $scene >> $report
  report_clock_skew -hold -scenes $scene >> $report
  foreach delay {max min} {
    report_checks -scenes $scene -path_delay $delay -through [get_pins u_pipe*/head_*] -format full_clock_expanded -digits 1 >> $report
    report_checks -scenes $scene -path_delay $delay -to [get_ports ring_*] -format full_clock_expanded -digits 1 >> $report
    foreach launch {core_clk half_clk quarter_clk} {
      foreach capture {core_clk half_clk quarter_clk} {
        if {$launch ne $capture} {
          report_checks -scenes $scene -path_delay $delay -from [get_clocks $launch] -to [get_clocks $capture] \
            -format full_clock_expanded -digits 1 >> $report
        }
      }
    }
  }
}
report_tns -max > $build/cts/slack.rpt
report_worst_slack -max >> $build/cts/slack.rpt
report_tns -min >> $build/cts/slack.rpt
report_worst_slack -min >> $build/cts/slack.rpt
report_design_area > $build/cts/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts/electrical.rpt

save_stage cts
