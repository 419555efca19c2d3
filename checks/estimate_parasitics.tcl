foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(DATABASE)

# PARASITICS
# The constraints name the clock nets, which are priced on their own layers.
read_sdc constraints/$::env(DESIGN).func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
