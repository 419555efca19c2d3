source flow/setup.tcl
set stage $::env(STAGE)
read_db $build/$stage/$stage.odb

# Cells without a timing view (taps, end caps, fill, decaps) hold no logic and stay out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/$stage/$stage.v

# EQUIVALENCE COPY
# The RTL ties the scan outputs low, and the layout drives them from the chains, so the copy for
# the equivalence check keeps them as inner nets.
set block [ord::get_db_block]
foreach port [get_ports -quiet scan_out*] {
  odb::dbBTerm_destroy [$block findBTerm [get_name $port]]
}
write_verilog -remove_cells $physical $build/$stage/$stage.noscan.v
