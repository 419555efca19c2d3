=========================
Oryx-DGM release notes
=========================

Release 1.6
===========

Release 1.6 mends three faults in the resets of release 1.5. Its release
run, one ``make release`` on commit 395623b from a fresh clone with an empty
build folder, signed off both levels with the release bars and passed every
own check, the IR phases and the hand-off checks included (run record *Resets
of release 1.6*). ``make eco-rehearsal`` passed every step on the development
build of 6ca5efe, whose layouts equal the release run's. The locked limits,
the outlines and the partition's layout are those of release 1.5. The top was
synthesized and laid out again in a new run.

What changed:

* The link reset is formed only from an overlap of the two reset pins. Both
  pins are sampled on the core root by synchronizers of equal depth and must
  read low together at three core edges in a row, and the APB pin's wire to its
  core synchronizer is bounded like the core pin's. An APB reset released
  shortly before a core reset had acted as a link reset, setting the credits
  back to 16 while the DMA held beats and dropping a cut batch's closing beat.
* A core reset alone leaves the APB acknowledge, and nothing is performed while
  the core side is in reset. An access performed before the reset completes
  with what it read and is not performed again. A read across a core reset had
  returned the register's default, loaded during the reset.
* Every path into the ring port's credit counters, open-batch flags and owed
  closing beats is bounded to one core period, since the first edge of a core
  reset can come one core period after the last quarter edge.
* The APB reset's minimum is 4 APB cycles and at least 8 core cycles, the APB
  wait states are stated for a core_clk at least four times apb_pclk, and the
  specifications correct the pause count and the link rate with one type and
  close six gaps.
* A grid point may take a third spare flop, and the top's scan chains are cut
  within one flop of each other.
* The parent's lines of the hand-off bound apb_presetn into the core clock
  at 5941.176 ps, the bound that the hand-off constraints set at the core
  synchronizer's inner pin, which a timer of the views can't read. Without the
  line the views read apb_presetn about 4 ns optimistic.
* The hand-off manifest takes its release number from these notes. Release
  1.5's manifest named release 1.4.
* The bench gained cases for both faults, a link reset with the APB pin
  released first, a read that waits across a core reset, and lookups at the
  edge of a staleness step in every filter set. The phase check models the
  three-edge link reset.

Signed-off results of release 1.6
---------------------------------

Worst slack at each corner, in ps unless marked, from the release run
(395623b), with release 1.5 beside it.

.. list-table::
   :header-rows: 1

   * - level, mode
     - verdict
     - setup SS / TT / FF
     - hold SS / TT / FF
     - release 1.5
   * - ``dgm_pipe``, func
     - SIGNOFF PASS
     - +97.6 / +150.3 / +171.1
     - +30.0 / +17.1 / +9.4
     - the same
   * - ``dgm_pipe``, shift
     - SIGNOFF PASS
     - +2.573 / +2.610 / +2.630 ns
     - +30.0 / +17.1 / +9.4
     - the same
   * - ``dgm_top``, func
     - SIGNOFF PASS
     - +105.7 / +206.4 / +257.1
     - +22.8 / +13.8 / +8.3
     - +72.8 / +196.6 / +249.9, +25.3 / +14.1 / +7.5
   * - ``dgm_top``, shift
     - SIGNOFF PASS
     - +4.374 / +4.463 / +4.514 ns
     - +22.8 / +13.8 / +8.3
     - +4.362 / +4.454 / +4.507 ns, +25.3 / +14.1 / +7.5

* The paths into the ring port's state meet their bound of one core period
  with +340.3 ps at SS, and the APB pin's wire its bound with +242.2 ps.
* Flat timing across the hierarchy: func setup +88.0 ps at SS (+65.7) and
  +251.9 ps at FF, hold +20.0 ps at SS (+25.8) and +10.1 ps at FF; shift hold
  +18.4 and +10.1 ps.
* Core insertion 495.0 ps (495.9, target 500 ps), core skew across the
  hierarchy 52.4 ps at SS (54.6), crossing skew 31.6 ps over 49,361 register
  pairs (38.9, target 40 ps).
* Hold cells: 926 at the top (722), 483 a partition, 4,790 in the block
  (4,586).
* Spares: 1,441 at the top (2.91%, worst 18.04 um), 294 a partition; spare
  flops within 17.39, 16.79, 17.20 and 16.96 um of every core, half, quarter
  and APB register of the top.
* Static drop of the top with the chip's M8 every 21.6 um: 1.31 / 1.37% from
  y = 0 um (the sign-off phase), 1.36 / 1.33% from 5.4 um,
  1.37 / 1.36% from 10.8 um and 1.32 / 1.34% from 16.2 um (VDD / VSS); 0.94 /
  0.87% every 10.8 um.
* Sign-off power 279.3 mW (279.1 mW).
* 169,166 placed cells in the chip (14,934 a partition and 49,694 in the top),
  182,469 with taps, and 32 SRAMs.
* Hand-off: each level in both modes at SS, TT and FF timed in a fresh
  session equal to the sign-off within 0.1 ps (12 of 12 cases); the views
  in a wrapper within their margins (top ring ports at most 27.0 ps
  pessimistic at SS, every other port within 0.6 ps; partition at most
  0.8 ps optimistic and 1.7 ps pessimistic); the netlists with supplies equal
  to the sign-off's (561,119 and 62,681 instances).

The ECO rehearsals were made on the development build of 6ca5efe (seven
threads) and signed off with their own configurations: the partition with 14
spare gates and 3 spare flops within 10.74 um, the top with 59 gates (one of
them a repeater) and 4 flops within 35.53 um and one new register on each of
its four clocks, M1 to M5 and V1 to V4 changed at both, frozen passing, both
equivalence checks proved, and the rehearsed top's flat timing, clocks and
crossings (31.5 ps over 49,374 pairs) passing. The run wrote the rehearsal's
record rows. ``make faults`` on the release run's build caught 25 of 25
faults, and the hand-off check's own faults 5 of 5 (wrapper) and 6 of 6
(supply netlist). Two faults of the ECO mapping that the new layout showed were
mended on the way: a repeater for a long new net, and the choice of the
tightest term that passes the patterns.

Known limitations of release 1.6:

* A link reset formed through the difference of the pins' wires cannot show
  in an RTL run; the three-edge filter rests on the bound on the APB pin's wire.
* The limitations of release 1.5 below still hold.


Release 1.5
===========

Release 1.5 hands off the design of release 1.4 with the top's share of the
static drop met under a chip grid of M8 straps every 21.6 um, at any of four
phases, where release 1.4 needed them every 10.8 um. Its release run, one
``make release`` on commit 736a952 from a fresh clone with an empty build
folder, signed off both levels with the release bars and passed every own and
hand-off check (exit 0, 70.7 min), and one ``make eco-rehearsal`` on its build passed
every step (45.9 min) (run record *Chip M8 straps every 21.6 um*). The RTL,
the testbench, the locked limits, the outlines and the partition's layout are
those of release 1.4.

What changed:

* Two more M7 pairs stand over the batch SRAM column and the strip east of it
  (VSS at 187.336 and 190.036 um, VDD 0.736 um east of each), so the top has
  20 supply pin pairs on M7. They are built at the end of the placement
  stage, which builds the whole grid again, so that the placer's routing
  estimate, and with it the placement, stays that of release 1.4.
* The trunk's first net, shared by every clock, takes the tree's
  double-spacing rule, which keeps the top's core insertion inside the plan's
  500 ps.
* ``make feed-points`` writes the chip grid's feed points at each of four
  phases of a 21.6 um grid (M8 lines from y = 0, 5.4, 10.8 and 16.2 um). The
  top's sign-off configuration takes the worst (10.8 um), and ``make
  signoff`` runs the sign-off's IR check alone at the other three and at
  10.8 um pitch for information (``make ir-phases``), with a check that the
  sign-off phase drops the most. A line on the die's edge feeds nothing.
* The drop maps show every phase side by side (``make drop-maps``).
* The README is short; the history of each release stays here.

Static drop of the top, worst point on each rail, VDD / VSS:

.. list-table::
   :header-rows: 1

   * - chip M8 lines
     - release 1.4
     - release 1.5
   * - every 21.6 um from y = 0 um
     - 2.63% / 2.87%
     - 1.31% / 1.37%
   * - every 21.6 um from y = 5.4 um
     - 2.69% / 2.78%
     - 1.36% / 1.33%
   * - every 21.6 um from y = 10.8 um
     - 2.68% / 2.77%
     - 1.37% / 1.36%
   * - every 21.6 um from y = 16.2 um
     - 2.58% / 2.80%
     - 1.32% / 1.34%
   * - every 10.8 um from y = 5.4 um
     - 1.60% / 1.77%
     - 0.94% / 0.87%

Signed-off results of release 1.5
---------------------------------

Worst slack at each corner, in ps unless marked, from the release run, with
release 1.4 beside it.

.. list-table::
   :header-rows: 1

   * - level, mode
     - verdict
     - setup SS / TT / FF
     - hold SS / TT / FF
     - release 1.4
   * - ``dgm_pipe``, func
     - SIGNOFF PASS
     - +97.6 / +150.3 / +171.1
     - +30.0 / +17.1 / +9.4
     - the same
   * - ``dgm_pipe``, shift
     - SIGNOFF PASS
     - +2.573 / +2.610 / +2.630 ns
     - +30.0 / +17.1 / +9.4
     - the same
   * - ``dgm_top``, func
     - SIGNOFF PASS
     - +72.8 / +196.6 / +249.9
     - +25.3 / +14.1 / +7.5
     - +75.6 / +199.3 / +251.2, +26.6 / +16.0 / +8.8
   * - ``dgm_top``, shift
     - SIGNOFF PASS
     - +4.362 / +4.454 / +4.507 ns
     - +25.3 / +14.1 / +7.5
     - +4.363 / +4.456 / +4.509 ns, +26.6 / +16.0 / +8.8

* No slack at any level, mode or corner fell by more than 2.8 ps. The top's
  setup at SS is the filter's window compare in both releases (-2.8 ps), and
  its setup at TT and FF a hop between two chains of one partition. Its hold
  at FF moved from an SRAM write input to an APB configuration register into
  the batch builder (-1.3 ps), and at SS and TT to the crossbar reset's
  register into the allocator (-1.3 and -1.9 ps).
* Flat timing across the hierarchy: func setup +65.7 ps at SS (+70.7) and
  +243.8 ps at FF, hold +25.8 ps at SS and +10.1 ps at FF; shift hold +25.5
  and +10.1 ps.
* Core insertion 495.9 ps (499.4, target 500 ps), core skew across the
  hierarchy 54.6 ps at SS (55.2, target 60 ps), skew at most 53.1 ps per clock
  and level, crossing skew 38.9 ps over 49,361 register pairs (37.4, target
  40 ps); the partitions' pipe input registers at least 1.8 ps before the
  top's core mean (at most 15 ps after).
* Hold cells: 722 at the top (731), 483 a partition, 4,586 in the block
  (4,595).
* Spares: 1,440 at the top (2.92%, worst 18.06 um), 294 a partition; spare
  flops within 17.39, 18.68, 15.96 and 12.74 um of every core, half, quarter
  and APB register of the top (17.39, 17.58, 16.66 and 12.74 um).
* Hand-off timing equal to the sign-off in 12 of 12 cases, and every port of
  both views within its stated margin: the top's ring ports at most 27.5 ps
  pessimistic against 30 ps stated (27.9 ps), every other port within 1.7 ps
  against 2.5 ps.
* Sign-off power 279.1 mW (279.2 mW).
* 168,938 placed cells in the chip (14,934 a partition and 49,466 in the top),
  182,241 with taps, and 32 SRAMs.

The ECO rehearsals were made again on the layouts of that run (45.9 min, seven threads) and signed off with their own configurations: the partition with 14 spare gates and 3 spare flops within 10.74 um, the top with 49 gates and 4 flops within 39.96 um and one new register on each of its four clocks, M1 to M5 and V1 to V4 changed at both, frozen and record passing, both equivalence checks proved, and the rehearsed top's flat timing, clocks and crossings (38.9 ps over 49,374 pairs) passing. ``make faults`` on the release build caught 25 of 25 faults.

Known limitations of release 1.5:

* The drop was signed off at four phases of the chip grid, 5.4 um apart; the
  phases halfway between read up to 1.3749% in one run for information, and
  pitches between 10.8 and 21.6 um were not run.
* The M7 straps and the top's supply pins overhang the outline by 9 nm at the
  north and south edges.
* The limitations of release 1.4 below still hold.


Release 1.4
===========

Release 1.4 hands off the design of release 1.3 with the forwarded ring clock
free of pad cells, spare flops on every clock of the top, and a top rehearsal
with a new register on each clock. Its release run, one ``make release`` on
commit 4dcfa1c from a fresh clone with an empty build folder, signed off both
levels with the release bars and passed every own and hand-off check (exit 0,
62.3 min), and one ``make eco-rehearsal`` on its build passed every
step (run record *Forwarded ring clock and spare flops of release 1.4*). The
figures below come from those two runs. Three release runs came before it: the
first, on commit f5de2cf, did not sign off its top, whose placement had not
been stamped on the partition views; the second, on 0b2a214, ran out of disk
in the top's sign-off; the third, on 0b2a214 too, signed off both levels but
failed the top's wrapper check on the ring ports, where ring_clk's definition
let the sign-off's timer leave out the tree ahead of the ring gate.

What changed:

* ``ring_clk`` is a clock in both modes: generated from core_clk at the ring
  gate's clock input with the quarter edges in functional mode, and from the
  scan clock through the ring gate in shift mode, in the constraints, the
  sign-off configuration and the hand-off SDC. The clock-tree stage's pad loop
  is gone: only the port buffer stands between the gate and the pin, which
  comes 272.7 ps after the core pin at SS (631.1 ps and 18 pad cells in
  release 1.3). The ring outputs take no hold cell (641 before) and the four
  credits 22.
* In shift mode the ring data and credits stay timed against the scan clock's
  mean, since the lock admits a budget against a pin only in the locked
  limits, whose ring entry is for functional mode.
* Each of the top's core, half and quarter gates and its APB root mux has spare
  flops near its registers, 108, 52, 13 and 2, each register within 17.58 um of
  a free spare flop of its clock. A cluster with a second flop gives up a
  NAND2x1, so the top keeps 1,440 spares. ``make signoff`` checks the reach per
  clock, and two faults in ``make faults`` damage it.
* The top's rehearsal adds ``access_fault`` (core), ``hold_refused`` (APB),
  ``input_blocked`` (half) and ``credit_wait`` (quarter), and ``make
  eco-rehearsal`` runs the clocks and crossings checks on the rehearsed top. A
  NAND2 or NOR2 of a patch that would reach beyond 40 um may take a spare AOI22
  or OAI22 with its inputs paired.
* The timing views are written as the sign-off times gates with tied inputs,
  with the reset arcs at the tree's slew. The wrapper check has no tolerance;
  every port is held to 2.5 ps either way, the top's ring ports to 30 ps
  pessimistic.
* The top's flow: its placement restamps on the partition views; its core
  branch is padded until the top's core mean at FF stands at most 15 ps before
  the latest partition register that the view gives; registers that global
  placement leaves on a partition count for the spare reach at the nearest
  free place; hold is repaired first on global routes; the trees are bounded
  at 20 ps of skew. ``make signoff`` holds the top to 1,100 hold cells.
* The hand-off manifest names release 1.4 (it named 1.2).
* The RTL (frozen at b7622b8), the testbench, the locked limits, the outlines
  and the partition's layout are those of release 1.3. The top was laid out
  again, and the record rows of both levels and both rehearsals were renewed.

Signed-off results of release 1.4
---------------------------------

Worst slack at each corner, in ps unless marked, from the release run, with
release 1.3 beside it.

.. list-table::
   :header-rows: 1

   * - level, mode
     - verdict
     - setup SS / FF
     - hold SS / FF
     - release 1.3
   * - ``dgm_pipe``, func
     - SIGNOFF PASS
     - +97.6 / +171.1
     - +30.0 / +9.4
     - +97.6 / +171.1, +30.0 / +9.4
   * - ``dgm_pipe``, shift
     - SIGNOFF PASS
     - +2.573 ns / +2.630 ns
     - +30.0 / +9.4
     - +2.573 ns / +2.630 ns, +30.0 / +9.4
   * - ``dgm_top``, func
     - SIGNOFF PASS
     - +75.6 / +251.2
     - +26.6 / +8.8
     - +78.1 / +251.6, +17.1 / +7.7
   * - ``dgm_top``, shift
     - SIGNOFF PASS
     - +4.363 ns / +4.508 ns
     - +26.6 / +8.8
     - +2.490 ns / +2.616 ns, +19.8 / +7.7

* Flat timing across the hierarchy: func setup +70.7 ps at SS, hold +25.7 ps at
  SS and +10.1 ps at FF; shift hold +25.7 ps at SS and +10.1 ps at FF (release
  1.3: +73.4, +10.3, +10.1, +19.7 and +10.1 ps). The top's setup at SS fell
  2.5 ps and flat setup 2.7 ps, on the filter's window compare, which setup
  repair does not reach and which moves with the placement; the top's setup
  at FF fell 0.4 ps.
* Core insertion 499.4 ps (limit 595 ps, target 500 ps), skew at most 55.2 ps
  per clock and level (limit 80 ps), crossing skew 37.4 ps over 49,361 register
  pairs (limit 80 ps, target 40 ps); the partitions' pipe input registers at
  least 5.8 ps before the top's core mean.
* Hold cells: 731 at the top (1,641), 483 a partition, 4,595 in the block
  (5,505).
* Every port of both views within its stated margin: the top's ring ports at most 27.9 ps pessimistic against 30 ps stated, every other port within 1.7 ps against 2.5 ps.
* Sign-off power 279.2 mW, 211.6 mW of it in the SRAMs (estimate) and 0.11 mW
  in hold cells.
* 168,975 placed cells in the chip (14,934 a partition and 49,503 in the top,
  spares and their ties included), 182,278 with taps, and 32 SRAMs.

The ECO rehearsals were made again on the layouts of that run (39.0 min) and
signed off with their own configurations: the partition with 14 spare gates
and 3 spare flops within 10.74 um, the top with 49 gates and 4 flops within
37.58 um and one new register on each of its four clocks, M1 to M5 and V1 to
V4 changed at both, frozen and record passing, both equivalence checks
proved, and the rehearsed top's flat timing, clocks and crossings (37.4 ps
over 49,374 pairs) passing.

Known limitations of release 1.4:

* apb_clk has two spare flops and quarter_clk thirteen, so a fix that needs
  more new registers on one of them than stand within 40 um of its change
  cannot be made on metal.
* The ECO stage sizes no hold delay itself; the top's rehearsal sets its spare
  delays by hand (``ECO_DELAY``).
* The limitations of release 1.3 below still hold, but for the view margins,
  which are now stated and held without tolerance.


Release 1.3
===========

Release 1.3 hands off the design of release 1.2 with its hold repaired once and
at its causes. Its figures come from one ``make release`` on commit c2203db
from a fresh clone with an empty build folder, and one ``make eco-rehearsal``
on its build (run record *Hold cells of release 1.3*). A first release run on
commit 1675107 failed one hand-off item, which the partition's port nets held
from repair fixed (below).

What changed:

* The partition alone repairs its pipe inputs' hold. Its constraints and
  sign-off configuration take them at a minimum input delay of -30 ps in both
  modes, the hold budget between the levels, and their port buffers are
  HB4xp67 delay cells. The top puts no hold cell on them, and its 30 ps margin
  and delay cells there are gone.
* Hold repair stops at its 10 ps margin, takes the kit's delay cells (HB1xp67
  to HB4xp67), makes a delay cell that drives a macro pin a plain buffer, and
  runs once more on the routed layout with plain buffers.
* Each SRAM's clock twin is fed one level above the register leaves, about
  20 ps ahead of the registers that write it.
* The partition holds the nets from its signal ports to their port buffers
  from repair, so each port meets its own buffer. A delay cell on
  ``half_rst`` had stood before the buffer in the first release run.
* Flat timing of the top takes the port budgets' mean over the top's own
  registers, as the top's sign-off does.
* A top spare cluster holds ten cells (one INVx2 and one NOR2x1 fewer), so the
  spares stay within 3% of the top's placed cells.
* ``make report-hold-cells`` gives every hold cell with its class, path, mode,
  corner and power; ``make signoff`` holds the hold cells to the targets below
  and fails on a top hold cell on a pipe input; ``make check-clocks-top`` holds
  the partitions' pipe input registers within 15 ps after the top's core mean.
* The RTL (frozen at b7622b8), the testbench, the outlines and the floorplans
  are those of release 1.2. Both levels were laid out again, and the record
  rows of both levels and both rehearsals were renewed.

Hold cells, release 1.2 and 1.3:

.. list-table::
   :header-rows: 1

   * - level
     - hold cells
     - area (um2)
     - power (mW, sign-off run)
   * - ``dgm_pipe``, each
     - 1,369 and 483
     - 111.6 and 40.9
     - 0.046 and 0.010
   * - ``dgm_top``
     - 13,497 and 1,641
     - 1,037.0 and 121.8
     - 0.620 and 0.054
   * - block (eight partitions)
     - 24,449 and 5,505
     - 1,929.8 and 449.0
     - 0.988 and 0.134

Signed-off results of release 1.3
---------------------------------

Worst slack at each corner, in ps unless marked, from the release run, with
release 1.2 beside it.

.. list-table::
   :header-rows: 1

   * - level, mode
     - verdict
     - setup SS / FF
     - hold SS / FF
     - release 1.2
   * - ``dgm_pipe``, func
     - SIGNOFF PASS
     - +97.6 / +171.1
     - +30.0 / +9.4
     - +82.8 / +164.8, +28.7 / +9.3
   * - ``dgm_pipe``, shift
     - SIGNOFF PASS
     - +2.573 ns / +2.630 ns
     - +30.0 / +9.4
     - +2.565 ns / +2.625 ns, +28.7 / +9.3
   * - ``dgm_top``, func
     - SIGNOFF PASS
     - +78.1 / +251.6
     - +17.1 / +7.7
     - +67.6 / +247.0, +19.7 / +9.0
   * - ``dgm_top``, shift
     - SIGNOFF PASS
     - +2.490 ns / +2.616 ns
     - +19.8 / +7.7
     - +2.512 ns / +2.625 ns, +17.4 / +9.0

* Flat timing across the hierarchy: func setup +73.4 ps at SS, hold +10.3 ps at
  SS and +10.1 ps at FF; shift hold +19.7 ps at SS and +10.1 ps at FF (release
  1.2: +62.9, +18.2, +9.0, +5.6 and +6.1 ps).
* Core insertion 483.7 ps (limit 595 ps), skew at most 45.0 ps per clock and
  level (limit 80 ps), crossing skew 25.6 ps over 49,361 register pairs (limit
  80 ps); the partitions' pipe input registers at most 7.7 ps after the top's
  core mean.
* Sign-off power 279.2 mW (280.5 mW in release 1.2), 211.6 mW of it in the
  SRAMs (estimate) and 0.13 mW in hold cells.
* 169,964 placed cells in the chip (14,934 a partition and 50,492 in the top,
  spares and their ties included), 183,267 with taps, and 32 SRAMs.

The top's hold at FF fell from +9.0 to +7.7 ps and at SS from +19.7 to
+17.1 ps, and flat hold at SS from +18.2 to +10.3 ps, since the repair stops at
its margin; the run record gives the paths and causes.

The ECO rehearsals of ``eco/README`` were made again on the release 1.3
layouts and signed off with their own configurations against record rows
written on the development build of the same flow: the partition with 14
spare gates and 3 spare flops within 14.4 um, the top with 15 gates and 1 flop
within 26.1 um, M1 to M5 and V1 to V4 changed at both, frozen and record
passing, both equivalence checks proved, and slack as released.

Known limitations of release 1.3:

* The partition's view reads a path through a hold delay cell pessimistic by
  up to 4.5 ps (``half_rst`` at SS), inside the wrapper check's 5 ps
  tolerance; no margin is stated for it.
* The ECO cut was fixed after the release layouts were built (two independent
  sets of patterns, and no tapped net with wiring above M5) after the first
  release run; the release layouts were built with it.
* The limitations of release 1.2 below still hold, but for the hold cells.


Release 1.2
===========

Release 1.2 hands off the design of release 1.1 with spare cells at both
levels and a metal-only ECO flow that was rehearsed once at each level on the
released layouts. Its figures come from one ``make release`` on commit 70d22d4
from a fresh clone with an empty build folder, and one ``make eco-rehearsal`` on
its build (run record *Spare cells and ECO rehearsal of release 1.2*).

What changed:

* A flow stage after global placement puts clusters of tied, open spare cells
  on a grid over each level: 294 in 21 clusters in the partition (1.86% of its
  placed cells) and 1,728 in 144 clusters in the top (2.79%), every logic cell
  within 20 um of a cluster that holds every spare master. The partition's
  clusters hold a flop on each of its clocks, the top's one on its core branch.
  ``make report-cells`` counts the spares as their own class, and the hand-off
  gains a spare map of each level.
* The partition's repair keeps its pipe inputs 150 ps inside their budget, so
  that the top keeps the setup room that its hold delay cells on the pipe
  inputs need.
* ``make eco-pipe`` and ``make eco-top`` take a functional change given as a
  patch under ``eco/`` to the released routed database of a level and make it
  on the spares alone, routing only the changed nets. ``make eco-rehearsal``
  signs both rehearsals off with their own configurations, which hold the
  locked limits and ``[frozen]``.
* The RTL (frozen at b7622b8), the constraints, the outlines and the
  floorplans are those of release 1.1. Both levels were laid out again, and
  the record rows of both were renewed.

Signed-off results of release 1.2
---------------------------------

Worst slack at each corner, in ps unless marked, from the release run, with
release 1.1 beside it.

.. list-table::
   :header-rows: 1

   * - level, mode
     - verdict
     - setup SS / FF
     - hold SS / FF
     - release 1.1
   * - ``dgm_pipe``, func
     - SIGNOFF PASS
     - +82.8 / +164.8
     - +28.7 / +9.3
     - +106.6 / +167.0, +27.7 / +8.8
   * - ``dgm_pipe``, shift
     - SIGNOFF PASS
     - +2.565 ns / +2.625 ns
     - +28.7 / +9.3
     - +2.568 ns / +2.627 ns, +27.7 / +9.4
   * - ``dgm_top``, func
     - SIGNOFF PASS
     - +67.6 / +247.0
     - +19.7 / +9.0
     - +38.1 / +247.4, +26.6 / +7.5
   * - ``dgm_top``, shift
     - SIGNOFF PASS
     - +2.512 ns / +2.625 ns
     - +17.4 / +9.0
     - +2.517 ns / +2.629 ns, +22.1 / +7.5

* Flat timing across the hierarchy: func setup +62.9 ps at SS, hold +9.0 ps at
  FF; shift hold +5.6 ps at SS and +6.1 ps at FF (release 1.1: +30.2, +8.5,
  +16.3 and +8.5 ps).
* Core insertion 481.1 ps (limit 595 ps), skew at most 39.9 ps per clock and
  level (limit 80 ps), crossing skew 31.9 ps over 49,361 register pairs (limit
  80 ps).
* Static drop 1.61% and 1.77% in the top with the chip's M8 straps every
  10.8 um, 0.29% in the partition. Sign-off power 280.5 mW (279.1 mW in release
  1.1).
* 188,766 placed cells in the chip (15,822 a partition and 62,190 in the top,
  spares and their ties included), 202,069 with taps, and 32 SRAMs.

ECO rehearsal of release 1.2
----------------------------

Each level's change of ``eco/README`` was made on the released layout from its
spares alone and signed off with its own configuration (``make eco-rehearsal``
on the release run's build):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - spares used
     - layers changed
     - setup SS, hold FF against the release (ps)
   * - ``dgm_pipe``
     - SIGNOFF PASS, frozen
     - 14 gates and 3 flops, at most 14.4 um from the changed register
     - M1 to M5, V1 to V4
     - +82.8 / +82.8, +9.2 / +9.3
   * - ``dgm_top``
     - SIGNOFF PASS, frozen
     - 14 gates and 1 flop, at most 11.1 um
     - M1 to M5, V1 to V4 (its own cell)
     - +67.6 / +67.6, +9.0 / +9.0

Both are proved equivalent to their patched netlists, the top also to its
patched RTL register by register. The partition's rehearsed netlist is proved
equal to its patched RTL by ``make eco-equiv-pipe``. The rehearsals are not
part of the released function.

Hand-off of release 1.2
-----------------------

The files are those of release 1.1 with a spare map of each level
(``dgm_pipe.spares.tsv``, ``dgm_top.spares.tsv``). ``MANIFEST`` names the
release.

Known limitations of release 1.2
--------------------------------

* Every SRAM figure (timing, power, IR) rests on typical-only models and is an
  estimate.
* The ring reaches about 98% of its rate with uniformly random types (design
  review, case (c)).
* The top's static drop meets its share only with the chip's M8 straps every
  10.8 um over the block.
* The views are pessimistic within the margins that their headers state.
* The top's spare flops are all on the core branch, and moving one to another
  clock for a fix has not been rehearsed. Spare flops are off the scan chains.
* A metal-only change that taps a long net can change M5 and V4 as well as M1
  to M4, as both rehearsals did.
* The netlist with supplies is compared with the sign-off's netlist, since
  the kit has no LVS deck.
* Capture mode is not timed, and no test patterns are delivered.

Release 1.1
===========

Release 1.1 hands off the same design as release 1.0 with timing views that
time the top as its routed layout does, and with the hand-off's missing
checks. Its figures come from one ``make release`` on commit 822838f from a
fresh clone with an empty build folder (run record *Hand-off views of release
1.1*).

What changed:

* Both levels' LEF and Liberty are written on parasitics extracted as the
  sign-off extracts them. The partition's views changed with them, so the top,
  which reads them in every stage, was laid out again and signed off again.
  The RTL, constraints and floorplans are those of release 1.0.
* The views state their derate convention in their header (nominal delay
  arcs, setup and hold arcs with the block's derate), the resets' arcs leave
  out the clock latency that their bounds ignore, and the lines that a parent
  adds for ring_clk are delivered as ``dgm_top.parent.sdc``.
* In a wrapper, every port group of the top's view times within 5 ps of the
  routed top, or pessimistic by its stated margin (30 ps on the ring ports,
  10 ps on the resets, 15 ps on the partition's ``head_pop``).
* The fresh-session check runs in the sign-off's timer, at TT too, and all
  twelve cases equal the sign-off. Constraints at the typical corner are
  delivered for both modes and levels.
* The netlist with supplies is checked against the sign-off's netlist.
* ``make release`` runs the sign-off with the release bars, the hand-off and
  every hand-off check.

Signed-off results of release 1.1
---------------------------------

Worst slack at each corner, in ps unless marked, from the release run. The
partition's figures are those of release 1.0, since its layout is the same.

.. list-table::
   :header-rows: 1

   * - level, mode
     - verdict
     - setup SS / FF
     - hold SS / FF
   * - ``dgm_pipe``, func
     - SIGNOFF PASS
     - +106.6 / +167.0
     - +27.7 / +8.8
   * - ``dgm_pipe``, shift
     - SIGNOFF PASS
     - +2.568 ns / +2.627 ns
     - +27.7 / +9.4
   * - ``dgm_top``, func
     - SIGNOFF PASS
     - +38.1 / +247.4
     - +26.6 / +7.5
   * - ``dgm_top``, shift
     - SIGNOFF PASS
     - +2.517 ns / +2.629 ns
     - +22.1 / +7.5

* Die and outline goals, static drop (1.61% and 1.77% in the top with the
  chip's M8 straps every 10.8 um, 0.29% in the partition) and the bench,
  coverage and mutant results are those of release 1.0.
* Flat timing across the hierarchy: setup +30.2 ps at SS, hold +8.5 ps at FF.
* Core insertion 455.7 ps (limit 595 ps), skew at most 43.3 ps per clock and
  level (limit 80 ps), crossing skew 21.4 ps over 49,361 register pairs (limit
  80 ps).
* 183,038 placed cells in the chip (15,387 a partition and 59,942 in the top),
  196,341 with taps, and 32 SRAMs.

Hand-off of release 1.1
-----------------------

The files are those of release 1.0, with constraints at the typical corner
(``.func.typical.sdc``, ``.shift.typical.sdc``) and the parent's ring clock
lines (``dgm_top.parent.sdc``) added. ``MANIFEST`` names the release.

Known limitations of release 1.1
--------------------------------

* Every SRAM figure (timing, power, IR) rests on typical-only models and is an
  estimate.
* The ring reaches about 98% of its rate with uniformly random types (design
  review, case (c)).
* The top's static drop meets its share only with the chip's M8 straps every
  10.8 um over the block. At 21.6 um it drops 2.69% and 2.79%.
* The top's views are pessimistic by up to 27.9 ps on the ring ports and
  5.7 ps on the resets, and the partition's by up to 13.3 ps on ``head_pop``,
  as their headers state.
* The netlist with supplies is compared with the sign-off's netlist, since
  the kit has no LVS deck.
* Capture mode is not timed, and no test patterns are delivered.

Release 1.0
===========

Release 1.0 is the first hand-off of the digest merger to chip integration:
the hard block ``dgm_top`` with its eight ``dgm_pipe`` partitions, signed off
in both modes at every corner. Its figures come from one clean rebuild, ``make
signoff`` on commit 0fc4755 from a fresh clone with an empty build folder
(run record *Clean rebuild of both levels*), and the release bars were run on
the same layouts with ``signoff run --release``.

The RTL is frozen at commit b7622b8, and the layouts are those of the earlier
sign-off on 1b553a1, rebuilt to the same figures. The bench has since gained
the ``collisions`` run, and every own check has been seen to fail on a damaged
input.

Signed-off results
------------------

Worst slack at each corner, in ps unless marked:

.. list-table::
   :header-rows: 1

   * - level, mode
     - verdict
     - setup SS / FF
     - hold SS / FF
   * - ``dgm_pipe``, func
     - SIGNOFF PASS
     - +106.6 / +167.0
     - +27.7 / +8.8
   * - ``dgm_pipe``, shift
     - SIGNOFF PASS
     - +2.568 ns / +2.627 ns
     - +27.7 / +9.4
   * - ``dgm_top``, func
     - SIGNOFF PASS
     - +43.1 / +252.8
     - +25.6 / +7.3
   * - ``dgm_top``, shift
     - SIGNOFF PASS
     - +2.501 ns / +2.620 ns
     - +26.6 / +6.8

* Die 192.24 x 345.6 um (66,438.1 um2) for the top and 120.528 x 38.61 um
  (4,653.6 um2) for the partition, within the outline goals.
* Static drop 1.61% (VDD) and 1.77% (VSS) in the top with the chip's M8 straps
  every 10.8 um, and 0.29% in the partition, against shares of 2.0% and 1.0%.
* Flat timing across the hierarchy: setup +40.8 ps at SS, hold +8.8 ps at FF.
* Core insertion 464.5 ps (limit 595 ps), skew at most 43.3 ps per clock and
  level (limit 80 ps), crossing skew 22.9 ps over 49,361 register pairs (limit
  80 ps).
* 182,723 placed cells in the chip (15,387 a partition and 59,627 in the top),
  196,026 with taps, and 32 SRAMs.
* Bench, coverage (100% lines and branches) and mutants (30 of 30 and 29 of 30)
  at both levels, equivalence of the placed partition, scan shift through all
  twelve chains and the phase simulation.

Hand-off
--------

``make handoff`` builds the views of both levels from the finished databases
into ``build/handoff``, and ``make handoff-check`` times them in a fresh
session. The files and how they are made are described in *Oryx-DGM
integration notes*, section *Hand-off views*.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file, per level
     - content
   * - ``.gds``
     - final layout, the partitions merged into the top
   * - ``.v`` and ``.pg.v``
     - routed netlist, and the same with VDD and VSS for the chip's LVS
   * - ``.max.spef`` and ``.min.spef``
     - parasitics at maximum and minimum RC
   * - ``.func.slow.sdc``, ``.func.fast.sdc``, ``.shift.slow.sdc``, ``.shift.fast.sdc``
     - self-contained constraints, every value a number
   * - ``.lef`` and ``_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - abstract and timing views at SS, TT and FF
   * - ``.crossings.slow.rpt``, ``.crossings.fast.rpt`` and their ``.pairs``
     - launch-to-capture skew of every register pair between clock ratios
   * - ``phase_unit.log``, ``phase_top.log`` (top only)
     - the phase simulation with the edges checked after reset release and
       after scan exit
   * - ``MANIFEST``
     - sha256 of every file, the commit and the sign-off run of each level

Known limitations
-----------------

* Every SRAM figure (timing, power, IR) rests on typical-only models and is an
  estimate. The constraints derate the SRAMs by 10% for it.
* The ring reaches the full rate when digest types arrive in batch-sized runs.
  With uniformly random types it gives about 98%, a limit of two batch buffers
  per type (design review, case (c)).
* The top's static drop meets its share only with the chip's M8 straps every
  10.8 um over the block. At 21.6 um it drops 2.69% and 2.79% (*Oryx-DGM
  integration notes*, section *Power*).
* The top's LEF and Liberty do not time its ports as the routed top does, so
  the netlist with its parasitics is the reference for port timing. A fresh
  timing session on the hand-off differs from the sign-off by up to 9.1 ps of
  setup in two cases, through the check timer's reading (run record *Hand-off
  views and the new-user timing check*). Both stay open in the pending list.
* Capture mode is not timed, and no test patterns are delivered.
