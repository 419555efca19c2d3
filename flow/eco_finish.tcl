source flow/setup.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $build/finish/finish.def

# FINAL LAYOUT
write_db $build/finish/finish.odb
write_verilog $build/finish/$level.v

# PARASITICS
# As the finish stage of the released layout extracts them, for the own timing checks.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/finish/$level.spef
