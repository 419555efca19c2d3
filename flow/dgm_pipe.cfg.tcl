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
# Each chain ends on a lockup latch, because the next stage at the top stands on another branch.
set scan_chains 4
set scan_column 6.0
set scan_not_last {}
set scan_lockup DLLx1_ASAP7_75t_L
set scan_end_lockup 1

# POWER GRID
# M5 straps cross the rows and the SRAMs, whose supply bars run east-west on M4. The rails of the
# blocked rows in the sliver tie the straps over the SRAMs to the rest of the grid.
set grid_pins M5
set grid_straps {{M5 0.12 0.072 5.4 0.3}}
set grid_connects {{M1 M2} {M2 M5}}
set macro_connects {fakeregfile_* {{M4 M5}}}
set macro_straps {}

# PLACEMENT
set place_density 0.62

# SPARE CELLS
# Seven columns and three rows of clusters over the rows west of the SRAMs, so that every cell
# lies within 20 um of a whole cluster. Each cluster holds a flop on each clock.
set spare_mix {INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2
               XOR2x1_ASAP7_75t_L 1 XNOR2x1_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1
               AO22x1_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 2}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_clocks {core_clk half_clk}
set spare_regions {{0 0 94.8 38.07 7 3}}
set spare_half_width 1.5
set spare_search 30.0
set spare_min_gap 6.0

# PORT BUFFERS
set port_buffer BUFx2_ASAP7_75t_L

# CLOCK TREE
# Both trees take LVT buffers and are priced on M5, where their trunks run. The buffer that
# clocks each SRAM stands just west of its clock pin, and those that delay the earlier tree
# just inside the north edge below the clock pins.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set sram_clock_offset 1.0
# The SRAM models ask 50 ps of hold at every corner. Fed one level above the leaves, each SRAM
# clock comes about 20 ps ahead of its registers, and the SRAM inputs have over 500 ps of setup.
set sram_clock_lift 1
set clock_pad_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_pad_depth 2.0

# TIMING REPAIR
# Hold keeps 10 ps in hand for the neighbours and wires that a flat run of the top adds. The
# pipe inputs' budget of the constraints is repaired 150 ps short, because the top's delay cells
# for their hold need 60 ps of setup room in the view, and the type bits' decode ahead of the
# input registers left the top less than that once the spares had changed the repair.
set setup_margin 10
set hold_margin 10
set pipe_input_budget 440
set pipe_input_room 150
# Hold repair alone takes the delay cells, which give the most delay for their area.
set hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_at_macros BUFx2_ASAP7_75t_L

# PIPE INPUT HOLD
# The partition alone repairs the pipe inputs' hold, against the budget between the levels in
# the constraints. Their port buffers are delay cells, which give each input about 20 ps of it
# without a further cell.
set pipe_input_port_buffer HB4xp67_ASAP7_75t_L

# ROUTING
# Pin access takes its share of M2 and M3. M4 and M5 keep more of their tracks, since the
# horizontal wires of the east SRAM cross the sliver on M4 and M2.
set clock_routing_layers M4-M5
set routing_adjustments {M2-M3 0.25 M4-M5 0.15}

# FINISH
# Each threshold flavour takes fillers of its own.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
