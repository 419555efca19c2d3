source flow/setup.tcl
read_db $build/finish/finish.odb

# NETLIST WITH SUPPLIES
# Every instance, fill and taps included, with its VDD and VSS pins, for the chip's LVS.
write_verilog -include_pwr_gnd $::env(NETLIST)
