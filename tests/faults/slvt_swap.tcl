source flow/setup.tcl
read_db $build/finish/finish.odb

# SLVT SWAP
# Every LVT logic cell that has an SLVT twin of the same size takes it. Flops, latches and clock
# gates keep their cells, as the flow would never swap them, and so do the spares, which are
# kept from optimization.
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name] || [regexp {^(DFF|SDF|DLL|DHL|ICG|TAP|FILL|DECAP)} $name] || [$inst isDoNotTouch]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "$swapped cells swapped to SLVT"

save_stage finish
