source flow/setup.tcl
read_db $build/place/place.odb

# MOVED PARTITION
# The fourth partition is moved 1.08 um north, by four rows, and locked again.
set block [ord::get_db_block]
set partition [$block findInst u_pipe3]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation $x [expr {$y + round(1.08 * [$block getDbUnitsPerMicron])}]
$partition setPlacementStatus LOCKED
puts "u_pipe3 moved to ([join [$partition getLocation] { }])"

save_stage place
