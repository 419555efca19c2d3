===========================
Oryx-DGM integration notes
===========================

The merger is one hard block of 192.24 um east-west by 345.6 um north-south.
The pipe ports are on its west edge, the host link is on its east edge, and
APB, clocks, resets and scan are on its south edge. Inside, eight copies of the
partition ``dgm_pipe`` (120.528 um by 38.61 um) stand in a column one every
43.2 um from the south edge, pipe 0 lowest, 4.32 um east of the west edge. The
top's own logic and its 16 SRAMs fill the strip east of them. The top routes on
M1 to M7, a partition on M1 to M5, and M8 and M9 are left to the chip grid.
There is one supply, VDD and VSS, with no power gating.

Port protocols, budgets and registers are in *Oryx-DGM ports and registers*.
Clocking, resets and modes inside the block are in *Oryx-DGM digest merger
specification*. These notes give what the chip needs around the block.


Pins
====

Every pin is on the west, east or south edge, and the north edge has none. The
west pins are placed by rule, level with the partitions' own pins, so that each
wire runs straight through its port buffer. The east and south pins are placed
by the pin placer inside the regions below, which fixes their order for each
layout. The positions in the west table come from the partition floorplan
built from commit 754c374 (``make floorplan-pipe``), whose RTL and flow are
those of the signed-off layouts of 1b553a1.

West edge, 2,064 pins:

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - pins, for each pipe k from 0 to 7
     - layer
     - position (y from the south edge)
   * - ``pipe<k>_data[255:0]``
     - M4
     - bit order from the south, bit i at 43.2 k + 3.564 + 0.096 i um, one pin
       on every second M4 track
   * - ``pipe<k>_pause``
     - M4
     - 43.2 k + 28.140 um, next above ``pipe<k>_data[255]``
   * - ``pipe<k>_valid``
     - M4
     - 43.2 k + 28.236 um, the northmost pin of pipe k

Each pipe thus occupies a band of 24.7 um, from 43.2 k + 3.56 um to
43.2 k + 28.24 um, and the bands of neighbouring pipes are 18.5 um apart.

East edge, 264 pins:

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - pins
     - layer
     - position
   * - ``ring_clk``, ``ring_data[255:0]``, ``ring_valid``, ``ring_id[1:0]``,
       ``ring_credit[3:0]``
     - M4
     - y from 119.9 um to 225.7 um, beside the batch SRAM column, in the pin
       placer's order

South edge, 111 pins:

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - pins
     - layer
     - position
   * - ``core_clk``, ``apb_pclk``, ``scan_clk``
     - M5
     - x from 125.8 um to 191.2 um, below the top strip, in the pin placer's
       order. The core and APB root muxes stand at their clock pins.
   * - ``core_rst_n``, ``apb_presetn``
     - M5
     - as above
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``, ``apb_pprot[2:0]``,
       ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - M5
     - as above
   * - ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - M5
     - as above

The exact shapes of every pin are in the LEF of the hand-off. On a built
layout the DEF lists each pin with its layer, rectangle and placed centre in
database units of 1 nm::

    awk '/^PINS/,/^END PINS/' build/dgm_top/finish/finish.def
    awk '/^PINS/,/^END PINS/' build/dgm_pipe/finish/finish.def

Partition pins
--------------

The partition is delivered with views of its own. Its pins to the top leave
the north edge into the channel above it. Positions are from the same floorplan
as above.

.. list-table::
   :header-rows: 1
   :widths: 14 38 8 40

   * - edge
     - pins
     - layer
     - position
   * - west
     - ``pipe_data[255:0]``, ``pipe_pause``, ``pipe_valid`` (258)
     - M4
     - in that order from the south, y = 3.564 um to 28.236 um, one every
       0.096 um
   * - north
     - ``core_clk``, ``half_clk``
     - M5
     - x = 60.204 um and 60.396 um, under the partition's clock tap
   * - north
     - ``scan_in``, ``scan_en``, ``cfg_*``, ``core_rst``
     - M5
     - x = 1.07 um to 43.6 um, in the pin placer's order
   * - north
     - ``head_valid``, ``next_valid``, ``head_digest``, ``head_pop``,
       ``half_rst``, ``scan_out``
     - M5
     - x = 78.8 um to 91.8 um, west of the queue SRAMs, in the pin placer's
       order

Drivers and loads
-----------------

The constraints and timing views assume these drivers and loads at the
block's pins.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - ports
     - driver
     - load
   * - ``core_clk``, ``apb_pclk``, ``scan_clk``, ``pipe<k>_data``,
       ``pipe<k>_valid``, ``ring_credit``
     - BUFx4
     -
   * - ``core_rst_n``, ``apb_presetn``, APB inputs, ``scan_mode``,
       ``scan_en``, ``scan_in``
     - BUFx2
     -
   * - ``pipe<k>_pause``, ``ring_clk``, ``ring_data``, ``ring_valid``,
       ``ring_id``
     -
     - 10 fF
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``scan_out``
     -
     - 5 fF


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 24 50

   * - pin
     - edge
     - rate
     - must run
   * - ``core_clk``
     - south, in
     - 1.0625 GHz at most (941.176 ps)
     - in func, and through every reset
   * - ``apb_pclk``
     - south, in
     - 100 MHz at most, asynchronous to core_clk
     - in func, and through every reset
   * - ``scan_clk``
     - south, in
     - 100 MHz at most
     - in shift only, held low otherwise
   * - ``ring_clk``
     - east, out
     - core_clk divided by 4
     - driven by the block, stopped low during a core reset

The constraints assume a 50% duty cycle at every clock pin. The half and
quarter clocks inside, and ring_clk, are single core high phases, so a
narrower core high phase narrows them too.

Every reset in the block is synchronous, so a reset does nothing while its
clock is stopped. Both clocks must therefore run during every reset, the core
clock during an APB reset too, because the link reset is formed in the core
domain. Each clock pin meets a root mux selected by ``scan_mode``, built from an
AND-OR cell, which is not glitch free. Change ``scan_mode`` only while
core_clk and scan_clk are both low.

The chip's core clock tree ends at the ``core_clk`` pin. Inside, the block's
own trunk and trees add the insertion delays below, and port budgets count
from the mean clock arrival at the port registers, not from the pin. The chip
therefore balances the pipes' and the APB master's port flops against the
timing views, whose arcs are taken from the routed layout with its clock
trees. Figures at the slow corner, from ``make check-clocks-top`` in
the release 1.6 run (``make release`` on commit 395623b, run record *Resets of
release 1.6*):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - from the core_clk pin
     - measured
     - limit
   * - core_clk insertion, top registers and partition registers
     - 495.0 and 460.3 ps
     - 595 ps
   * - half_clk and quarter_clk insertion
     - 491.1 and 495.6 ps
     - 714 ps
   * - ring_clk at its pin
     - 263.7 ps
     - 714 ps

ring_clk
--------

``ring_clk`` is a forwarded clock in both modes. In functional mode it is the
quarter clock, from the ring gate in the block through the port buffer to its
pin; the hand-off constraints generate it from core_clk at the ring gate's
clock input with the quarter edges, so that a timer counts the tree ahead of
the gate in its arrival at the pin. The ring port's registers run on a separate quarter gate that passes
exactly the same edges outside reset. In shift mode the ring gate passes the
scan clock by its test enable, so ring_clk is scan_clk forwarded the same way.
The host link's data, valid, ring ID and credits are timed against ring_clk at
the block's pin in functional mode, and the DMA samples on the rising edge. In
shift mode they are timed against scan_clk like every other data port.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ring_clk at its pin
     - from
     - slow corner
     - fast corner
   * - functional mode
     - core_clk pin
     - 263.7 ps
     - 155.5 ps
   * - shift mode
     - scan_clk pin
     - 291.3 ps
     - 170.3 ps

The figures come from ``make check-clocks-top`` in the release 1.6 run. In
functional mode the pin comes 223 to 232 ps ahead of the top's quarter
registers' clock at the slow corner and 135 to 141 ps at the fast one, so the
block's own ring outputs meet their hold at the pin without delay cells.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - at the block's pins
     - value
   * - ring_clk period
     - 3764.706 ps, four core periods
   * - ring_clk high time
     - one core high phase, 470.588 ps at a 50% core_clk
   * - ``ring_data``, ``ring_valid``, ``ring_id``
     - launched on one rising edge, settled at the pin at least 1.70 ns before
       the next, held for 0 ns after it
   * - ``ring_credit``
     - launched by the DMA on a rising edge, must reach the pin within 1.50 ns
       of that edge at the pin, and must not change before it

The DMA side of this timing:

* Route ring_clk beside the bus to the DMA with matched delay, since both
  budgets count at the block's pins. The 1.50 ns for the credits covers the
  ring_clk wire out, the DMA's clock-to-output and the credit wire back.
* The block guarantees only 0 ns of hold at its pins. A DMA input flop with a
  positive hold time needs its data path longer than its ring_clk path by at
  least that time.
* The DMA's input flops must accept the 470.588 ps high pulse.
* ring_clk stops low from the fifth core edge after the first one that samples
  ``core_rst_n`` low and restarts at the eighth core edge after the first one
  that samples it high. ``ring_valid`` is 0 at the restarting edge. In func it
  never runs faster than the quarter rate (smallest period 4 core cycles in
  ``make phase``, commit 0d9076d).
* In shift it carries scan_clk, and the ring outputs and credits keep 2.0 ns
  budgets against the scan clock like the other data ports. After scan exit it
  can pulse irregularly until the core reset takes hold. Keep the DMA's ring
  port in reset across scan.


Resets
======

Both reset pins are asynchronous, low active, and synchronized inside, so they
may be asserted and released at any time against the clocks. Each pin feeds
only its synchronizer. The minimum lengths are derived in *Oryx-DGM digest
merger specification* (Resets), and every reset run of the testbench uses
them.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - reset
     - pins
     - minimum, clocks running
   * - core reset
     - ``core_rst_n`` low
     - 16 core cycles
   * - APB reset
     - ``apb_presetn`` low
     - 4 APB cycles and at least 8 core cycles
   * - link reset
     - both low together
     - overlap of 4 APB cycles plus 16 core cycles

These sequences are allowed, at any point in traffic:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - sequence
     - what to do
   * - power-up
     - Start core_clk and apb_pclk with both resets low. Hold both low together
       for at least the link reset overlap, then release in either order. The
       credit counters start at 16 per ring.
   * - core reset alone
     - Hold ``core_rst_n`` low for at least 16 core cycles. Configuration
       returns to its defaults, so rewrite it after the release. The host link
       keeps its credits and may send one closing beat (Host DMA).
   * - APB reset alone
     - Hold ``apb_presetn`` low for at least 4 APB cycles and 8 core cycles.
       Configuration, counters and traffic are untouched. An access cut by the
       reset must be repeated.
   * - link reset
     - Both resets low together, as at power-up. Reset the DMA's ring port in
       the same window, because the link has no reset of its own. Resets that
       do not overlap are each a reset alone, however short the gap.
   * - after scan
     - The exit sequence (Scan) ends in a link reset.

After the core reset is released, ``pipe_pause`` falls at the fifth core edge
after the first one that samples ``core_rst_n`` high, and the first record can
be accepted at the seventh. ring_clk restarts at the eighth. An APB access
that the core side has not performed when its reset takes hold waits, with
``apb_pready`` low, until it leaves reset. One that it has performed completes
with its result, and the reset then sets the registers to their defaults. An access normally has 3 wait states, or 4 when it follows the previous
one directly.


Host DMA
========

The DMA's side of the credit link:

* After a link reset the block holds 16 credits per ring, so the DMA needs
  buffer space for 16 beats on each ring.
* It returns one credit of ring r by driving ``ring_credit[r]`` at 1 for one
  ring_clk edge, once for every beat of ring r that it has freed. It never
  returns more credits than it has taken beats.
* For the credits to hold back no beat, each credit must come back within
  14 edges of the beat.
* Batches leave in the order they closed, and a ring without credits stalls
  every ring. Return credits on each ring independently.
* The last bit (bit 0 of a digest) marks the end of each batch. A partial batch
  with an odd count pads the upper half of its last beat with zeros.
* After a core reset alone the block keeps its credits and may send one closing
  beat on the ring whose batch was cut short. It has ``ring_id`` r, the last
  bit of the first digest at 1 and that digest's type field at the inverse of
  r. The DMA ends the cut batch there and discards the beat.
* A beat that the block had launched when ring_clk stopped is never taken, and
  its credit stays with the block. The DMA counts only the beats it took.


Scan
====

Scan has one timed mode, shift (``scan_mode`` and ``scan_en`` both 1), at
100 MHz. A capture with ``scan_en`` at 0 in scan mode is not a timed mode, and
no test patterns beyond shifting were made or checked. There are eight chains,
``scan_in[k]`` to ``scan_out[k]``, all on the south edge.

* Chain k enters partition k at ``u_pipe<k>.scan_in[0]``, runs through that
  partition's four chains in series and then through one eighth of the top's
  own flops to ``scan_out[k]``.
* Every chain is clocked by scan_clk through both root muxes and through each
  clock gate's test-enable pin, so all chains shift together.
* ``scan_in`` and ``scan_out`` have 2.0 ns budgets against scan_clk, as every
  other port has in shift.
* Lockup latches (DLLx1, open while their clock is low) join a chain's clock
  branches, and every partition chain ends on one, so a partition's
  ``scan_out`` changes on the falling edge. The top's ``scan_out`` ports come
  from flops through port buffers and change after the rising edge.
* Scan flops have an inverting output only, so a chain comes out inverted or
  true according to the parity of its stages. ``make check-scan-top`` prints
  which, chain by chain.
* In func, ``scan_out`` follows the functional state of its last flop and
  toggles. Nothing may rely on it outside shift.

Chain figures of the routed layouts of the release 1.6 run. The chain lengths are those
that ``make check-scan-pipe check-scan-top`` shifted through, and the latch
counts are those of the placement stage's log.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - chains, routed layouts
     - value
   * - flops per partition
     - 3,168 in four chains of 792
   * - top's own flops
     - 8,250 in eight shares of 1,031 (1,032 on chains 3 and 7)
   * - chain k, from ``scan_in[k]`` to ``scan_out[k]``
     - 4,199 flops (4,200 on chains 3 and 7)
   * - lockup latches per partition
     - 1 between branches, 4 at chain ends
   * - lockup latches in the top's own shares
     - 15 between branches
   * - scan_clk cycles per load
     - 4,200, 42.0 us at 100 MHz
   * - spare flops, on no chain
     - 42 per partition, 176 in the top

In the top's sign-off on the same layouts, shift mode has setup +4.37 ns and
hold +22.8 ps at SS and +8.3 ps at FF (run record *Resets of release 1.6*).

Entry:

#. Stop scan_clk low.
#. In a low phase of core_clk, set ``scan_mode`` and ``scan_en`` to 1.
#. Shift on scan_clk.

Exit:

#. Stop scan_clk low, and pull ``core_rst_n`` and ``apb_presetn`` low.
#. In a low phase of core_clk, set ``scan_en`` and ``scan_mode`` to 0.
#. Keep both resets low, with core_clk and apb_pclk running, for at least the
   link reset overlap, then release them.

What the tester must hold:

* In shift, ``scan_mode`` and ``scan_en`` at 1 throughout. The resets are
  forced inactive inside, and the functional inputs do not reach the chains,
  but every data port is timed against scan_clk, so the tester may drive and
  read any of them on that clock. ring_clk is a clock there, which the tester
  does not read.
* In func, ``scan_mode`` and ``scan_en`` at 0, ``scan_in`` steady and scan_clk
  low.
* The pipes, the APB master and the DMA's ring port idle or in reset across
  the whole session, because every output, ``ring_clk`` included, toggles with
  shifted data.

Shifting leaves every flop and SRAM with arbitrary contents, since the SRAMs
can be written during shift. The exit therefore ends in a link reset, which
restores the state of power-up.


Power
=====

The block has one supply, VDD and VSS, for cells and SRAMs alike. Timing is
signed off at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), and
the static drop is analyzed at TT with the power of the testbench's workload.
The top's supply pins are its M7 straps, 0.544 um wide: a VDD and VSS pair
every 10.8 um across the die width and two more pairs over the batch SRAM
column at the east edge, 20 pairs in all. A partition's supply pins are its M5
straps, which the top's M6 straps take.

The sign-off power of the block is 279.3 mW at the workload's activity in
the release 1.6 run (``make release`` on commit 395623b, run record *Resets of
release 1.6*), with each partition counted at its own run's figure and each
SRAM at its typical view's figure for that activity plus the 2 mW a macro that
the sign-off limits add (5.0 mW a batch SRAM, 7.85 mW a filter SRAM). That is
about 0.40 A a rail at 0.70 V.

Chip grid
---------

The top needs the chip's M8 straps every 21.6 um or closer, at any phase. At
each M8 line the chip supplies both rails, and each M8 strap has a via stack
onto every M7 strap of its own net that it crosses. ``make feed-points`` writes
the feed points of each phase from the top's power grid, 320 a rail at
21.6 um, at the middle of each M7 strap (VSS at x = 1.0 um and every 10.8 um,
and at 187.336 and 190.036 um, VDD 0.736 um east of each). A line on an edge
of the die is taken to feed nothing, since it may stand half outside the
block, so the phase from y = 0 um has 300 points a rail. The analysis treats
each feed point as an ideal source, so the drop in the chip grid down to the
M7 vias is not in these figures. The four phases stand 5.4 um apart. The
phases halfway between them were run once for information, on the development
build of commit c44d33d: 1.33% and 1.32% from y = 2.7 um, 1.37% and 1.29%
from 8.1 um, 1.36% and 1.35% from 13.5 um, and 1.34% and 1.31% from 18.9 um
(VDD and VSS). The one from 8.1 um reads 1.3749% on VDD at a partition's
supply pin, 0.007 points above the sign-off phase.

The top's drop at each phase, in the release 1.6 run (``make release`` on
commit 395623b):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - chip M8 lines
     - VDD
     - VSS
   * - every 21.6 um from y = 0 um (the top's sign-off)
     - 1.31%
     - 1.37%
   * - every 21.6 um from y = 5.4 um
     - 1.36%
     - 1.33%
   * - every 21.6 um from y = 10.8 um
     - 1.37%
     - 1.36%
   * - every 21.6 um from y = 16.2 um
     - 1.32%
     - 1.34%
   * - every 10.8 um from y = 5.4 um
     - 0.94%
     - 0.87%

The phase is measured from the block's south edge. The worst point at 21.6 um
is a batch SRAM at the east edge, 9.6 mV below its feed points, but for VDD
from y = 5.4 um (a clock buffer beside the column, 9.5 mV), and at 10.8 um a
partition's supply pin. Up to release 1.4 the column had one
M7 pair and the top dropped 2.58% to 2.87% at 21.6 um, so it needed M8 every
10.8 um (run record *Chip M8 straps every 21.6 um*).

Shares of the drop
------------------

The 3% limit per rail is shared out between the levels, because their drops
add. Percentages are of the typical corner's 0.70 V.

.. list-table::
   :header-rows: 1
   :widths: 16 40 12 32

   * - level
     - span
     - share
     - worst drop, VDD and VSS
   * - chip grid
     - bumps to the feed points on the top's M7
     - the chip's own
     - not analyzed here
   * - top
     - feed points to the partitions' M5 pins and the top's own cells
     - 2.0% (14 mV)
     - 1.37% and 1.37% with M8 every 21.6 um at the worst phase, at a batch
       SRAM by the east edge
   * - partition
     - its M5 pins to its cells and SRAMs
     - 1.0% (7 mV)
     - 0.28% VDD and 0.29% VSS

The figures come from the sign-off runs of the release 1.6 run. A cell inside a
partition therefore sees at most 1.37% + 0.29% = 1.66% below the feed points.
These rest on the SRAMs' typical-only view, so they are estimates.


Chip floorplan
==============

What the block needs from the chip's floorplan:

* The outline placed unrotated (R0). The pins, the feed points and every
  analysis are for that orientation.
* The pipes' port logic west of the block, level with each pipe's band, the
  DMA's ring port east of it level with y = 119.9 um to 225.7 um, and the
  clock source, APB master and test access south of it, level with
  x = 125.8 um to 191.2 um. The north edge carries no pins.
* No chip cell, wire or fill inside the outline on M1 to M7. The LEF
  obstructs every layer that the block uses. The block's rows, end caps and
  west port buffers reach its edges, so the chip keeps its own cells out of a
  halo of its choice around the outline.
* M8 and M9 over the block for the chip grid, with the M8 straps and via
  stacks of Chip grid. The block has no shape on M8 or M9.
* The block's extraction sees nothing above M7, so chip wires on M8 or M9
  over it add coupling that its SPEF and timing views do not carry. The block
  carries filler cells but no metal fill, and fill added inside the outline is
  not in its SPEF either.
* ring_clk routed beside the ring bus (ring_clk).


Estimates
=========

The SRAM macros have a typical view only. The timing at SS and FF uses that
view with twice the derate (10%), and IR and power take each macro's power
from that view at the workload's activity. These figures rest on it and are
estimates:

* setup and hold on every path into or out of an SRAM, at both levels
* the clock figures that include SRAM clock pins, such as the partition's half
  skew of 6.3 ps (run record *Hold cells of release 1.3*)
* the block's power of 279.3 mW and every IR drop in Power
* the Liberty views at SS and FF wherever an SRAM lies inside an arc


Hand-off views
==============

``make handoff`` builds the views of each level from its finished database,
one folder a level (``build/handoff/dgm_top`` and ``build/handoff/dgm_pipe``),
and ``build/handoff/MANIFEST`` names the release and lists every file with its
sha256 checksum, the commit it was built from (marked if the tree had changes)
and the sign-off run of each level with its verdict. Files of the top carry
the prefix ``dgm_top``, those of the partition ``dgm_pipe``. ``make release``
runs the whole sign-off with the release bars, then ``make handoff`` and
``make handoff-check``, in that order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``.gds``
     - final layout, with the partitions merged into the top
   * - ``.v``
     - routed netlist with scan chains stitched
   * - ``.pg.v``
     - the same netlist with VDD and VSS on every instance, fill and taps
       included, for the chip LVS
   * - ``.max.spef``, ``.min.spef``
     - parasitics at maximum RC (slow and typical corners) and minimum RC
       (fast corner)
   * - ``.func.slow.sdc`` and so on
     - constraints of each mode (func, shift) at the slow, typical and fast
       corner
   * - ``.lef``
     - abstract with pins and routing blockages up to M7 (M5 for the partition)
   * - ``_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views at SS, TT and FF
   * - ``dgm_top.parent.sdc``
     - the lines a parent adds when it times the top by its views
   * - ``.crossings.slow.rpt``, ``.pairs``
     - launch to capture skew between ratios at SS and FF, per group and per
       register pair with both clock arrivals, worst first
   * - ``phase_unit.log``, ``phase_top.log``
     - the phase simulation, with the half and quarter edges after reset
       release and after scan exit

Timing views
------------

The LEF and Liberty come from the routed database, one corner a session, from
the functional constraints without their port drivers, on the parasitics that
the hand-off delivers. Each Liberty file opens with a header that states what
follows and the view's margins.

* Delay arcs (clock to output) are nominal. A parent derates them as it
  derates any cell, at 0.95 early and 1.05 late as the block was signed off,
  and the hand-off constraints set exactly that.
* Setup and hold arcs already hold the block's own derate and its clock
  latency, and take no further check derate.
* The setup arcs of ``core_rst_n`` and ``apb_presetn`` count no clock latency
  inside the block. They serve the maximum delays with
  ``-ignore_clock_latency`` of the hand-off constraints, which bound each
  reset to one period of its clock from the pin.
* The views are of functional mode. In shift mode a parent times the block
  from the netlist and parasitics with the shift constraints, in which
  ring_clk is a clock generated from scan_clk through the ring gate, as
  ``dgm_top.shift.slow.sdc`` and its siblings define it.
* The top's view passes core_clk to ``ring_clk`` as a combinational arc and
  launches the ring outputs and captures ``ring_credit`` on every core_clk
  edge. The parent replaces the hand-off constraints' ring_clk definition,
  which names the top's inner pins, with the lines of
  ``dgm_top.parent.sdc``, after setting ``dgm_top`` to the instance's path,
  ``core_clk_source`` to the pin or port where it creates core_clk, and
  ``apb_presetn_source`` to the port or pin where the path to the instance's
  apb_presetn starts::

    create_generated_clock -name ring_clk -source $core_clk_source -edges {1 2 9} [get_pins $dgm_top/ring_clk]
    set_clock_uncertainty -setup 110 [get_clocks ring_clk]
    set ring_outputs [get_pins "$dgm_top/ring_data* $dgm_top/ring_id* $dgm_top/ring_valid"]
    set ring_credit [get_pins "$dgm_top/ring_credit*"]
    set_multicycle_path -setup -start 4 -from [get_clocks core_clk] -through $ring_outputs -to [get_clocks ring_clk]
    set_multicycle_path -hold -start 3 -from [get_clocks core_clk] -through $ring_outputs -to [get_clocks ring_clk]
    set_multicycle_path -setup -end 4 -from [get_clocks ring_clk] -to $ring_credit
    set_multicycle_path -hold -end 3 -from [get_clocks ring_clk] -to $ring_credit
    set_clock_uncertainty -setup 110 -from [get_clocks ring_clk] -to [get_clocks core_clk]
    set_max_delay 5941.176 -ignore_clock_latency -from $apb_presetn_source -to [get_clocks core_clk]

The multicycles put back the quarter clock's relation, one core edge in four,
and the uncertainty line its setup uncertainty where the ring registers
capture. The hand-off constraints bound apb_presetn to its core-clock
synchronizer by a line on that synchronizer's inner pin. In the view the
synchronizer is apb_presetn's only capture on core_clk, so the last line
states the same bound to core_clk; without it a timer of the view holds
apb_presetn to the 10 ns bound of the APB side alone, about 4 ns optimistic
at SS. The hand-off constraints' lines on the half and quarter clocks name
inner pins and are left out.

Where a view cannot be exact it is pessimistic by a stated margin:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - port group
     - margin
     - cause
   * - every port of both views
     - 2.5 ps, either way
     - a clock port's driving cell sees the pin's capacitance in the view and
       the routed net behind the pin in the layout, so the clock arrives up to
       1.7 ps apart (``dgm_pipe`` core_clk at FF), and the ports of that clock
       move by as much
   * - ``dgm_top`` ``ring_data``, ``ring_id``, ``ring_valid``, ``ring_credit``
     - 30 ps
     - ring_clk and the ring registers share their clock path from the
       core_clk pin, which the block's sign-off credits (27.6 ps at SS). The
       view holds them as separate arcs, so the common path is derated twice.

The 2.5 ps leave 0.8 ps over the largest figure, since the clock ports' wires
and first tree buffers stand where the floorplan puts them. The ring ports'
30 ps leave 3.0 ps over 27.0 ps at SS in the release 1.6 run, where ring_clk
is generated at the ring gate's clock input (20.7 ps at TT, 16.7 ps at FF;
27.5 ps at SS in release 1.5). That figure follows the length of the
shared clock path, so it must be measured again whenever the ring clock
changes. No other port has a margin of its own:

* The views time the inputs of a gate that carry one signal one at a time, as
  the sign-off does. Synthesis ties spare inputs of AO and OA cells to a used
  one, and a view writer that took them as switching together read
  ``half_rst`` 4.5 ps and ``head_pop`` 13.2 ps pessimistic in release 1.3.
* The reset ports' arcs come from a view with ideal clocks, and each ideal
  clock carries the routed tree's early slew at the synchronizer that the
  reset reaches. With no slew there, the core synchronizer's setup time read
  23.1 ps instead of 11.1 ps at TT.

``make handoff-check`` times each level by its LEF and Liberty in a wrapper,
with the hand-off constraints and, for the top, the parent's lines, and puts
each port group beside the routed layout timed with its netlist and
parasitics. A group fails when it reads more pessimistic than its margin, or
more optimistic than 2.5 ps, and a margin that names no port group fails too.
Worst difference over the port groups, view less layout, in the release 1.6
run (``make release`` on commit 395623b, run record *Resets of release 1.6*):

.. list-table::
   :header-rows: 1

   * - level, corner
     - most optimistic group (ps)
     - most pessimistic group (ps)
     - most pessimistic group without a margin of its own (ps)
     - verdict
   * - dgm_top SS
     - 0.6
     - 27.0
     - 0.6
     - pass
   * - dgm_top TT
     - 0.3
     - 20.7
     - 0.5
     - pass
   * - dgm_top FF
     - 0.3
     - 16.7
     - 0.3
     - pass
   * - dgm_pipe SS
     - 0.8
     - 1.4
     - 1.4
     - pass
   * - dgm_pipe TT
     - 0.7
     - 1.5
     - 1.5
     - pass
   * - dgm_pipe FF
     - 0.8
     - 1.7
     - 1.7
     - pass

Constraints
-----------

The committed constraints count every port budget on the pipe, APB, scan and
partition head ports from the mean clock arrival at the registers, found on the
layout by a helper of the sign-off tool. The hand-off constraints are
self-contained instead, with that arrival written as a number for each mode and
corner. A maximum input delay takes the late clock arrival at the register
nearest the mean, a minimum input delay the early one, and an output delay the
other way round, which is how the timer reads a reference pin. A check against
a reference pin also has the clock reconvergence pessimism (CRPR) of the tree
that the register at the other end shares with it removed, and a number cannot
carry that. Each bus therefore has its delays moved by the CRPR credit that its
worst path lost, 57.9 ps on the APB outputs and 62.0 ps on the pause and scan
outputs of the top at SS, and under 1 ps elsewhere. Both sessions run in the
sign-off's timer, so every bus's worst setup and hold slack are as signed off.
Other paths of a bus can differ from the signed-off figure by the difference
in their credit.

The partition's pipe inputs carry the hold budget between the levels: its
constraints take them as arriving up to 30 ps before the partition's mean clock
arrival (a minimum input delay of -30 ps), and the partition's own hold delay
on those inputs is repaired for that. The top adds no hold cell on them and
relies on that budget. A chip that places ``dgm_pipe`` elsewhere must keep the
early arrival at its pipe inputs within those 30 ps, or repair the difference
at its own level.

Parasitics
----------

The kit has one set of extraction rules, so the maximum and minimum RC files
differ only in their date line. Both are extracted with the kit's via
resistance, as the sign-off extracts them, and the timing views are written on
them.

Timing the top
--------------

``make handoff-check`` reads each level's netlist, parasitics and hand-off
constraints in a fresh session, in a folder of its own, with nothing else than
the hand-off folder and the kit, in both modes at SS, TT and FF. The top reads
each partition by its Liberty view, as the sign-off does. The kit's clock gates
time CLK to GCLK only under a condition on their enables, and the timer then
passes no edge through a gate whose enable is tied to 1, which leaves the
registers behind the top's always-open gates untimed. The sign-off reads
copies of the kit's sequential libraries without that condition, and the chip
must do the same::

    sed '/when : "(ENA) + (!ENA \* SE)";/d' asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib > copy.lib

Worst slacks of the fresh session against the sign-off, in the release run of
release 1.2:

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - setup, hand-off / sign-off (ps)
     - hold, hand-off / sign-off (ps)
     - verdict
   * - dgm_top func SS
     - 67.6 / 67.6
     - 19.7 / 19.7
     - pass
   * - dgm_top func TT
     - 194.5 / 194.5
     - 14.0 / 14.0
     - pass
   * - dgm_top func FF
     - 247.0 / 247.0
     - 9.0 / 9.0
     - pass
   * - dgm_top shift SS
     - 2512.0 / 2512.0
     - 17.4 / 17.4
     - pass
   * - dgm_top shift TT
     - 2584.9 / 2584.9
     - 14.1 / 14.1
     - pass
   * - dgm_top shift FF
     - 2625.3 / 2625.3
     - 9.0 / 9.0
     - pass
   * - dgm_pipe func SS
     - 82.8 / 82.8
     - 28.7 / 28.7
     - pass
   * - dgm_pipe func TT
     - 143.0 / 143.0
     - 16.2 / 16.2
     - pass
   * - dgm_pipe func FF
     - 164.8 / 164.8
     - 9.3 / 9.3
     - pass
   * - dgm_pipe shift SS
     - 2565.2 / 2565.2
     - 28.7 / 28.7
     - pass
   * - dgm_pipe shift TT
     - 2603.7 / 2603.7
     - 16.2 / 16.2
     - pass
   * - dgm_pipe shift FF
     - 2625.0 / 2625.0
     - 9.3 / 9.3
     - pass

A flat reading with the partition's netlist and parasitics on every instance
is made by ``make check-flat`` from the build folder.

Supply netlist
--------------

``make handoff-check`` also reads each level's ``.pg.v`` and checks that every
instance's supply pins, as the LEF marks them, are on VDD and VSS, and that
with the supply pins and the physical-only cells (fill, taps) set aside it
equals the netlist that the sign-off's LVS traced the GDS against and the
hand-off ``.v``. The kit has no LVS deck, so the GDS itself is tied to these
netlists only by the sign-off's tracing of its metal to the cells' pins.

In the release run::

    PASS supply netlist dgm_pipe: 61121 instances, 122242 supply pins on VDD/VSS, 45297 physical cells, equal to dgm_pipe sign-off netlist and hand-off dgm_pipe/dgm_pipe.v (3 s)
    PASS supply netlist dgm_top: 538935 instances, 1077870 supply pins on VDD/VSS, 476721 physical cells, equal to dgm_top sign-off netlist and hand-off dgm_top/dgm_top.v (22 s)

ECO
===

Both levels carry spare cells for a late functional fix on metal alone. Their
places are in the spare map of each level (``dgm_pipe.spares.tsv`` and
``dgm_top.spares.tsv`` in the hand-off), one line a cell with its instance,
master, position in um (lower left corner, in the level's own coordinates) and
cluster, and for a flop the root of its clock. Each cluster's inputs are tied low through its own TIELOx1, whose
line also stands in the map, and its outputs are open.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - dgm_pipe
     - dgm_top
   * - clusters
     - 21, on a grid of 7 columns and 3 rows west of the SRAMs (294 spares)
     - 144: 16 in the port buffers' strip, 4 in each channel north of a partition, 4 columns of 24 east of the partitions (1,441 spares)
   * - per cluster
     - 2 INVx2, 1 BUFx2, 2 NAND2x1, 2 NOR2x1, 1 XOR2x1, 1 XNOR2x1, 1 AOI22x1, 1 OAI22x1, 1 AO22x1, 2 SDFHx1
     - 1 INVx2, 1 BUFx2, 2 NAND2x1, 1 NOR2x1, 1 XOR2x1, 1 AOI22x1, 1 OAI22x1, 1 AO22x1, 1 SDFHx1; 31 clusters hold a second SDFHx1 in place of a NAND2x1, and one of them a third SDFHx1 as well
   * - spare flops clocked by
     - ``core_clk`` (first) and ``half_clk`` (second)
     - the top's core, half and quarter gates and the APB root mux: 107, 52, 14 and 3 flops, each clock's near its own registers
   * - worst reach from a logic cell to a whole cluster (release 1.6 run)
     - 16.82 um
     - 18.04 um
   * - worst reach from a register to a free spare flop of its clock (release 1.6 run)
     - 14.47 um core, 12.53 um half
     - 17.39 um core, 16.79 um half, 17.20 um quarter, 16.96 um APB

An ECO that uses a spare flop must take care of three things that the spare
does not give it:

* Clock. The flop is on its clock's tree from reset, and a new register takes
  a free spare flop of its own clock, so no clock pin moves. The top's APB
  clock has three spare flops and its quarter clock fourteen, so a fix that
  needs more registers on one of them than stand near it cannot be made on
  metal.
  The clock, crossing and flat timing are checked again on the result.
* Reset. The flop has no reset pin. The fix gives it its reset value through
  its D logic, from the level's synchronized reset, as every register of the
  design does.
* Scan. The flop is on no chain, and its SE and SI stay tied low. In shift mode
  it loads D, so it neither breaks a chain nor is tested by one, and the
  patterns of the base lose the new logic's coverage.

The rehearsals of releases 1.2 and 1.3, and the rehearsal with a new register
on each of the top's four clocks on the builds of the release 1.4 and 1.5
runs (run records *Forwarded ring clock and spare flops of release 1.4* and
*Chip M8 straps every 21.6 um*), each changed,
layer by layer against the base GDS:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - level
     - layers that differ
   * - dgm_pipe
     - M1, V1, M2, V2, M3, V3, M4, V4, M5
   * - dgm_top (its own cell, the partitions left out)
     - M1, V1, M2, V2, M3, V3, M4, V4, M5

Every other layer, the cells and the fill are those of the release. A patch
input that taps a long existing net makes that whole net routed again on M1 to
M5, so M5 and V4 can change where a fix reads such a net. M6 and above never
change.
