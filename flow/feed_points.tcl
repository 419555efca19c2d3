source flow/setup.tcl
read_db $build/place/place.odb

# FEED POINTS
# The chip grid feeds the top where its M8 straps cross the top's M7 straps. One point stands on
# each crossing, at the middle of the M7 strap. The chip's straps stand every CHIP_FEED_PITCH um,
# the first CHIP_FEED_OFFSET um above the top's south edge. The grid is read from the placed
# database, which holds every strap.
set chip_feed_pitch $::env(CHIP_FEED_PITCH)
set chip_feed_offset $::env(CHIP_FEED_OFFSET)
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
set stream [open $::env(FEED_POINTS) w]
puts $stream "# Written by flow/feed_points.tcl from the top's power grid (make feed-points), chip M8 straps every $chip_feed_pitch um from y = $chip_feed_offset um."
puts $stream "\[power\]"
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $grid_pins} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2 * $to_um}]
      for {set y $chip_feed_offset} {$y < [$die yMax] * $to_um} {set y [expr {$y + $chip_feed_pitch}]} {
        # A line on the die's edge may stand half outside the block, so it feeds nothing.
        if {$y <= [$die yMin] * $to_um} {
          continue
        }
        if {$y > [$box yMin] * $to_um && $y < [$box yMax] * $to_um} {
          lappend points [format {["%s", %.3f, %.3f]} $grid_pins $x $y]
        }
      }
    }
  }
  puts $stream "sources.$net_name = \[\n  [join [lsort -dictionary -unique $points] ",\n  "],\n\]"
  puts "$net_name: [llength $points] feed points"
}
close $stream
