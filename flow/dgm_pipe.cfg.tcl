# FLOORPLAN
# The first synthesis gives 1905 um2 of cells, and the SRAMs take 562 um2. At 54% of the
# core that asks for 4567 um2, so the core is 119.988 um by 38.07 um. The core reaches the
# south and east edges, where the SRAMs stand flush. The height leaves a sliver of 5 um above
# the SRAMs, which every wire of the east SRAM must cross.
set die_width 120.528
set die_height 38.61
set core_space {0 0.54 0.54 0}
set sram_gap 6.0
set sram_halo 0.54
set tap_distance 25
set pin_layer_west M4
set pin_layer_north M5
set routing_layers M2-M5

# SCAN
set scan_chains 4
set scan_column 6.0
set scan_not_last {}

# POWER GRID
# M5 straps cross the rows and the SRAMs, whose supply bars run east-west on M4. The rails of the
# blocked rows in the sliver tie the straps over the SRAMs to the rest of the grid.
set grid_pins M5
set grid_straps {{M5 0.12 0.072 5.4 0.3}}
set grid_connects {{M1 M2} {M2 M5}}
set macro_connects {fakeregfile_* {M4 M5}}

# PLACEMENT
set place_density 0.62
