=====================================
Oryx-DGM digest merger specification
=====================================

The digest merger takes one 256-bit digest record per core cycle from each of
the eight pipes of the switch. It drops every key that was already reported
inside an age window and sends the remaining unique digests to the host DMA in
batches of eight, sorted by timestamp, with one ring per digest type. The block
runs at 1.0625 GHz in ASAP7 and is built at two levels. The partition
``dgm_pipe`` is hardened once and placed eight times (``u_pipe0`` to
``u_pipe7``), and ``dgm_top`` holds the common units and the partitions.

What is seen at the ports and registers, including the exact repeat rule and
the host link, is given in *Oryx-DGM ports and registers*. This note fixes how
the block is built and how we will check it.


Data flow
=========

A record enters its partition at the west edge. The partition registers it,
extracts type, key and timestamp, hashes the key, and looks the key up in the
pipe's own recent-key cache. A record that passes the cache becomes a 128-bit
digest and is written into the partition's digest queue at core rate. The queue
is read at half rate into a two-entry output buffer (head and next), so the top
can take a digest from one partition on every half edge.

In the top, the allocator grants up to two heads per half edge, oldest first
and round robin among equals. The crossbar carries the two digests down the
column to the filter, and a gearbox feeds them to the duplicate filter one per
core cycle. The filter drops a digest whose key it holds inside the window and
inserts every other key. A second gearbox hands the unique digests back to half
rate, where the batch builder sorts each type into batches of eight. The
host-ring port sends each closed batch as 256-bit beats of two digests at the
quarter rate.

Partition units (about 22,000 cells with ``RKC_ENTRIES`` at 24):

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 46

   * - unit
     - module
     - clock
     - function
   * - input stage
     - ``dgm_pipe_input``
     - core
     - registers the record and drives ``pipe_pause``
   * - extractor
     - ``dgm_pipe_extract``
     - core
     - type from record bits [1:0], key and timestamp at the type's byte offsets
   * - hash
     - ``dgm_pipe_hash``
     - core
     - remainder of the key modulo the CRC-32C polynomial, split into index and signature
   * - recent-key cache
     - ``dgm_pipe_cache``
     - core
     - ``RKC_ENTRIES`` entries of key, epoch stamp and staleness counter, compared in parallel, replaced oldest first
   * - digest queue
     - ``dgm_pipe_queue``
     - core write, half read
     - 128 digests in two 128x64 SRAMs, head and next buffer in flops, flop bypass while the queue is empty

Top units (about 17,000 cells):

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 46

   * - unit
     - module
     - clock
     - function
   * - clock and reset
     - ``dgm_clock_reset``
     - core, apb
     - root muxes, phase counter, gate enables, clock gates, reset synchronizers and stages
   * - registers
     - ``dgm_apb_regs``
     - apb, core
     - APB4 slave, handshake into the core domain, configuration and counters
   * - epoch
     - ``dgm_epoch``
     - core
     - 12-bit epoch counter and the staleness step
   * - allocator
     - ``dgm_allocator``
     - half
     - two grants per half edge, age first, tracks each input's head and next
   * - crossbar
     - ``dgm_crossbar``
     - half
     - 8-to-2 mux tree along the column, fills the pipe field
   * - gearboxes
     - ``dgm_gearbox_in``, ``dgm_gearbox_out``
     - half and core
     - two digests per half cycle into one per core cycle, and back through the filter's output FIFO
   * - duplicate filter
     - ``dgm_filter``
     - core
     - 128 sets of 8 ways, keys in eight 128x64 SRAMs, valid, pipe and stamp in two more
   * - batch builder
     - ``dgm_batch_builder``
     - half
     - four types, two buffers of eight per type, payload in six 32x46 SRAMs
   * - host-ring port
     - ``dgm_ring_port``
     - quarter
     - beats, per-ring credits, closing beat, ``DIGESTS_SENT``

The chip holds 8 x 22,000 + 17,000 = 193,000 cells and 8 x 2 + 10 + 6 = 32
SRAM macros. Every SRAM sits behind ``dgm_sram_128x64`` or ``dgm_sram_32x46``,
every clock gate behind ``dgm_clock_gate`` and every synchronizer behind
``dgm_sync``. Every SRAM input comes straight from a register.


Throughput
==========

The rates follow from the clocks, with the half period equal to two core
periods and the quarter period equal to four.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - point
     - rate
     - digests per second
   * - pipe inputs
     - one record per core cycle on each of eight pipes
     - 8.5 G offered
   * - crossbar
     - two digests per half cycle
     - 1.0625 G
   * - duplicate filter
     - one lookup per core cycle
     - 1.0625 G
   * - batch builder
     - one unique digest per half cycle
     - 531.25 M
   * - host-ring port
     - one beat of two digests per quarter cycle (68 Gb/s)
     - 531.25 M

The crossbar and the filter are matched, so the filter can take a digest in
every core cycle whenever the crossbar has two waiting. The batch builder and
the ring port are matched to each other at half the filter rate. When more than
half of the lookups are unique for long, the builder pushes back. The filter's
output FIFO then fills, the filter stops issuing lookups, the crossbar
stops granting, the partition queues fill and ``pipe_pause`` holds the pipes.
No record is lost on the way.

A single pipe can reach the full crossbar share because the head and next
buffer lets the allocator grant the same input on consecutive half edges.
The host link keeps one beat per ring_clk cycle on one ring as long as the DMA
returns credits within the loop stated in *Oryx-DGM ports and registers*
(Credits).

The testbench's sustained run prints two figures. ``filter_per_kcycle`` counts
lookups in 1,000 consecutive core cycles while both crossbar outputs have
digests waiting. ``ring_per_khalf`` counts digests sent on the host link in
1,000 consecutive half cycles of unique traffic with credits returned at once.
Both must reach 1,000.


Latency
=======

We count from the core edge at which the partition's input register takes a
record to the core edge at which the filter registers its hit or miss, with no
other traffic.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - clock
     - core cycles
   * - input register, extractor, hash and cache compare, cache decision
     - core
     - 4
   * - queue bypass into the head register on the next half edge
     - half
     - up to 2
   * - allocation and registered grant
     - half
     - 2
   * - crossbar data down the column into the centre
     - half
     - 2
   * - gearbox into the filter
     - core
     - 1
   * - filter read, compare and decision
     - core
     - 3
   * - total planned
     -
     - 14
   * - limit
     -
     - 18

The four spare cycles are kept for a second wire stage on the crossbar if
placement asks for one. The filter's update bypass lets the next core cycle's
lookup of the same set see the update, so back-to-back lookups add no stall.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 34

   * - clock
     - source
     - period (ps)
     - notes
   * - core_clk
     - port ``core_clk`` through the core root mux
     - 941.176
     - scan_clk replaces it in shift
   * - half_clk
     - half gates on core_clk
     - 1882.353
     - high for the core high phase (25% duty)
   * - quarter_clk
     - quarter gate on core_clk
     - 3764.706
     - high for the core high phase (12.5% duty)
   * - ring_clk
     - ring gate, to port ``ring_clk``
     - 3764.706
     - stops during core reset
   * - apb_clk
     - port ``apb_pclk`` through the APB root mux
     - 10000
     - asynchronous to the others
   * - scan_clk
     - port ``scan_clk``
     - 10000
     - shift only

Phase counter and gates
-----------------------

We divide by gating, not by toggle flops. A 2-bit phase counter on the core
root clock counts up by one at every core edge. It is cleared synchronously
while the staged core reset is asserted and while ``scan_mode`` is 1, and its
reset stage has the same depth as every unit's, so counter and units leave
reset on the same edge. Each gate has its own enable register, all at the same
depth from the counter, so every enable meets the gate's setup at the next
rising edge.

.. list-table::
   :header-rows: 1
   :widths: 18 10 30 18 24

   * - gate
     - count
     - passes the core edge after which
     - during core reset
     - drives
   * - core driver
     - 9
     - always (enable tied 1, kept from optimization)
     - passes
     - ``pipe_core_clk[k]``, ``core_clk_top``
   * - half gate
     - 9
     - phase becomes 0 or 2
     - passes every edge
     - ``pipe_half_clk[k]``, ``half_clk_top``
   * - quarter gate
     - 1
     - phase becomes 0
     - passes every edge
     - ``quarter_clk_top``, which clocks the ring port's registers
   * - ring gate
     - 1
     - phase becomes 0
     - blocks
     - port ``ring_clk`` only

Every gate is the same ICG cell type behind ``dgm_clock_gate``, and every
test-enable pin is driven by ``scan_mode``, so in shift every gate passes
scan_clk. After the core reset is released the counter reads 1, 2, 3, 0 on the
first four edges. The first half edge is therefore the second core edge after
release and the first quarter and ring edge is the fourth. The phase
simulation must show this within 8 core cycles of release and after scan exit.

In the constraints the divided clocks are generated clocks on the gate outputs:
half_clk with ``-edges {1 2 5}`` and quarter_clk with ``-edges {1 2 9}`` of
core_clk, and ring_clk with ``-edges {1 2 9}`` on its output port. Every quarter
edge is a half edge and every half edge a core edge, which is what the
constraints assume. Every path between core, half and quarter registers is a
timed one-core-period path without a multicycle exception, with 30 ps of setup
uncertainty in both directions. The two ends of such a path hang off different
gates, so tree skew lands on it in full. We bound that skew at 80 ps per
register pair.

While the core reset is asserted the internal half and quarter gates pass every
core edge, so every half and quarter register takes its reset. This is safe
because each of those registers takes its reset value through the last gate
before D, the reset path is timed as a one-core-period path, and every SRAM
input comes straight from a register, so no SRAM pin ends a logic path that only
meets the slower period.

Ring gate and the ring port's quarter gate
------------------------------------------

The host DMA must never see a ring_clk edge faster than the quarter rate, so
ring_clk comes from a gate of its own that is closed during core reset. The
ring port's registers, however, must see edges during reset to take their reset
values. They are therefore clocked by the internal quarter gate, which is open
during reset, and only the ``ring_clk`` output comes from the ring gate. Outside
reset both gates pass exactly the same edges, and both sit at the same tap
depth. During a core reset the DMA sees no ring_clk edge, and on the first
ring_clk edge after any reset it samples ``ring_valid`` at 0.

Asynchronous crossings
----------------------

apb_clk is asynchronous to the core. Every APB access is carried into the core
domain by a four-phase request and acknowledge, each passing a ``dgm_sync``. The
address and data holding registers stay stable from the request until the
acknowledge returns, so the core side reads them as quasi-static signals. Their
paths get a datapath-only maximum delay of one core period in place of a clock
relation, because the core side samples them at least two core edges after
they settle. The reset pins feed synchronizers only and are not timed.


Resets
======

Every flip-flop has a synchronous reset or none, because no ASAP7 scan flop has
an asynchronous reset. Each reset pin passes a two-flop synchronizer on its own
root clock and is forced inactive while ``scan_mode`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - reset
     - source
     - path
     - reaches
   * - core reset
     - ``core_rst_n``, low active
     - ``dgm_sync`` on the core root, one root stage, one stage per unit or partition
     - every core, half and quarter register, the phase counter and the gate enables
   * - APB reset
     - ``apb_presetn``, low active
     - ``dgm_sync`` on the APB root
     - the APB side of ``dgm_apb_regs``
   * - link reset
     - core reset and the APB reset seen in the core domain through a ``dgm_sync``
     - staged like the core reset
     - the ring port's credit counters and open-batch flags

The depths in the reset path are 2 synchronizer flops, 1 root stage and 1 unit
stage, so a unit register first sees the reset at the fourth core edge after
the first edge that samples the pin low, and leaves reset equally late after
the release. These depths are to be confirmed by the clock and reset RTL.

What each reset does:

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - state
     - core reset alone
     - APB reset alone
     - both (link reset)
   * - partitions, crossbar, gearboxes, batch builder, ring data path
     - cleared, every record and digest inside is dropped
     - kept
     - cleared
   * - filter sets and cache entries
     - read as empty (staleness counters at 2)
     - kept
     - read as empty
   * - epoch counter
     - 0
     - kept
     - 0
   * - configuration registers and counters (core side)
     - defaults and 0
     - kept
     - defaults and 0
   * - APB handshake and holding registers
     - kept, the access waits
     - cleared
     - cleared
   * - ring credit counters and open-batch flags
     - kept
     - kept
     - 16 credits, no open batch
   * - clocks
     - internal gates open, ring_clk stopped low
     - running
     - as for core reset

A core reset alone lets the host link continue where it stopped. The port
keeps its credits and ends a batch cut short by one closing beat after the
reset (*Oryx-DGM ports and registers*, Host link). At power-up both resets are
asserted, which is a link reset.

Minimum lengths
---------------

The synchronizer and stage depths delay assertion and release by the same
amount, so they set how late the reset acts but not how long it lasts inside.
What the length must cover is the sampling uncertainty of the pin and the
clocks, pipelines and handshakes that have to be cleared.

.. list-table::
   :header-rows: 1
   :widths: 62 19 19

   * - core reset, at ``core_rst_n``
     - core cycles
     - source
   * - pin sampled by an asynchronous synchronizer
     - 1
     - derived
   * - one full quarter period, so every quarter register sees the reset even before the forced gate opening acts
     - 4
     - derived
   * - the one record a pipe may still send after ``pipe_pause`` rises
     - 1
     - derived
   * - derived minimum
     - 6
     -
   * - specified minimum
     - 16
     - covers two more stages and the depths still to be confirmed

.. list-table::
   :header-rows: 1
   :widths: 62 19 19

   * - APB reset, at ``apb_presetn``
     - APB cycles
     - source
   * - pin sampled by an asynchronous synchronizer
     - 1
     - derived
   * - request cleared, seen by the core side, acknowledge dropped (under 4 ns)
     - 1
     - derived
   * - acknowledge back through two synchronizer flops, handshake idle
     - 2
     - derived
   * - specified minimum
     - 4
     -

For a link reset both pins must be low together long enough for the APB reset
to reach the core side while the core reset is still asserted. That path is up
to 3 APB cycles (sampling and synchronizer) and 3 core cycles (second
synchronizer) longer than the core reset's, and the credit counters need one
edge of the result. The derived overlap is therefore 3 APB cycles and 4 core
cycles. We specify an overlap of at least 4 APB cycles plus 16 core cycles,
with both clocks running.


Modes and scan
==============

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - core, half, quarter, apb and ring_clk
   * - shift
     - 1
     - 1
     - scan_clk at both roots and through every gate, resets forced inactive

Only these two modes are timed. Each partition has four scan chains. At the
top, ``scan_in[k]`` enters ``u_pipe<k>.scan_in[0]``, the partition's chains
run in series through ``scan_out[j-1]`` to ``scan_in[j]``, and
``u_pipe<k>.scan_out[3]`` continues through one eighth of the top's own flops
to ``scan_out[k]``. The partition RTL ties its scan outputs to 0 and the flow
stitches the chains by location after the first global placement. Chain
lengths follow from the flop counts of the first synthesis (TBD by first
synthesis).

Entry:

#. Stop core_clk, apb_pclk and scan_clk low. The root muxes are plain 2:1
   clock muxes, so their select must not change while an input is high.
#. Set ``scan_mode`` to 1, then ``scan_en`` to 1.
#. Shift on scan_clk. Every chain shifts together and a load takes as many
   scan_clk cycles as the longest chain has flops.

Exit:

#. Stop scan_clk low, and hold ``core_rst_n`` and ``apb_presetn`` low.
#. Set ``scan_en`` to 0, then ``scan_mode`` to 0, with core_clk and apb_pclk
   still low.
#. Start core_clk and apb_pclk and keep both resets low for at least the link
   reset overlap.
#. Release the resets. The phase check then shows half and quarter on their
   assumed edges within 8 core cycles.

Shifting leaves every flop and SRAM with arbitrary contents, and SRAMs can be
written during shift. A link reset after every scan session restores a defined
state, as at power-up. ring_clk carries scan_clk in shift and can pulse
irregularly until the core reset reaches the gate enables after scan exit.


Floorplan
=========

The die is a rectangle with north-south about 1.8 times east-west. The eight
partitions are stacked along the west edge in pipe order, pipe 0 at the south,
and the top's logic and SRAMs stand in a strip east of them. Sizes are in
whole placement rows (0.27 um) and sites (0.054 um).

Partition
---------

Data flows west to east, from the pipe pins to the two queue SRAMs at the east
end, and the head leaves by pins on the north edge. The partition routes on M1
to M5. The SRAM rules come from
the review of the architecture (Design review of the architecture, R7):

* Both SRAMs stand unrotated (R0), pins facing west, flush with the
  partition's south edge, and the eastern one flush with the east edge.
* A 4.32 um pin-access gap separates the two, and the eastern SRAM's wires
  leave it northward through the sliver above the SRAMs.
* The sliver above the SRAMs and the gap are blocked for placement, apart from
  the tie cells of the eastern SRAM's write mask, which are placed in the gap.
* The western SRAM has a 2.0 um halo on its pin side.
* Every pin to the top is on the north edge, west of the SRAMs, so no pin needs
  a wire past them.
* The M4 supply stripes of an unrotated SRAM cross the M5 straps at right
  angles, which is why no rotated placement is allowed.

The SRAM strip at the east end is 2.00 + 8.36 + 4.32 + 8.36 = 23.04 um wide.

The partition height H follows from three limits, and the last one governs.

* SRAM and escape: 33.6 um of SRAM plus a sliver for the eastern SRAM's 146
  signal nets. M4 and M2 give about 43 horizontal tracks per um, so at 70% use
  the sliver needs 4.9 um and H is at least 38.5 um.
* West pins: 256 data bits, valid and pause at three M4 tracks (0.144 um) take
  37.2 um.
* Top strip: the die width set by the aspect ratio, less the partition width,
  must leave the top strip its minimum of 61.1 um (below). With the first
  estimate of the cell area this needs H of at least 39.96 um.

We take 150 rows (H = 40.50 um), which leaves about 5.6 um of spare width in the
top strip. Each extra row of height widens the top strip by about 2 um,
because the die grows by eight rows while the partition gets shorter.

The width W is the placeable area at 54% start utilization divided by H, plus
the SRAM strip. Utilization counts standard-cell area over the outline less
the SRAM strip. ``RKC_ENTRIES`` is set first, within 16 to 24, to bring the
partition nearest 22,000 cells, and only then is the outline derived and frozen.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - partition outline
     - first estimate
     - first synthesis
   * - ``RKC_ENTRIES``
     - 24
     - TBD by first synthesis
   * - cells
     - 22,000
     - TBD by first synthesis
   * - standard-cell area (um²)
     - 2,489
     - TBD by first synthesis
   * - placeable area at 54% (um²)
     - 4,609
     - TBD by first synthesis
   * - height H (um)
     - 40.50
     - TBD by first synthesis
   * - width W = area / H + 23.04 (um)
     - 136.836
     - TBD by first synthesis
   * - die height and width (um)
     - 370.17 x 205.686
     - TBD by first synthesis
   * - spare top strip width (um)
     - 5.6
     - TBD by first synthesis

The first estimate is the architecture's outline of 140 by 38 um at 54%,
which implies about 0.113 um² per cell.

The partition's pins:

* West edge: ``pipe_data``, ``pipe_valid`` and ``pipe_pause`` on M4 at 0.144 um,
  centred on the edge and level with the matching die pins.
* North edge: ``core_clk`` and ``half_clk`` side by side at the middle, then,
  toward the SRAMs, the resets, the head interface, the ``cfg_*`` inputs and
  the scan pins, about 206 pins on M5.

Die
---

The die height is the stack of partitions and channels plus the south margin.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - um
     - rows
   * - south margin (clock pins, root mux)
     - 5.13
     - 19
   * - 8 partitions of 40.50
     - 324.00
     - 1200
   * - 7 channels between partitions and 1 strip north of pipe 7, 5.13 each
     - 41.04
     - 152
   * - die height
     - 370.17
     - 1371

The die width is 370.17 / 1.8 = 205.65 um, rounded up to 205.686 um (3,809
sites), an aspect ratio of 1.7997. Across the width we have a west margin of
2.16 um, the partition, and the top strip up to the east edge.

Minimum width of the top strip, from the partition's east edge to the die's
east edge:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - um
   * - gap to the partitions
     - 2.16
   * - filter SRAM column, pins east (MY)
     - 8.36
   * - halo
     - 2.00
   * - filter logic, allocator and last crossbar stage
     - 14.00
   * - halo
     - 2.00
   * - filter SRAM column, pins west (R0)
     - 8.36
   * - batch builder logic
     - 10.00
   * - halo
     - 2.00
   * - batch builder SRAM column, pins west (R0)
     - 6.08
   * - ring port registers
     - 4.00
   * - east margin
     - 2.16
   * - minimum
     - 61.12

With the first estimate the strip is 205.686 - 2.16 - 136.836 = 66.69 um wide,
so 5.6 um is spare and goes to the batch builder.

Channels
--------

The channels between partitions, and the strip north of pipe 7, are 5.13 um
wide, against the 10 um allowed. A channel carries the north pins of the
partition south of it, about 206 nets, eastward to the top strip. In 5.13 um it
offers about 106 M4 tracks, 80 M6 tracks and 110 usable M2 tracks, so those
nets use about 70% of it, and the top can also run them on M6 over the
neighbouring partition. Each channel also holds that partition's clock tap (a
core driver, a half gate and their enable registers), its reset stage flops and
its ``cfg_epoch`` register, placed at the middle of the partition's north edge.

Top placement
-------------

* The ten filter SRAMs form two columns of five, each 176 um tall, centred on
  the die's mid-height and facing the filter logic between them.
* The allocator and the last crossbar stage sit between the filter columns at
  mid-height. The crossbar's earlier mux stages run along the west side of the
  strip, north and south of the filter.
* The six batch builder SRAMs form one column, 110.8 um tall, centred on
  mid-height. The ring port's registers stand along the east edge beside them,
  next to the ring pins.
* The APB registers and the clock and reset unit sit at the south end of the
  strip, next to the APB pins.
* SRAMs in the top may be placed R0, MY, MX or R180, never rotated by 90
  degrees, so that their M4 stripes always cross the M5 straps.
* The top routes on M1 to M7 and crosses the partitions on M6 and M7.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - edge
     - pins
     - placement
   * - west
     - ``pipe<k>_data``, ``pipe<k>_valid``, ``pipe<k>_pause`` (2,064)
     - level with partition k, M4
   * - east
     - ``ring_clk``, ``ring_data``, ``ring_valid``, ``ring_id``, ``ring_credit`` (264)
     - mid-height, beside the ring port
   * - south
     - ``core_clk``, ``scan_clk``
     - below the column's centre line
   * - south
     - APB, resets, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (109)
     - below the top strip


Power grid
==========

The static IR limit of 3% per rail is split between the levels because their
drops add. A partition may drop 1.0% (6.3 mV at 0.63 V) from its M5 supply
pins, and the top 2.0% (12.6 mV) from the chip grid's feed points to the
partition pins and its own cells. The chip grid on M8 and M9 is outside both.
Every SRAM counts 2 mW in the analysis (3.2 mA at 0.63 V).

Partition:

* M1 and M2 rails on every row.
* M5 straps, 0.12 um wide, a VDD and VSS pair every 2.16 um. Each 8.36 um SRAM
  is crossed by at least three pairs, which pick up its M4 stripes through
  M4 to M5 vias.
* The supply pins are the full M5 straps, so the top's M6 straps can reach
  them anywhere over the partition.

Top:

* M1 and M2 rails and the same M5 straps in the top strip and channels.
* M6 straps, 0.288 um wide, a pair every 4.32 um, over the whole die, partitions
  included. They take the partitions' M5 pins.
* M7 straps, 0.288 um wide, a pair every 8.64 um, over the whole die, joining M6 to the chip
  grid's M8 at the feed points.

Together the M6 and M7 straps take about 15% and 8% of those layers' tracks
over the partitions. These pitches are starting values, to be set by the first
IR analysis of each level.


Clock tree
==========

The core clock pin and the scan clock pin are on the south edge under the
column's centre line, with the core root mux in the south margin just north of
them. From the mux a buffered trunk on M7 runs north over the column's centre
line to the die's mid-height. From there a binary tree on M6 and M7 feeds two
quarter points, four eighth points and eight taps, one in the channel above the
middle of each partition's north edge, with equal wire and buffers on every
leg. At each tap a core driver and a half gate feed the partition's two clock
pins. The top's own gates take taps of the same depth, and their enables
come through the same number of flops from the phase counter. The quarter gate
and the ring gate stand side by side at one tap beside the ring port, and the
ring gate's output runs straight to the ``ring_clk`` pin. The ring port's data
therefore leaves later than ring_clk by the leaf tree and clock-to-output
delay, which is the safe side for the DMA's hold.

Below each gate the router's tree builder builds the leaf tree with a skew bound
and a latency target, and our script then equalizes the branches. Inside a
partition both trees are built to one latency target, the same in all eight
copies.

Planned insertion delay at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - segment
     - length
     - ps
   * - core_clk pin to root mux output
     - under 5 um
     - 30
   * - trunk to mid-height
     - 180 um
     - 130
   * - three binary levels to a tap
     - 161 um
     - 120
   * - gate
     -
     - 45
   * - leaf tree
     -
     - 190
   * - total
     -
     - 515

This leaves 80 ps against the 595 ps core limit and 199 ps against the 714 ps
limit of the divided clocks. The skew targets are 80 ps per clock within a
level, 100 ps for core across the hierarchy, and 80 ps launch to capture on
every register pair between ratios at both corners.

The constraints set no separate slew limit on clock paths. The pipe ports count
their 420 ps from the mean clock arrival at the port registers, so insertion
delay cancels, and those registers must stay within the port-skew window of
that mean.


Vt and sizing
=============

* Flops, clock gates, clock buffers and the root muxes use LVT.
* Logic is synthesized on LVT. SLVT is allowed where timing needs it, at most
  25% of the cells of each level, counted by our own script on the final
  netlist.
* Synthesis keeps every register (no merging of constant or equal registers)
  so that the netlist can be checked against the RTL register by register.
* The always-enabled core drivers are kept from optimization so that every
  branch passes through the same cell type.
* Hold is fixed at the fast corner with delay cells, never on clock paths.


Verification plan
=================

The specification and the reference model come first. The self-checking
top-level testbench is written from this specification by an engineer other
than the RTL's author, and it checks every digest on the host link against the
model. The tests below are keyed to the cases of *Oryx-DGM design review*.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - test or run
     - case
     - pass rule
   * - ``cache_window``
     - R1
     - a quiet pipe with four long-lived keys is re-reported once per window, count equal to the model's
   * - ``one_pipe_rate``
     - R2
     - one and then two pipes at full unique rate reach the crossbar share, and one pipe at one unique record per 3 core cycles stays within 18 cycles
   * - ``filter_stale_set``
     - R3
     - after a set is idle for over 4,096 epochs, a new key followed next cycle by the old key both miss
   * - ``phase_reset``
     - R4
     - across a mid-traffic core reset no ring_clk period is shorter than the quarter period, and half and quarter rise on the assumed edges within 8 core cycles
   * - ``core_reset_credits``
     - R5
     - with ring 2's credits used up, a core reset alone leaves beats after release within the credits
   * - ``core_reset_filter``
     - R6
     - keys seen just before a core reset miss afterwards, and the four-state run from power-up has no X at the filter's outputs
   * - partition first global route
     - R7
     - no overflow beside the SRAMs, congestion map kept with the run
   * - ``ring_interleaved``
     - R8
     - timestamps 10, 30, 20, 40, 50, 70, 60, 80 still give 1,000 digests per 1,000 half cycles
   * - partition first clock tree
     - R9
     - pipe port setup and hold slack reported at SS and FF
   * - sign-off clock check
     - R10
     - derived periods within the limits' ceilings
   * - first synthesis count
     - R11
     - ``RKC_ENTRIES`` set before the outline is derived
   * - ``ring_port_reset``
     - review case (a)
     - after a core reset alone the ring port's outputs hold their reset values in four states, and the first ring_clk edge sees ``ring_valid`` at 0
   * - ``sort_wrap``
     - review case (b)
     - a batch whose timestamps span the 32-bit wrap arrives in signed-difference order

Further tests, from the requirements and from *Oryx-DGM ports and registers*:

* ``hash_examples``: the worked hash and extraction examples, offsets that
  wrap past byte 31.
* ``reset_core``, ``reset_apb``, ``reset_link``: each reset alone and both
  together in mid-traffic, followed by an access in the first cycle each port
  allows.
* ``reset_minimum``: each reset at its minimum length, alone and together,
  from a random start state, started in each core cycle of a quarter period and
  in each cycle of an APB handshake.
* ``closing_beat``: a batch cut short on the link by a core reset ends with one
  closing beat on its ring.
* ``same_set``, ``same_key``, ``config_in_flight``, ``credit_same_edge``,
  ``batch_timeout_full``, ``batch_buffers_busy``: the simultaneous cases of
  *Oryx-DGM ports and registers*, one test each.
* ``apb_map``: reset values, access types, byte strobes, slave errors.
* ``sustained``: the sustained workload that prints the two throughput figures
  and writes the activity for power analysis.
* Scan shift simulation through every chain, the four-state check that no
  control output is unknown after reset, and the phase simulation.
* Our scripts measure insertion delay, skew, crossing skew, utilization, SLVT
  share, IR drop per level and latency, each against the limit stated here.
