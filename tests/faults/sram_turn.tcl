source flow/setup.tcl
read_db $build/place/place.odb

# TURNED SRAM
# The west queue SRAM is mirrored about its horizontal axis where it stands, and locked again.
set sram [[ord::get_db_block] findInst u_queue.u_sram_high.u_ram]
$sram setPlacementStatus PLACED
$sram setOrient MX
$sram setPlacementStatus LOCKED
puts "[$sram getName] turned to [$sram getOrient]"

save_stage place
