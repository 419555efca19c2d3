source flow/setup.tcl
read_db $build/finish/finish.odb

# PARTITION CLOCK PIN
# The core clock pin of the fourth partition alone is moved behind a chain of delay buffers, so
# that its whole tree arrives late against the top's and the other partitions' trees.
set db [ord::get_db]
set block [ord::get_db_block]
set partition [$block findInst u_pipe3]
set pin [$partition findITerm core_clk]
set branch [$pin getNet]

# DELAY CHAIN
# As at the partition, the new nets are left unrouted and the routed parasitics are kept.
set master [$db findMaster HB4xp67_ASAP7_75t_L]
set stages 7
set location [$partition getLocation]
set net $branch
for {set stage 0} {$stage < $stages} {incr stage} {
  set buffer [odb::dbInst_create $block $master fault_delay_$stage]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block fault_delay_net_$stage]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$pin disconnect
$pin connect $net
puts "u_pipe3/core_clk on [$branch getName] behind $stages delay buffers"

# DAMAGED LAYOUT
save_stage finish
write_verilog $build/finish/$level.v
