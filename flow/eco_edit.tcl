source flow/setup.tcl
read_db $::env(START)

# NETLIST EDITS
# Spares are joined to the patch's nets in place. No cell is added, moved or removed.
source $::env(EDIT)
file mkdir $build/edit
write_def $build/edit/edit.def
