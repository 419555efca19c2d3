source flow/setup.tcl
read_db $build/finish/finish.odb

# BRANCH
# The half_clk leaf that clocks the queue's read enable, a capture register of the core to half
# gearbox, is moved behind a chain of delay buffers with all its other sinks, enough to miss both the
# skew and the insertion limit of the divided clocks.
set db [ord::get_db]
set block [ord::get_db_block]
set register [$block findInst {u_queue.read_enable$_SDFF_PP0_}]
set branch [[$register findITerm CLK] getNet]
set sinks {}
foreach pin [$branch getITerms] {
  if {[$pin getIoType] eq "INPUT"} {
    lappend sinks $pin
  }
}

# DELAY CHAIN
# The new nets are left unrouted, which extraction refuses, so the routed parasitics are kept.
# The new nets then carry their pin loads alone, and the cells' own delay lengthens the branch.
set master [$db findMaster HB4xp67_ASAP7_75t_L]
set stages 7
lassign [$register getLocation] x y
set net $branch
for {set stage 0} {$stage < $stages} {incr stage} {
  set buffer [odb::dbInst_create $block $master fault_delay_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block fault_delay_net_$stage]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
foreach pin $sinks {
  $pin disconnect
  $pin connect $net
}
puts "[$branch getName]: [llength $sinks] sinks behind $stages delay buffers"

# DAMAGED LAYOUT
save_stage finish
write_verilog $build/finish/$level.v
