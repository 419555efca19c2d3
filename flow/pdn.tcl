source flow/setup.tcl
source flow/grid.tcl
read_db $build/scan/scan.odb

# POWER GRID
# The core straps of the level's settings. Straps that a level adds after global placement (see
# place.tcl) are not built here.
build_grid $grid_straps

save_stage pdn
