# QUEUE SRAMS
# Both stand unrotated with their pins facing west, flush with the east and south edges. The
# east one takes its wires through the sliver above them and the channel between them.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set srams [lsort -decreasing -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set x $die_width
foreach inst $srams {
  set master [$inst getMaster]
  set sram_width [expr {[$master getWidth] * $to_um}]
  set sram_height [expr {[$master getHeight] * $to_um}]
  set x [expr {$x - $sram_width}]
  place_macro -macro_name [$inst getName] -location [list $x 0] -orientation R0 -exact
  set x [expr {$x - $sram_gap}]
}
set sram_west [expr {$x + $sram_gap}]
set sliver [expr {$die_height - $sram_height}]

# TAPS
# The halos of the two SRAMs meet in the channel, which so gets no rows, and leave a narrower
# strip west of the SRAMs for their pins.
tapcell -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x [expr {$sram_gap / 2}] -halo_width_y $sram_halo

# SRAM MASK TIES
# Each SRAM gets its own tie for its write mask, held as one net. Left to repair, the ties split
# into one a pin, and the east SRAM's would crowd the sliver that all its wires must cross.
set tie_master [[ord::get_db] findMaster $::env(TIEHI_CELL)]
foreach inst $srams {
  set tie [odb::dbInst_create $block $tie_master "[$inst getName].mask_tie"]
  set net [odb::dbNet_create $block "[$inst getName].mask"]
  [lindex [$tie getITerms] [lsearch -exact [lmap pin [$tie getITerms] {[$pin getMTerm] getName}] $::env(TIEHI_PIN)]] connect $net
  foreach pin [$inst getITerms] {
    if {[string match wmask_in* [[$pin getMTerm] getName]]} {
      $pin connect $net
    }
  }
  $net setDoNotTouch 1
}

# Ties that held the masks before may drive nothing now.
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

# KEEP-OUTS
# No cell goes into the sliver or the channel, whose tracks carry the east SRAM's wires. The
# channel has no rows. The sliver keeps its rows, whose rails join the straps over the SRAMs
# to the grid, but holds only the end caps at the east edge.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set end_cap [expr {[$tap_master getWidth] * $to_um}]
set sliver_box [list $sram_west $sram_height [expr {$die_width - $end_cap}] $die_height]
create_blockage -region $sliver_box

# Taps that fell into the sliver go, since no cell there needs them. The end caps at the east
# edge stay and serve the short row ends beside them.
lassign [lmap value $sliver_box {expr {round($value / $to_um)}}] x1 y1 x2 y2
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst getMaster] eq $tap_master && [$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
    odb::dbInst_destroy $inst
  }
}
create_blockage -region [list [expr {$sram_west + $sram_width}] 0 [expr {$sram_west + $sram_width + $sram_gap}] $sram_height]

# PINS
# Pipe ports in bit order on the west edge. Both clocks side by side at the middle of the north
# edge, and every other port on the north edge west of the SRAMs.
set pipe_ports [lsort -dictionary [lmap port [get_ports pipe_*] {get_name $port}]]
set clock_ports [lmap port [get_ports {core_clk half_clk}] {get_name $port}]
set north_ports {}
foreach port [lmap port [get_ports *] {get_name $port}] {
  if {$port ni $pipe_ports && $port ni $clock_ports} {
    lappend north_ports $port
  }
}

set middle [expr {$die_width / 2}]
set pitch [[[$block getTech] findLayer $pin_layer_north] getPitch]
set offset [expr {-$pitch * $to_um}]
foreach port $clock_ports {
  place_pin -pin_name $port -layer $pin_layer_north -location [list [expr {$middle + $offset}] $die_height] -force_to_die_boundary
  set offset [expr {$offset + 4 * $pitch * $to_um}]
}

set_io_pin_constraint -pin_names $pipe_ports -region left:* -group -order
set_io_pin_constraint -pin_names $north_ports -region "top:1.0-[expr {$sram_west - $sram_gap}]"
place_pins -hor_layers $pin_layer_west -ver_layers $pin_layer_north -corner_avoidance 1.0
