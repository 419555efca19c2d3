read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, macros, pins and blockages, without the supply grid.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
set block [ord::get_db_block]
set die [$block getDieArea]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value * $to_um}}]
save_image -area $area -width 2400 $::env(IMAGE)
exit
