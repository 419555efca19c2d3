# FLOORPLAN
# Eight partitions of 120.528 um by 38.61 um stand in a column one every 43.2 um, which leaves a
# 4.59 um channel north of each. The step is a multiple of both the row height and the M4 pitch,
# so every copy's pins fall on the top's tracks. West of the column a strip of 4.32 um holds the
# pipe ports' buffers, and its width is a multiple of the site and the M5 pitch. The die width
# follows from the aspect ratio of 1.8, on the M5 pitch.
set die_width 192.24
set die_height 345.6
set core_space {0 0 0 0}
set port_column 4.32
set partition_step 43.2
set macro_halo 1.0
set filter_channel 20.0
set filter_sram_gap 3.0
set batch_sram_gap 1.0
set batch_sram_margin 2.0
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set routing_layers M2-M7

# SCAN
# Each chain runs from a partition's last chain to a scan output.
set scan_chains 8
set scan_column 6.0
set scan_not_last {*_sync.meta*}
set scan_lockup DLLx1_ASAP7_75t_L
set scan_end_lockup 0

# POWER GRID
# M5 straps over the top's own rows and SRAMs, M6 and M7 over everything, the partitions joined
# from their M5 pins. The M6 to M7 vias are spread out, as the deck's via spacing asks. Each M6
# pair stands 1.9 um clear of the partitions' north edges, whose pins need the layer free above
# them.
set grid_pins M7
set grid_straps {{M5 0.12 0.072 5.4 0.3} {M6 0.288 0.096 5.4 2.7} {M7 0.544 0.192 10.8 1.0}}
# The six batch SRAMs at the east edge and the strip of cells east of them draw their current
# along M7. The core pair over the column's west part carried it alone, and with the chip's M8
# straps every 21.6 um it dropped 2.7% there. Two more pairs stand over the column's east half
# and over the strip, 2.7 um apart. They are built after global placement, which they would
# otherwise move as a whole (see place.tcl).
set grid_straps_after_placement {{M7 0.544 0.192 2.7 187.336 2}}
set grid_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7 -cut_pitch 0.078}}
set macro_connects {fakeregfile_* {{M4 M5} {M5 M6}} dgm_pipe {{M5 M6}}}
# An SRAM takes its current through thin M4 bars, so straps of its own cross it every 1.08 um,
# where the core straps left a batch SRAM with one pair.
set macro_straps {fakeregfile_* {M5 0.12 0.072 1.08 0.54}}

# PLACEMENT
set place_density 0.55

# SPARE CELLS
# Clusters along the port buffers' strip, in each channel north of a partition, and on a grid
# east of the partitions, so that every cell lies within 20 um of a whole cluster. In the strip a
# cluster is one column of cells next to the partitions, so that the pipe ports' buffers and
# delay cells keep their rows at the west edge. Ten cells a cluster keep the spares under 3% of
# the placed cells.
set spare_mix {INVx2_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 1
               XOR2x1_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1
               SDFHx1_ASAP7_75t_L 1}
set spare_tie TIELOx1_ASAP7_75t_L
# Spare flops hang on the core, half and quarter gates and on the APB root mux, each clock's near
# its own registers. They are chosen 3 um inside the 20 um reach, which leaves room for the
# legalization of the registers and of the cluster. A cluster with a second flop has one NAND2
# less.
set spare_clocks {u_clock_reset.u_core_top_gate.u_icg/GCLK u_clock_reset.u_half_top_gate.u_icg/GCLK
                  u_clock_reset.u_quarter_top_gate.u_icg/GCLK u_clock_reset.u_apb_mux.u_and_or/Y}
set spare_flop_reach 17.0
set spare_flop_yields NAND2x1_ASAP7_75t_L
set spare_regions {
                   {3.0 0 4.32 345.6 1 16 column}
                   {4.32 38.61 124.848 43.20 4 1}
                   {4.32 81.81 124.848 86.40 4 1}
                   {4.32 125.01 124.848 129.60 4 1}
                   {4.32 168.21 124.848 172.80 4 1}
                   {4.32 211.41 124.848 216.00 4 1}
                   {4.32 254.61 124.848 259.20 4 1}
                   {4.32 297.81 124.848 302.40 4 1}
                   {4.32 341.01 124.848 345.60 4 1}
                   {124.848 0 192.24 345.6 4 24}
}
set spare_half_width 0.6
set spare_search 30.0
set spare_min_gap 6.0

# PORT BUFFERS
# The pipe ports' buffers start past the end caps at the west edge.
set port_buffer BUFx2_ASAP7_75t_L
set port_buffer_inset 0.216

# CLOCK TREE
# Each partition's core driver and half gate stand in the channel north of the partition, this
# far above its clock pins, so that both partition clock wires stay short. The trees take LVT
# buffers and are priced on M5, where the leaf trunks run.
set tap_height 1.35
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# The plan holds the launch-to-capture skew between ratios to 40 ps, which two trees meet only
# with each tree's registers within about 20 ps. Bound at 30 ps, the core and half trees spread
# their registers over 36 ps each at SS and the crossings read 57.6 ps; at 20 ps, 39.5 ps.
set clock_max_skew 20
# The trunk runs 2 um east of the partitions, with two repeaters between the root mux and its
# middle.
set trunk_offset 2.0
set trunk_repeaters 2
set sram_clock_offset 1.0
# The SRAM models ask 50 ps of hold at every corner. Fed one level above the leaves, each SRAM
# clock comes about 20 ps ahead of its registers, and the SRAM inputs have over 500 ps of setup.
set sram_clock_lift 1
set clock_pad_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# At the fast corner the top's core mean, counted at the middle of its early and late arrivals,
# stands at most this far before the latest partition register that the partition's view gives.
# The partitions' pipe input registers then come about 15 ps earlier against the top's late mean
# than that register does, within the 15 ps that the hold budget between the levels allows.
set top_core_lead 15

# TIMING REPAIR
set setup_margin 10
set hold_margin 10
# Hold repair alone takes the delay cells, which give the most delay for their area.
set hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_at_macros BUFx2_ASAP7_75t_L

# ROUTING
# The trunk runs on M6 and M7, the only layers that cross the partitions.
set clock_routing_layers M6-M7
set routing_adjustments {M2-M3 0.25 M4-M7 0.15}

# FINISH
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
