# LAYOUT
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance. The kit's figures (kOhm a cut) stand in its
# timing set-up, which extraction does not read, so they are set on the cut layers in ohms.
set setup [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $setup] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer resistance]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000}]
  }
}
close $setup

# EXTRACTION
define_process_corner -ext_model_index $::env(RC_MODEL) $::env(RC)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
