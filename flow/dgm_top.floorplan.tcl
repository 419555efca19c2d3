# Macros by kind: partitions by the block's name, and SRAMs by their own.
set partitions {}
set filter_srams {}
set batch_srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {$master in $::env(BLOCKS)} {
    lappend partitions $inst
  } elseif {[string match *128x64 $master]} {
    lappend filter_srams $inst
  } else {
    lappend batch_srams $inst
  }
}
set by_name {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}}

proc size_of {inst} {
  global to_um
  set master [$inst getMaster]
  list [expr {[$master getWidth] * $to_um}] [expr {[$master getHeight] * $to_um}]
}

# PARTITIONS
# In pipe order from the south, east of the port buffers' strip, each with its channel to the
# north.
set y 0
foreach inst [lsort -command $by_name $partitions] {
  lassign [size_of $inst] partition_width partition_height
  place_macro -macro_name [$inst getName] -location [list $port_column $y] -orientation R0 -exact
  set y [expr {$y + $partition_step}]
}

# FILTER SRAMS
# Two columns of five at the middle of the strip east of the partitions, their pins facing the
# channel between them, where the filter's compare logic is placed.
set strip_west [expr {$port_column + $partition_width}]
set middle_x [expr {($strip_west + $die_width) / 2}]
set middle_y [expr {$die_height / 2}]
set filter_srams [lsort -command $by_name $filter_srams]
set rows [expr {([llength $filter_srams] + 1) / 2}]
lassign [size_of [lindex $filter_srams 0]] sram_width sram_height
set column_height [expr {$rows * $sram_height + ($rows - 1) * $filter_sram_gap}]
set columns [list \
  [list [expr {$middle_x - $filter_channel / 2 - $sram_width}] MY] \
  [list [expr {$middle_x + $filter_channel / 2}] R0]]
set index 0
foreach inst $filter_srams {
  lassign [lindex $columns [expr {$index % 2}]] x orientation
  set y [expr {$middle_y - $column_height / 2 + ($index / 2) * ($sram_height + $filter_sram_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  incr index
}
set filter_east [expr {$middle_x + $filter_channel / 2 + $sram_width}]

# BATCH SRAMS
# One column near the middle of the east edge, pins facing the batch builder to the west.
set batch_srams [lsort -command $by_name $batch_srams]
lassign [size_of [lindex $batch_srams 0]] sram_width sram_height
set count [llength $batch_srams]
set column_height [expr {$count * $sram_height + ($count - 1) * $batch_sram_gap}]
set x [expr {$die_width - $batch_sram_margin - $sram_width}]
set index 0
foreach inst $batch_srams {
  set y [expr {$middle_y - $column_height / 2 + $index * ($sram_height + $batch_sram_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  incr index
}
set batch_south [expr {$middle_y - $column_height / 2}]
set batch_north [expr {$middle_y + $column_height / 2}]

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Each pipe port sits at the west edge level with its partition's own pin, so that the wire
# through its buffer runs straight across the strip. The host ring leaves the east edge beside
# the batch SRAMs, and the APB, clock, reset and scan ports leave the south edge of the strip.
set pin_layer [[$block getTech] findLayer $pin_layer_horizontal]
foreach inst $partitions {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![string match pipe_* [[$pin getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    foreach port [$net getBTerms] {
      set box [$pin getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 * $to_um}]
      place_pin -pin_name [$port getName] -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
    }
  }
}

set east_ports [lmap port [get_ports ring_*] {get_name $port}]
set south_ports {}
foreach port [lmap port [get_ports *] {get_name $port}] {
  set bterm [$block findBTerm $port]
  if {$port ni $east_ports && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend south_ports $port
  }
}
set_io_pin_constraint -pin_names $east_ports -region "right:$batch_south-$batch_north"
set_io_pin_constraint -pin_names $south_ports -region "bottom:[expr {$strip_west + 1}]-[expr {$die_width - 1}]"
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1.0

# PIPE PORT BUFFERS
# Each pipe port gets its buffer in the strip, in the row of its pin, and the buffers of a row
# stand side by side from the west. They are held in place, so that placement keeps the strip to
# them.
set buffer_master [[ord::get_db] findMaster $port_buffer]
set buffer_width [$buffer_master getWidth]
set site_width [[$buffer_master getSite] getWidth]
set row_height [[$buffer_master getSite] getHeight]
set strip_start [expr {round($port_buffer_inset / $to_um)}]
set row_fill [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set pipe_buffers 0
foreach port [lsort -dictionary [lmap port [get_ports {pipe*_data* pipe*_valid pipe*_pause}] {get_name $port}]] {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set row [expr {(([$box yMin] + [$box yMax]) / 2) / $row_height}]
  set slot [expr {[dict exists $row_fill $row] ? [dict get $row_fill $row] : 0}]
  dict set row_fill $row [expr {$slot + 1}]
  set x [expr {$strip_start + $slot * ($buffer_width + $site_width)}]
  set name [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set inner [odb::dbNet_create $block ${name}_buffered]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach pin [$net getITerms] {
      $pin disconnect
      $pin connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    foreach pin [$net getITerms] {
      $pin disconnect
      $pin connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  $buffer setOrient [dict get $row_orient [expr {$row * $row_height}]]
  $buffer setLocation $x [expr {$row * $row_height}]
  $buffer setPlacementStatus FIRM
  incr pipe_buffers
}
puts "pipe port buffers: $pipe_buffers, at most [tcl::mathfunc::max {*}[dict values $row_fill]] a row"
