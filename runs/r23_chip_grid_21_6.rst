Chip M8 straps every 21.6 um
============================

Up to release 1.4 the top met its 2.0% share of static drop only with the
chip's M8 straps every 10.8 um. Release 1.5 meets it with M8 every 21.6 um at
each of four phases of the chip grid, with two more M7 pairs over the batch
SRAM column. The RTL, the testbench, the locked limits, the outlines and the
partition's layout are those of release 1.4.

The 1.4 figures below come from the release 1.4 build (``make release`` on
4dcfa1c). The IR check alone ran at the phases that release did not run on
the development build of 28e9b42, whose layouts equal the release's byte for
byte; its phase from y = 0 um still fed the line on the south edge. The trials were laid out from that build with the top's stages run
again. The development build is commit c44d33d, laid out from the same
partition, on which ``make signoff-top SIGNOFF_FLAGS=--record`` renewed the
top's record rows and every own check and ``make ir-phases`` ran, and on which
``make eco-rehearsal ECO_SIGNOFF_FLAGS=--record`` renewed the rehearsal's rows.
The release run follows (*Release run*).

Cause
-----

The sign-off's IR check with the feed points of each phase of a 21.6 um chip
grid, on the release 1.4 layout (M8 lines from y = 0, 5.4, 10.8 and 16.2 um;
the 10.8 um grid is the whole sign-off run):

.. list-table::
   :header-rows: 1

   * - chip M8 lines
     - VDD
     - VSS
     - worst point
   * - every 21.6 um from y = 0 um
     - 2.63%
     - 2.87%
     - u_sram_g0_2 (VSS)
   * - every 21.6 um from y = 5.4 um
     - 2.69%
     - 2.78%
     - u_sram_g0_2
   * - every 21.6 um from y = 10.8 um
     - 2.68%
     - 2.77%
     - u_sram_g0_0, u_sram_g1_2
   * - every 21.6 um from y = 16.2 um
     - 2.58%
     - 2.80%
     - u_sram_g1_1, u_sram_g1_0
   * - every 10.8 um from y = 5.4 um
     - 1.60%
     - 1.77%
     - u_sram_g0_2

Worst drop by region in mV, VDD / VSS, from the voltage files of those runs
(the partitions' region counts the top's cells over the partition column and
the partitions' supply pins):

.. list-table::
   :header-rows: 1

   * - region
     - 1.4, 10.8 um
     - 1.4, 21.6 um from 0
     - 1.4, 21.6 um from 10.8
     - 1.5, 21.6 um from 0
     - 1.5, 21.6 um from 10.8
   * - batch SRAMs
     - 11.2 / 12.4
     - 18.4 / 20.1
     - 18.8 / 19.4
     - 9.2 / 9.6
     - 9.6 / 9.5
   * - strip east of them
     - 9.4 / 10.5
     - 16.8 / 18.1
     - 16.9 / 17.1
     - 4.6 / 5.1
     - 4.8 / 4.9
   * - east edge north and south of the column
     - 7.7 / 9.4
     - 12.1 / 13.3
     - 14.9 / 15.6
     - 3.6 / 4.1
     - 3.2 / 3.4
   * - filter and logic, x = 120 to 184 um
     - 6.8 / 7.1
     - 11.6 / 12.2
     - 12.0 / 12.2
     - 9.1 / 9.0
     - 9.1 / 9.0
   * - partition column
     - 6.6 / 5.6
     - 7.1 / 6.2
     - 9.6 / 8.7
     - 7.1 / 6.2
     - 9.6 / 8.7

The six batch SRAMs draw 43.0 mA a rail: the sign-off's IR analysis takes
3.0 mW for each from its view and adds the 2 mW a macro of the locked limits.
Their column had one M7 pair over its west part, which carried a little over
half of that current between M8 lines and the filter's pair 10.8 um west the
rest. At 0.737 ohm/um an M7 strap that carries the whole column drops
i r L²/8 = 17.4 mV between lines 21.6 um apart and 4.4 mV between lines
10.8 um apart, and the column's worst point grew by 7.1 to 7.6 mV with the
pitch while the rest of the top grew by 2 to 3 mV. The cause is the M7 strap
pitch over the column. The plan's *Power grid* weighs the candidates (wider
M7, which the kit cannot draw, denser M6, more M6 to M7 vias, the SRAMs' own
M5 straps and more M7 pairs) by the part of the drop they act on.

Two more M7 pairs
-----------------

Two more pairs stand over the column's east half and over the strip (VSS at
187.336 and 190.036 um, VDD 0.736 um east of each), as a core stripe with a
count in the top's settings. The first trials built them in the pdn stage, as
in release 1.2's trial, with one pair (VSS at 189.6 um) and with two:

.. list-table::
   :header-rows: 1

   * - figure, top
     - release 1.4
     - one pair, pdn stage
     - two pairs, pdn stage
   * - worst drop at 21.6 um, column only
     - 2.87%
     - 1.78%
     - 1.37%
   * - flat setup, func, SS
     - +70.7 ps
     - +63.7 ps
     - +81.9 ps
   * - flat hold, func, SS / FF
     - +25.7 / +10.1 ps
     - +19.9 / +10.1 ps
     - +16.9 / +10.1 ps
   * - crossing skew, SS / FF
     - 37.4 / 28.6 ps
     - 48.6 / 34.7 ps
     - 48.5 / 27.9 ps
   * - core insertion, top
     - 499.4 ps
     - 538.5 ps
     - 509.4 ps
   * - hold cells, top
     - 731
     - 977
     - 894

The IR runs of these two trials counted the partitions at 0 W (127 mW in all
against 279 mW), because the partition's own sign-off run in their build
folders was older than its views, which those builds had written again with
the same content. The sign-off gave no note of it. The column's drop in those
runs equals that of the full runs of the development build within 0.01 mV
(9.17 and 9.57 mV at y = 0 um), so the column figures above stand. The
partition column's figures of the trials were not used.

Both trials broke the plan's tree targets. The placer weighs each net by a
routing estimate that counts the grid's straps as blockages, and with the
straps in the pdn stage its first estimate changed in the fourth digit: 42,610
of the top's 56,543 cells then stood elsewhere after placement, and the tree
and the hold repair followed the new placement. The loss came from that
placement and tree, not from the straps' tracks, whose column holds the
ring link's routes without overflow.

The fix builds the pairs at the end of the placement stage. The grid is torn
down and built again whole with the extra straps; its supply wires and pins
then equal, shape for shape, those that the pdn stage builds with them. The
top's placement equals release 1.4's cell for cell.

The trunk's first net
---------------------

With the placement kept, the layout still differs from release 1.4 from the
clock-tree stage on. That stage's timing repair weighs each cell by the drop of
its rail, and with the column fed better its second round already read another
worst slack (31.7 against 35.4 ps), and it resized 20,772 cells where release
1.4 resized 16,757. The global routes differ too, since the new straps take 44
of the column's 126 M7 tracks. The top's core insertion rose to 501.2 ps, over
the plan's 500 ps. The clock path to the latest register (u_gearbox_out.fifo)
was the same buffer for buffer, and the whole rise came on the trunk's first
net, from the first repeater to the top's branch driver::

    release 1.4: clktrunk_repeater_1/Y 89.0 ps, clktrunk_eighth_top/A 104.3 ps
    first layout: clktrunk_repeater_1/Y 87.9 ps, clktrunk_eighth_top/A 105.7 ps

That net runs 94 um up the M7 corridor east of the partitions, with signal
wires on the tracks beside it. Those wires had moved, and the net turned aside
over two more vias at y = 99.5 to 104.7 um. We tried three rules on the
trunk, each from the same clock-tree stage:

.. list-table::
   :header-rows: 1

   * - figure (SS unless marked)
     - release 1.4
     - no rule
     - double width and spacing, every trunk net
     - double spacing, every trunk net
     - double spacing, first net only
   * - core insertion, top
     - 499.4 ps
     - 501.2 ps
     - 500.8 ps
     - 495.0 ps
     - 495.9 ps
   * - core insertion, u_pipe0
     - 463.8 ps
     - 464.2 ps
     - 470.1 ps
     - 449.4 ps
     - 465.5 ps
   * - core skew across the hierarchy, SS / FF
     - 55.2 / 36.0 ps
     - not read
     - not read
     - 63.3 / 36.0 ps
     - 54.6 / 36.3 ps
   * - pipe input registers after the top's mean, SS / FF
     - -27.8 / -5.8 ps
     - not read
     - not read
     - -38.9 / -12.0 ps
     - -22.7 / -1.8 ps
   * - crossing skew, SS / FF
     - 37.4 / 28.6 ps
     - 36.5 / 28.5 ps
     - 37.8 / 28.6 ps
     - 38.4 / 28.8 ps
     - 38.9 / 29.3 ps
   * - flat setup, func
     - +70.7 ps
     - +66.4 ps
     - +66.7 ps
     - +66.7 ps
     - +65.7 ps

Double width adds capacitance on the long legs to the partitions. Double
spacing on every trunk net brings the partitions' clocks 14 ps earlier and the
top's only 4 ps, so the skew across the hierarchy rises over the plan's 60 ps.
The first net feeds every clock, so double spacing on it alone moves both
levels together. The top keeps it, with the tree's own double-spacing rule,
which the tree's root nets already carry.

Feed points at four phases
--------------------------

``make feed-points`` writes the feed points of each phase, and the top's
sign-off configuration takes the phase whose worse rail drops most, with M8
lines from y = 10.8 um. ``make ir-phases`` runs the IR check alone at the other
three phases, each failing the run where a rail is over 2.0%, and at 10.8 um
for information, and then checks that no other phase drops more on either
rail than the sign-off phase's worse rail. A line on the die's edge feeds
nothing: the M7 straps overhang the outline by 9 nm, which let the line at
y = 0 um in while the line at y = 345.6 um stayed out. Without it the phase
from y = 0 um has 300 points a rail and reads the same drop.

The worst-phase check was seen to fail on a bad input: with the phase from
y = 5.4 um named as the sign-off's, it failed on VSS at y = 0 um and on both
rails at y = 10.8 um, and with the IR report of the release 1.4 layout in
place of the sign-off phase's report it failed because that report was made
from another layout::

    FAIL feed phase: VSS drops 1.3673% with M8 from y = 0 um, more than the sign-off phase's worst rail (1.3554%)
    FAIL feed phase: .../ir_wide/report.json was made from another build/dgm_top/finish/finish.def

Development build
-----------------

``make signoff-top SIGNOFF_FLAGS=--record`` on c44d33d: SIGNOFF PASS, 29
checks passed (lock, frozen, antenna, rebuilt and record not applicable, since
the build lies outside the project's home and the run wrote the record
rows). Every own check passed, and ``make
ir-phases``::

    PASS IR with the chip's M8 straps from y = 0 um:     1.31 % / 1.37 %
    PASS IR with the chip's M8 straps from y = 5.4 um:   1.36 % / 1.33 %
    PASS IR with the chip's M8 straps from y = 16.2 um:  1.32 % / 1.34 %
    sign-off (y = 10.8 um): drop/VDD 1.3677 %, drop/VSS 1.3623 %
    IR with the chip's M8 straps every 10.8 um, for information: 0.94 % / 0.87 %
    PASS feed phase: the sign-off phase drops the most

The partition drops 0.28% and 0.29% (its own run), so a rail drops at most
1.66% in all. Over x = 184 to 192.24 um and y = 115 to 232 um the M7 signal
wire fell from 2,004 um to 1,649 um and the M6 wire from 1,614 to 1,589 um.
Global routing ends without overflow, which the flow requires, and detailed
routing ends with no fault, which the sign-off's drc check confirms.

``make eco-rehearsal ECO_SIGNOFF_FLAGS=--record`` on the same build (7 threads):
both rehearsals SIGNOFF PASS with frozen, equivalence proved, the rehearsed
top's flat timing (+65.7 ps setup, +9.6 ps hold at FF), clocks (46 figures)
and crossings (38.9 ps over 49,374 pairs) passed, the bench run failed on the
released RTL and passed on the patched RTL, and only M1 to M5 and V1 to V4
changed at both levels.

Release run
-----------

``make release`` on a fresh clone of 736a952, with build/ a link to a new empty
folder, eight threads on cores 0 to 7: exit 0 in 70.7 min. Both layouts equal
the development build's byte for byte (the routed DEFs have the same digest).

* ``dgm_pipe``: SIGNOFF PASS with the release bars, 30 checks passed.
* ``dgm_top``: SIGNOFF PASS with the release bars, 31 checks passed, record,
  faults (8 of 8), lock and levels included.
* Every own check passed, ``make ir-phases`` with them (the same figures as
  the development build, 1.37% at the worst phase).
* Hand-off timing equal to the sign-off in 12 of 12 cases. The wrapper check
  passed at both levels and every corner: the top's ring ports at most 27.5 ps
  pessimistic at SS (20.9 at TT, 16.9 at FF, 30 ps stated), every other top
  port within 0.2 ps optimistic and 0.7 ps pessimistic, the partition within
  0.8 and 1.7 ps. The view reads the ring credits' hold at +53.6 ps at SS and
  +11.6 ps at FF. Both netlists with supplies passed (561,872 and 62,681
  instances).

``make eco-rehearsal`` on the release build, seven threads on cores 8 to 14, after the
clone was brought to f2a4fb2 for the rehearsal's rows: every step passed in
45.9 min. Both rehearsals gave SIGNOFF PASS with frozen and record (30 and 31
checks passed, lock included), both equivalence checks proved, the rehearsed
top's flat timing (+65.7 ps setup, +9.6 ps hold at FF), clocks (46 figures)
and crossings (38.9 ps over 49,374 pairs) passed, the bench run failed on the
released RTL (242 errors) and passed on the patched RTL, and only M1 to M5
and V1 to V4 changed at both levels. The partition's rehearsal takes 14 spare gates and 3 spare flops within 10.74 um; the top's takes 49 gates and 4 flops within 39.96 um, one new register on each clock (core 463.8 ps, APB 526.1 ps, half 485.4 ps, quarter 483.6 ps). ``make faults`` on the
release build caught 25 of 25 faults (2.3 min).

Release 1.4 against release 1.5, each from its release run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - top's drop, M8 every 21.6 um, worst of four phases
     - 2.87% (VSS, from y = 0 um)
     - 1.37% (VDD from y = 10.8 um, VSS from y = 0 um)
   * - top's drop, M8 every 10.8 um, VDD / VSS
     - 1.60% / 1.77%
     - 0.94% / 0.87%
   * - partition's drop, VDD / VSS
     - 0.28% / 0.29%
     - 0.28% / 0.29%
   * - top setup, func, SS / TT / FF (sign-off)
     - +75.6 / +199.3 / +251.2 ps
     - +72.8 / +196.6 / +249.9 ps
   * - top hold, func, SS / TT / FF (sign-off)
     - +26.6 / +16.0 / +8.8 ps
     - +25.3 / +14.1 / +7.5 ps
   * - top setup, shift, SS / TT / FF
     - +4.363 / +4.456 / +4.509 ns
     - +4.362 / +4.454 / +4.507 ns
   * - top hold, shift, SS / TT / FF
     - +26.6 / +16.0 / +8.8 ps
     - +25.3 / +14.1 / +7.5 ps
   * - partition setup and hold, both modes
     - +97.6 / +171.1 ps, +30.0 / +9.4 ps
     - the same
   * - flat setup, func, SS / FF
     - +70.7 / not recorded
     - +65.7 / +243.8 ps
   * - flat hold, func and shift, SS / FF
     - +25.7 / +10.1 ps, +25.7 / +10.1 ps
     - +25.8 / +10.1 ps, +25.5 / +10.1 ps
   * - core insertion, top and partition (plan target 500 ps)
     - 499.4 and 464.8 ps
     - 495.9 and 465.5 ps
   * - half, quarter, ring_clk at its pin, SS
     - 517.0, 494.7, 272.7 ps
     - 515.1, 492.7, 269.9 ps
   * - skew per clock and level, top core, half, quarter, APB (target 60 ps)
     - 52.5, 50.2, 8.7, 1.6 ps
     - 53.1, 49.0, 10.3, 1.7 ps
   * - core skew across the hierarchy, SS / FF (target 60 ps)
     - 55.2 / 36.0 ps
     - 54.6 / 36.3 ps
   * - pipe input registers after the top's core mean, SS / FF (at most 15 ps)
     - -27.8 / -5.8 ps
     - -22.7 / -1.8 ps
   * - crossing skew, SS / FF (target 40 ps)
     - 37.4 / 28.6 ps
     - 38.9 / 29.3 ps
   * - port-register skew, top (5% of the period, 47 ps)
     - 32.3 ps
     - 37.4 ps
   * - hold cells, top (at most 1,100) and block
     - 731 and 4,595
     - 722 and 4,586
   * - spares, top
     - 1,440, 2.92%, worst 18.06 um
     - 1,440, 2.92%, worst 18.06 um
   * - spare flops, worst reach core, half, quarter, APB
     - 17.39, 17.58, 16.66, 12.74 um
     - 17.39, 18.68, 15.96, 12.74 um
   * - ring ports in the wrapper, SS (30 ps stated)
     - 27.9 ps
     - 27.5 ps
   * - other ports in the wrapper, worst of both levels (2.5 ps stated)
     - 1.7 ps
     - 1.7 ps
   * - sign-off power
     - 279.2 mW
     - 279.1 mW
   * - placed cells, top and chip
     - 49,503 and 168,975
     - 49,466 and 168,938
   * - SLVT share, top
     - 2.32%
     - 1.74%
   * - M7 supply pin pairs, top
     - 18
     - 20

No slack fell by more than 5.0 ps. The top's setup at SS fell 2.8 ps on the
same path in both releases, the filter's window compare
(``u_filter.decide_valid`` to ``u_filter.compare_in_window[7]``), and flat
setup 5.0 ps on the same compare. At TT and FF the worst setup path is a hop
between two chains of one partition in both releases (``u_pipe3/scan_out[1]``
to ``u_pipe3/scan_in[2]``, at FF ``u_pipe1`` in release 1.4), 2.7 and 1.3 ps
lower. Hold at FF moved from an SRAM write input
(``u_batch_builder.sram_wdata[49]``) to an APB configuration register into
the batch builder (``u_apb_regs.cfg_batch_timeout[11]`` to
``u_batch_builder.timeout[11]``), 1.3 ps lower, and at SS and TT from a scan
hop into the filter to the crossbar reset's register into the allocator
(``u_clock_reset.rst_xbar`` to ``u_crossbar.u_allocator.grant1[3]``), 1.3 and
1.9 ps lower. The placement is release 1.4's, so these falls come from the
clock-tree stage on: its repair reads the new grid's drop and resized other
cells, and the routes changed with the 44 M7 tracks the straps take. The port-register skew rose by
5.1 ps, inside its 47 ps.

The drop maps of both releases, with the chip's M8 lines every 21.6 um from
y = 0, 5.4, 10.8 and 16.2 um and then every 10.8 um, left to right, on a scale
from no drop (blue) to the 14 mV share (red); white is over the share:

.. image:: ../doc/images/dgm_top_drop_vss_1_4.png
   :width: 600
   :alt: release 1.4, VSS: the batch SRAM column red and white at every 21.6 um phase

.. image:: ../doc/images/dgm_top_drop_vss.png
   :width: 600
   :alt: release 1.5, VSS: the column green at every phase

The VDD maps are ``doc/images/dgm_top_drop_vdd_1_4.png`` and
``doc/images/dgm_top_drop_vdd.png``. The 1.4 maps were drawn with
``flow/drop_map.py`` from the IR runs on the release 1.4 layout, the 1.5 maps
with ``make drop-maps`` from the release run. The track share per gcell of the
routed top is ``doc/images/dgm_top_congestion.png`` (``make pictures``).

What failed or went unchecked
-----------------------------

* The two trials in the pdn stage broke the tree targets and were not kept.
  Their IR runs counted the partitions at 0 W with no note from the sign-off.
* Double width and double spacing on every trunk net were tried and not kept.
* The phases halfway between the four ran once for information with the IR
  check alone on the development build, outside ``make signoff``: 1.331% and
  1.316% from y = 2.7 um, 1.3749% and 1.293% from 8.1 um, 1.362% and 1.353%
  from 13.5 um, 1.344% and 1.311% from 18.9 um (VDD and VSS). The one from
  8.1 um is the highest of all eight, at u_pipe2's supply pin, 0.007 points
  over the sign-off phase. Chip pitches between 10.8 and 21.6 um were not
  run.
* The sign-off phase is the worst on VDD and overall. On VSS the phase from
  y = 0 um drops 0.005 points more (1.3673% against 1.3623%), and it runs in
  ``make signoff`` on its own.
* The M7 straps and the top's supply pins overhang the outline by 9 nm at
  the north and south edges, as in earlier releases.
* Hold at FF fell from +8.8 to +7.5 ps in the top's sign-off, on another
  path (an APB configuration register into the batch builder's timeout, where
  release 1.4's was an SRAM write input). The hold repair stops at its 10 ps
  margin on the flow's extraction, and the sign-off's extraction reads up to
  2.5 ps under it.
