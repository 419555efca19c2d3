Forwarded ring clock and spare flops of release 1.4
===================================================

Release 1.4 changes two things at the top. ``ring_clk`` becomes a forwarded
clock in shift mode too and loses its pad cells, and every clock of the top
gets spare flops on its own tree, so that a metal-only fix finds a register on
any clock. The RTL, the testbench, the locked limits and the partition's layout
are those of release 1.3. The partition's views are now written as the
sign-off times gates with tied inputs (*Timing views within their stated
margins*), and the top's rehearsal has a new register on each clock (*ECO
rehearsal on every clock of the top*).

The sections up to *First release run* come from the development build of
commit 0f6f79a, whose ``make signoff SIGNOFF_FLAGS=--record`` renewed the
record rows of both levels (both SIGNOFF PASS), from ``make
report-hold-cells`` and the own checks on that build, and from ``make
eco-rehearsal ECO_SIGNOFF_FLAGS=--record`` on it. The 1.3 figures are those of
the release build of c2203db, and the shift-mode ring_clk figures of 1.3 were
read on that build with the clocks check of this release. A first release run
of commit f5de2cf did not reproduce the development build's top and did not
sign off (*First release run*). The fixes that followed, the renewed record
rows, the release runs of 1.4 and the rehearsal on the last one's build are
in the sections after it, with the before-and-after table of release 1.3
against the release run of 1.4. The third release run failed the top's
wrapper check on the ring ports; the cause, the change to the constraints and
the fourth release run, which made release 1.4, follow (*The ring clock at the
ring gate's clock input*, *Fourth release run*).

The forwarded ring clock
------------------------

In release 1.3 the shift constraints read ``ring_clk`` as a data output against
the scan clock's mean, and the top's clock-tree stage added BUFx2 pad cells
behind the ring gate until that check kept its hold margin. Eighteen pads put
ring_clk at its pin 631.1 ps from the core pin at SS, about 215 ps after the
ring registers' clock, and the 259 ring outputs, timed against ring_clk at the
pin with a minimum of 0 ns, took 641 hold cells.

``ring_clk`` clocks the host DMA's ring port in both modes and no tester pin
reads it. The shift constraints now define it as a clock generated from the
scan clock through the ring gate, as the functional constraints do from the
quarter clock, and the pad loop is gone from the clock-tree stage. Between the
gate and the pin stands the port buffer alone::

    u_clock_reset.u_ring_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
    output12035/Y (BUFx2_ASAP7_75t_L)
    ring_clk (out)

The pin now comes 228 to 239 ps ahead of the ring registers' clock at SS, so
the ring outputs need no delay cell. The credits need delay instead, and the
two timers read them differently. The layout tool's timer starts a credit at
ring_clk's full latency from the core pin. The sign-off's timer starts it at
ring_clk's latency from the ring gate, leaving out the tree ahead of the gate
(the launch read 41.3 ps at SS against 240.2 ps), also with the pin named as
the reference. A first layout repaired to the layout tool's reading failed the
sign-off's hold on all four credits (-119.2 ps at SS, -91.5 ps at FF). Before
each hold repair the top's flow now lowers the credits' minimum input delay by
the ring gate's earliest clock arrival (124.9 to 137.1 ps), so that the repair
pads them to the sign-off's reading. The fast corner binds, and the credits
keep 150 ps and more of hold at the pin on the layout tool's reading.

The sign-off wants a budget entry for every port it times in shift mode, and
the lock admits a budget against a pin only in the locked limits, whose ring
entry is for functional mode. A shift entry against the pin failed the lock. In
shift mode the ring data and credits are therefore timed against the scan
clock's mean like every other data port, with the 0 and 2.0 ns budgets they
had, and ring_clk carries no budget.

The credits' pad to the sign-off's reading held up to the third release run.
Release 1.4 generates ring_clk at the ring gate's clock input instead, so that
both timers read it alike, and the pad is gone (*The ring clock at the ring
gate's clock input*).

Spare flops on every clock
--------------------------

The spare stage now gives each clock of the top flops at the grid points
nearest its registers, 3 um inside the 20 um reach, and a cluster with a
second flop gives up a NAND2x1, so the top keeps 1,440 spares (plan, *Spare
cells*). The top's spare check traces every register's and spare flop's clock
to its root and judges the reach per clock. With the spare flops as sinks, the
top's core tree came out with eight levels instead of seven, and its insertion
rose to 506.2 ps at SS, over the plan's 500 ps target. A trial that took the
spare flops off the trees for the tree builder and hung each on its clock's
nearest leaf buffer afterwards gave a tree of five levels with 90.1 ps of core
skew and 50.4 ps of setup, so it was not kept.

The shift mode of the clocks check
----------------------------------

The top's clocks check now also runs in shift mode, where it judges ring_clk at
its pin. The scan clock's spread over the top's registers is reported there and
not judged: it is 90.6 ps at SS (72.0 ps in release 1.3), because the APB tree
is padded to the core tree's mean on placement estimates and ends about 30 ps
after it on the routed layout. The hold this costs on the scan hops between
APB and core registers is repaired and signed off.

Release 1.3 against the development build of 0f6f79a
----------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.3
     - development build of 0f6f79a
   * - ring_clk at its pin from the core pin, func, SS and FF
     - 631.1 and 356.5 ps (18 pad cells)
     - 270.4 and 158.7 ps (port buffer only)
   * - ring_clk at its pin from the scan pin, shift, SS and FF
     - 658.9 and 371.4 ps
     - 298.2 and 173.5 ps
   * - ring outputs, func, flat: setup SS, FF; hold SS, FF
     - 1714.5, 1826.3; 10.3, 11.4 ps
     - 1475.7, 1690.3; 293.4, 165.0 ps
   * - ring credits, func, flat: setup SS, FF; hold SS, FF
     - 1767.2, 1960.5; 232.2, 109.9 ps
     - 1541.1, 1864.8; 293.9, 150.7 ps
   * - top hold cells (area)
     - 1,641 (121.8 um2)
     - 997 (73.0 um2)
   * - ring outputs / credits classes
     - 641 / 0
     - 0 / 36
   * - scan, SRAM, APB, other, reset
     - 410, 186, 114, 85, 94
     - 408, 193, 151, 128, 31
   * - half to quarter, core to half, half to core, partition outputs
     - 96, 14, 1, 0
     - 14, 17, 17, 2
   * - partition hold cells, block
     - 483 (40.9 um2), 5,505
     - 483 (40.9 um2), 4,861
   * - top spares, share, whole-cluster reach
     - 1,440, 2.86%, 18.01 um
     - 1,440, 2.90%, 17.98 um
   * - top spare flops core, half, quarter, APB
     - 144, 0, 0, 0
     - 107, 54, 15, 2
   * - reach to a spare flop of the same clock, core, half, quarter, APB
     - 16.47 um, none, none, none
     - 16.47, 16.09, 15.47, 12.69 um
   * - insertion at SS: top core, partition flops, half, quarter, APB
     - 483.7, 472.2, 482.2, 479.7, 511.1 ps
     - 506.2, 465.0, 523.8, 509.6, 538.4 ps
   * - skew at SS: top core, half, quarter, APB; partition core, half
     - 45.0, 34.1, 10.3, 1.1; 13.5, 6.3 ps
     - 58.7, 46.4, 11.7, 1.5; 13.4, 6.3 ps
   * - core skew across the hierarchy, SS and FF
     - 45.0 and 34.5 ps
     - 58.7 and 39.9 ps
   * - crossing skew, 49,361 pairs, SS and FF
     - 25.6 and 15.1 ps
     - 43.9 and 22.5 ps
   * - port-register skew (sign-off), partition and top
     - 10.1 and 34.8 ps
     - 10.1 and 38.2 ps
   * - partition, setup SS, FF; hold SS, FF
     - 97.6, 171.1; 30.0, 9.4 ps
     - 97.6, 171.1; 30.0, 9.4 ps
   * - top func, setup SS, FF; hold SS, FF
     - 78.1, 251.6; 17.1, 7.7 ps
     - 98.2, 250.3; 21.5, 8.7 ps
   * - top shift, setup SS; hold SS, FF
     - 2.49 ns; 19.8, 7.7 ps
     - 4.36 ns; 21.5, 8.7 ps
   * - flat func, setup SS; hold SS, FF
     - 73.4; 10.3, 10.1 ps
     - 88.0; 16.4, 10.1 ps
   * - flat shift, hold SS, FF
     - 19.7, 10.1 ps
     - 16.4, 10.1 ps
   * - block power (workload, TT): SRAM, other logic, hold cells
     - 279.2 mW: 211.6, 67.5, 0.13
     - 279.2 mW: 211.6, 67.5, 0.11
   * - placed cells: partition, top, chip (with taps)
     - 14,934, 50,492, 169,964 (183,267)
     - 14,934, 49,813, 169,285 (182,588)

The flat shift hold at SS is the one slack below release 1.3. Its worst end is
now a half-to-quarter path into the ring data registers
(``u_batch_builder.u_reader.beat_second[0][64]`` to
``u_ring_port.ring_data[192]``), the same in both modes, where the top's half
tree ends at 523.8 ps against the quarter tree's 497.9 to 509.6 ps. The repair
leaves it at its margin at FF (10.1 ps) and it reads 16.4 ps at SS. In release
1.3 the worst shift end at SS was a scan hop at 19.7 ps. The top's setup at FF
fell 1.3 ps and stays above 250 ps. The top's SLVT share rose from 1.92% to
3.10% (limit 25%).

What the targets read on the development build
----------------------------------------------

* No pad cell stands between the ring gate and its pin, and no hold cell on a
  clock path: met.
* Ring-output hold class at most 100 cells: 0 on the outputs, 36 on the
  credits.
* Top hold cells at most 1,100: 997, which ``make signoff`` now checks.
* Every register of each top clock within 20 um of a free spare flop on that
  clock: met, 16.47 um at worst.
* The plan's tree targets are missed at the top by the new tree: core insertion
  506.2 ps against 500 ps (limit 595 ps) and crossing skew 43.9 ps against
  40 ps (limit 80 ps). The trial above, the one other tree tried, was worse.

ECO rehearsal on the development build
--------------------------------------

``make eco-rehearsal ECO_SIGNOFF_FLAGS=--record`` on the development build
(7 threads on cores 8 to 14) passed every step. ``dgm_pipe_eco`` and
``dgm_top_eco`` gave SIGNOFF PASS with ``frozen`` (29 and 30 checks passed,
the record rows written), and the rehearsed partition's equivalence proof
passed. The top's change took 49 spare gates and 4 spare flops, the farthest
39.08 um from its anchor, and the partition's 14 gates and 3 flops within
10.74 um. Each new register of the top sits on a spare flop of its own clock:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - register
     - clock
     - arrival at SS
     - crossing pairs, worst skew
   * - ``u_apb_regs.access_fault``
     - core_clk
     - 479.0 ps
     - none
   * - ``u_apb_regs.hold_refused``
     - apb_clk
     - 537.6 ps
     - none
   * - ``u_batch_builder.input_blocked``
     - half_clk
     - 510.0 ps
     - 2, 34.2 ps
   * - ``u_ring_port.credit_wait``
     - quarter_clk
     - 508.3 ps
     - 11, 32.5 ps

The clocks check of the rehearsed top read every insertion and skew of the
base (core 506.2 ps, skew 58.7, 46.4, 11.6 and 1.3 ps) with the used spare
flops counted, and the crossings check 43.9 and 22.5 ps over 49,374 pairs. Its
flat timing read setup +88.0 ps at SS and hold +12.7 ps at SS and +8.8 ps at
FF in both modes, and its sign-off +98.2 ps setup, +8.7 ps hold and 38.3 ps of
port-register skew. Only M1 to M5 and V1 to V4 differ from the base GDS at
both levels. The rehearsal's bench run failed on the released RTL (242
errors) and passed on the patched one.

First release run
-----------------

``make release`` from a fresh clone of f5de2cf beside the main checkout, with
build/ a link to a new empty folder, on 8 threads pinned to cores 0 to 7, ran
its sign-off stage in 45 minutes (partition 7.5 min, top 24.9 min) and was
stopped by hand in the last own check, since the sign-off of the top had
failed. The partition gave SIGNOFF PASS with the release bars, its record rows
included, and its layout equals the development build's. The top gave SIGNOFF
FAIL on two checks:

::

    FAIL  record       20 of 21 items passed
            fail setup_slack_ns: 0.058713, recorded as 0.098213 (within 0.0188)
    ERROR faults       6 of 8 items passed
            error spare_clock: the command fails without the fault
            error partition_clock: the command fails without the fault

and three own checks failed on its layout::

    FAIL clocks dgm_top func fast: 1 of 42 figures missed (pipe input registers after the top's core mean)
    FAIL dgm_top spares: 1 registers of clock half lie more than 20.0 um from a free spare flop on it
    FAIL hold cells on the nets into 2056 pins that the partitions repair: 43, such as u_pipe2/pipe_data[107]

The cause is a stamp. The top's placement stage times the partitions by their
slow view, but its stamp did not take the views' content. The development
build was placed before the views were written as the sign-off times gates
with tied inputs, and only its clock-tree stage and later ran with the new
views. The fresh clone placed with the new views, and the whole top came out
otherwise: 109, 51, 13 and 2 spare flops, a core tree of six levels (464.6 ps
at SS), the partitions' pipe input registers 17.0 ps after the top's core mean
at FF (limit 15 ps), so the top repaired 43 of their nets, one crossbar
register (``u_crossbar.xbar_digest1[67]``) legalized into a channel 31.70 um
from the nearest half spare flop, and setup +58.7 ps and hold +3.9 ps in its
sign-off. The faults check failed because its clean runs of those two own
checks failed. The placement stage now restamps on the partition's views
(commit d751162). The development build no longer stands for what the
committed flow builds, and its record rows must be renewed once a layout of
the committed flow passes.

Open after this run:

* The committed flow's top misses the pipe input registers' 15 ps window at FF
  and puts hold cells on 43 pipe inputs, and one half register lands beyond
  the spare reach. The spare flops chosen from the placed registers leave no
  room for a register that legalization moves into a channel, and nothing
  aligns the top's core tree with the partitions' beyond the trunk's fixed
  branch point. Both need a fix before release 1.4 can be made.
* Release 1.4, its rehearsal on the release build and the hand-off checks on
  the new views have not been run to the end.

Fixes after the first release run
---------------------------------

Four changes to the top's flow, each from a cause read on a layout of the
committed flow, and one to the ECO mapping. Each was judged on the top's own
checks after a full top run (about 5 minutes) from the unchanged placement
stage inputs:

* **Spare reach of legalized registers** (commit 8fcd689). Global placement
  leaves some registers on a partition or its halo, and legalization moves
  them into the rows of the nearest channel. The spare stage now counts such a
  register at the nearest free place instead of where global placement left
  it. On the next placement it moved 11 registers, and the worst half register
  lay 17.17 um from a half spare flop (31.70 um in the first release run).
* **The top's core branch against the partitions** (commit 59e5efb). Before
  the divided branches are padded, the clock-tree stage pads the top's branch
  until the top's core mean at the fast corner stands at most 15 ps
  (``top_core_lead``) before the latest partition register, read as the
  partition clock pin's late arrival plus the view's ``max_clock_tree_path``
  at the pin's slew. Run alone on the first release run's placement, the
  stage found the top 16.1 ps early, took one pad cell and ended 0.8 ps early,
  and the top's core mean at SS went from 460.2 to 483.3 ps. The placements
  since then needed no pad (the top 4.3 and 9.3 ps late). The pipe input
  registers then stood 0.1 to 0.4 ps after the top's core mean at FF, and
  4.8 ps before it in the release (17.0 ps after it in the first release run,
  15 ps allowed).
* **Hold at the top on global routes first** (commit 0300521). With the two
  fixes above the top came out with 1,133 hold cells, over the 1,100 target.
  Of those, 245 sat on paths that met the 10 ps margin with the cell bypassed
  on the routed layout (``make report-hold-cells``), nearly all from the
  repair after the tree, which times placement wires. The clock-tree stage now
  repairs setup only, and hold is repaired first on global routes and again
  on the routed layout. The same tree then took 833 hold cells, and every own
  check passed.
* **Tree bound of 20 ps at the top** (commit a4abf1b). On that layout the
  crossings read 57.6 ps at SS against the plan's 40 ps target (25.6 ps in
  release 1.3), the worst pairs between the earliest core leaves of
  ``u_gearbox_out.fifo`` (468.5 ps) and the latest half leaves of
  ``u_gearbox_out.bb_digest`` (526.1 ps). The core tree's registers spread over
  436.5 to 494.4 ps and the half tree's over 490 to 526 ps (SRAM twins at 472
  to 490 ps by design), each about 36 ps against the tree builder's 30 ps
  bound. Two trees meet the 40 ps target only with each tree's registers
  within about 20 ps, so the top's bound went to 20 ps. The crossings then read
  39.5 ps at SS and 29.7 ps at FF, the top's hold cells fell to 738, flat setup
  at SS rose from +66.4 to +70.6 ps, and core insertion read 497.4 ps.
* **ECO stand-ins** (commit cf90bd2). On the layout of 0300521 the top's
  rehearsal needed a NOR2 40.03 um from its point in the APB corner, where 49
  spare gates of the change crowd, and the ECO stage stops at 40 um. A NAND2 or
  NOR2 that would reach beyond 40 um may now take a left-over AOI22 or OAI22
  with its B pair on the nets of its A pair, after the patch's own AOI22 and
  OAI22. On that layout the rehearsal then put five of its ten NOR2 on spare
  OAI22, its farthest spare stood 37.69 um away, and the sign-off's
  equivalence check of the rehearsed top proved it.

Record rows
-----------

The record rows of both levels and both rehearsals were renewed with
``--record`` on a development build of commit a4abf1b, whose layouts the
committed flow rebuilds: the partition from the same inputs as before, the top
from its placement onward. The rows of the development build of 0f6f79a no
longer stood for the committed flow, whose top is placed with the partition
views that the sign-off times (*First release run*), and the fixes above
changed the top's layout again. The rows written on the way, on builds of
59e5efb and 0300521, were replaced. What was run:

* On the build of 59e5efb: ``make signoff-top SIGNOFF_FLAGS=--record`` gave
  SIGNOFF PASS (setup +76.6 ps, hold +9.4 ps), but the own hold check failed
  on 1,133 cells. ``make faults`` (8 threads, 3.5 min) caught all 25 faults,
  the two spare faults of the top included.
* On the build of 0300521: ``make signoff-pipe signoff-top
  SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS at both levels (top setup
  +76.7 ps, hold +8.2 ps, 833 hold cells). A first top run there failed
  ``levels``, since the build held no partition run of its own. ``make
  eco-rehearsal ECO_SIGNOFF_FLAGS=--record`` first stopped at the 40.03 um
  spare, and with the stand-ins passed every step (41.9 min).
* On the build of a4abf1b, whose top was first laid out at 7 threads and then
  again at 8, with the same database: ``make signoff-pipe signoff-top
  SIGNOFF_FLAGS=--record`` (8 threads, cores 0 to 7, 35.6 min) gave SIGNOFF
  PASS at both levels, the top with setup +74.9 ps and hold +8.0 ps. ``make
  eco-rehearsal ECO_SIGNOFF_FLAGS=--record`` (7 threads, cores 8 to 14,
  43.0 min) passed every step: both rehearsals SIGNOFF PASS with ``frozen``,
  the rehearsed partition's equivalence proved, the rehearsed top's clocks,
  crossings and flat timing passed, the bench run failed on the released RTL
  and passed on the patched one, and only M1 to M5 and V1 to V4 changed at
  both levels. These rows stood until the change of *The ring clock at the
  ring gate's clock input*, which renewed the top's and the top rehearsal's
  rows on a development build of 28e9b42; the partition's rows stand.

A ``make faults`` run on the build of 0300521, whose partition build was a
tree of links into another build, let its first fault's damage write through
the links into that build's partition database. That build was not used
again, and the release build holds no links.

Release 1.3 against the release run of 1.4
------------------------------------------

Release 1.3 figures are those of its release build (c2203db); release 1.4
figures are those of the fourth release run (4dcfa1c, *Fourth release run*),
whose layouts equal the development build of 28e9b42.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.3
     - release 1.4
   * - ring_clk at its pin from the core pin, func, SS and FF
     - 631.1 and 356.5 ps (18 pad cells)
     - 272.7 and 159.7 ps (port buffer only)
   * - ring_clk at its pin from the scan pin, shift, SS and FF
     - 658.9 and 371.4 ps
     - 300.3 and 174.5 ps
   * - ring outputs, func, flat: setup SS, FF; hold SS, FF
     - 1714.5, 1826.3; 10.3, 11.4 ps
     - 1484.3, 1687.6; 249.8, 143.0 ps
   * - ring credits, func, flat: setup SS, FF; hold SS, FF
     - 1767.2, 1960.5; 232.2, 109.9 ps
     - 1822.4, 2005.1; 58.1, 14.3 ps
   * - top hold cells (area)
     - 1,641 (121.8 um2)
     - 731 (52.3 um2)
   * - ring outputs / credits classes
     - 641 / 0
     - 0 / 22
   * - scan, SRAM, APB, other, reset
     - 410, 186, 114, 85, 94
     - 329, 84, 68, 69, 67
   * - half to quarter, core to half, half to core, partition outputs
     - 96, 14, 1, 0
     - 67, 20, 0, 5
   * - partition hold cells, block
     - 483 (40.9 um2), 5,505
     - 483 (40.9 um2), 4,595
   * - top spares, share, whole-cluster reach
     - 1,440, 2.86%, 18.01 um
     - 1,440, 2.92%, 18.06 um
   * - top spare flops core, half, quarter, APB
     - 144, 0, 0, 0
     - 108, 52, 13, 2
   * - reach to a spare flop of the same clock, core, half, quarter, APB
     - 16.47 um, none, none, none
     - 17.39, 17.58, 16.66, 12.74 um
   * - insertion at SS: top core, partition flops, half, quarter, APB
     - 483.7, 472.2, 482.2, 479.7, 511.1 ps
     - 499.4, 464.8, 517.0, 494.7, 526.4 ps
   * - skew at SS: top core, half, quarter, APB; partition core, half
     - 45.0, 34.1, 10.3, 1.1; 13.5, 6.3 ps
     - 52.5, 50.2, 8.7, 1.6; 13.4, 6.3 ps
   * - core skew across the hierarchy, SS and FF
     - 45.0 and 34.5 ps
     - 55.2 and 36.0 ps
   * - pipe input registers after the top's core mean, SS and FF
     - 7.7 ps at most
     - -27.8 and -5.8 ps
   * - crossing skew, 49,361 pairs, SS and FF
     - 25.6 and 15.1 ps
     - 37.4 and 28.6 ps
   * - port-register skew (sign-off), partition and top
     - 10.1 and 34.8 ps
     - 10.1 and 32.3 ps
   * - partition, setup SS, FF; hold SS, FF
     - 97.6, 171.1; 30.0, 9.4 ps
     - 97.6, 171.1; 30.0, 9.4 ps
   * - top func, setup SS, FF; hold SS, FF
     - 78.1, 251.6; 17.1, 7.7 ps
     - 75.6, 251.2; 26.6, 8.8 ps
   * - top shift, setup SS; hold SS, FF
     - 2.49 ns; 19.8, 7.7 ps
     - 4.36 ns; 26.6, 8.8 ps
   * - flat func, setup SS; hold SS, FF
     - 73.4; 10.3, 10.1 ps
     - 70.7; 25.7, 10.1 ps
   * - flat shift, hold SS, FF
     - 19.7, 10.1 ps
     - 25.7, 10.1 ps
   * - block power (workload, TT): SRAM, other logic, hold cells
     - 279.2 mW: 211.6, 67.5, 0.13
     - 279.2 mW: 211.6, 67.6, 0.11
   * - placed cells: partition, top, chip (with taps)
     - 14,934, 50,492, 169,964 (183,267)
     - 14,934, 49,503, 168,975 (182,278)

Three slacks fall below release 1.3: setup at SS in the top's sign-off
(+75.6 against +78.1 ps) and in flat timing (+70.7 against +73.4 ps), and
setup at FF in the top's sign-off (+251.2 against +251.6 ps). The two at SS
are the filter's window compare, from ``u_filter.lookup_digest`` to
``u_filter.compare_in_window``, the worst setup path of release 1.3 too. Its
slack is about 65 ps over the repair's 10 ps margin, so setup repair never
works on it, and it moves with the top's placement: +58.7 ps in the first
release run, +76.7 ps on the build of 0300521, +74.9 ps in the third release
run and +75.6 ps in the fourth. Hold rose at every level and corner but the
partition's, which is unchanged, and flat hold at FF, which stays +10.1 ps.
The top's SLVT share rose from 1.92% to 2.32% (limit 25%). The scan clock's
spread over the top's registers in shift mode is 79.2 ps at SS (72.0 ps in
release 1.3), reported and not judged. The ring outputs' flat figures fell by about 27 ps, since
the layout tool's timer now reads ring_clk without the credit for the clock
path it shares with the ring registers, which the sign-off's timer gives
(*The ring clock at the ring gate's clock input*). The credits' flat hold fell
with their pad, to +14.3 ps at FF over the repair's 10 ps margin.

Release runs
------------

The second and third runs cloned commit 0b2a214 beside the main checkout,
with build/ a link to a new empty folder, and ran ``make release`` on 8
threads pinned to cores 0 to 7.

* The second release run (after the first, on f5de2cf) rebuilt both levels
  with the layouts of the development build of a4abf1b, byte for byte in the
  partition's and the top's finished databases, and gave SIGNOFF PASS for the
  partition with the release bars (30 checks passed). Its top sign-off failed
  one check, ``faults``, whose project copies found no space left on the disk
  (``[Errno 28] No space left on device``): the rehearsal ran beside it in the
  same build, and the disk held 11 GB free. The run was stopped, the machine's
  older builds were removed (58 GB free), and the release was run once more
  from a fresh clone.
* The third release run (71.0 min, the rehearsal beside it on cores 8 to 14)
  rebuilt the same layouts byte for byte and gave SIGNOFF PASS at both levels
  with the release bars: the partition with 30 checks passed (record, faults
  and lock included) in its own sign-off, the top with 31, 8 of 8 planted
  faults caught and 21 of 21 record items. Every own check passed. The
  hand-off was built; its timing in a fresh session equalled the sign-off in
  all 12 cases within 0.1 ps, both netlists with supplies passed, and the
  partition's wrapper check passed at all three corners (at most 0.8 ps
  optimistic and 1.7 ps pessimistic). The top's wrapper check failed at every
  corner on the ring ports alone, and ``make release`` ended with exit 2::

      FAIL wrapper of dgm_top func slow: port groups at most 175.3 ps optimistic and 260.3 ps pessimistic against the routed layout, beyond the stated margins
      group          dir    view setup  view hold layout setup layout hold    setup     hold  verdict
      ring_credit    input    1531.829    250.489   1791.862     75.161   -260.0    175.3  OPTIMISTIC beyond 2.5 ps
      ring_data      output   1499.744    249.223   1324.991    509.508    174.8   -260.3  PESSIMISTIC beyond 30 ps

  The "layout" columns are the hand-off timing of the routed layout, which
  equals the sign-off (ring outputs' hold +509.5 ps at SS). The flat timing
  check reads the same hold at +276.4 ps, near the view's +249.2 ps. The
  hand-off timing and the sign-off therefore read ring_clk at its pin about
  233 ps earlier than the flat check and the view, which is about the tree
  ahead of the ring gate; on the development builds the sign-off left that
  tree out for the credits too (*The forwarded ring clock*). On the release
  1.3 layouts, with 18 pad cells between the gate and the pin, view and
  layout agreed within 27.9 ps. The cause in the timers' reading of the
  generated clock was not found before the end of that session, so release
  1.4 was not made then. The constraints create
  ``quarter_clk`` on the ring gate's output pin too, the pin from which
  ``ring_clk`` is generated with ``-combinational``. In a separate session on
  the release run's hand-off (netlist, SPEF and SDC at SS), the SDC as handed
  off reads ``ring_data[43]`` at +509.5 ps hold and +1403.3 ps setup. With
  ``ring_clk`` instead generated from ``core_clk`` at the ring gate's clock
  input with edges 1, 2 and 9, it reads +276.9 ps and +1605.7 ps, as the flat
  check reads the hold. That definition is the change of the next section.
* ``make eco-rehearsal`` on the third run's build (7 threads, cores 8 to 14,
  41.7 min) passed every step: both rehearsals SIGNOFF PASS with ``frozen``
  (30 and 31 checks passed, record included), 14 spare gates and 3 spare
  flops within 10.74 um in the partition and 49 gates and 4 flops within
  37.58 um at the top, the rehearsed partition's equivalence proved, the
  rehearsed top's flat timing (+70.6 ps setup at SS, +10.0 ps hold at FF),
  clocks (46 figures) and crossings (39.5 ps over 49,374 pairs) passed, the
  bench run failed on the released RTL and passed on the patched one, and
  only M1 to M5 and V1 to V4 differ from the base GDS at both levels. The
  top's new registers sit on spare flops of their own clocks: ``access_fault``
  core at 464.1 ps, ``hold_refused`` APB at 525.9 ps, ``input_blocked`` half
  at 498.4 ps (2 crossing pairs, 34.2 ps), ``credit_wait`` quarter at
  486.2 ps (11 pairs, 22.0 ps). Port-register skew of the rehearsed top is
  32.9 ps.

The ring clock at the ring gate's clock input
---------------------------------------------

The functional constraints created ``quarter_clk`` on the ring gate's output as
well as on the quarter gate's, and generated ``ring_clk`` from that output pin
with ``-combinational``. The layout tool's timer counted the tree ahead of the
gate in ring_clk's latency at the pin; the sign-off's timer, and the hand-off
timing check that runs it, started ring_clk at the gate's output, where
quarter_clk is defined, and so read the pin about 233 ps early at SS. That was
the ring ports' wrapper failure of the third release run, and the credits'
pad to the sign-off's reading (*The forwarded ring clock*).

Commit 28e9b42 generates ``ring_clk`` from ``core_clk`` at the ring gate's
clock input with edges 1, 2 and 9, since the gate passes the core pulse on
every fourth core edge, and leaves quarter_clk on the gate's output. Both
timers now count the tree ahead of the gate. The flow's lowering of the
credits' minimum input delay before each hold repair is gone, so the repair
pads the credits to the reading that both timers share. The shift constraints
keep ring_clk generated from the scan clock at the gate's output, where no
other clock is defined in that mode.

On a development build of 28e9b42 (the partition unchanged, the top laid out
again from synthesis in 4.4 min, 8 threads on cores 0 to 7):

* The top's wrapper check passes at every corner: the ring ports read at most
  27.9 ps pessimistic at SS, 21.2 ps at TT and 17.0 ps at FF (30 ps stated),
  every other port within 0.3 ps. The view reads the credits' hold at
  +54.7 ps at SS and +12.0 ps at FF, so a parent that times the top by its
  view reads them met too (design review case K4).
* The credits take 22 hold cells instead of 34, and the top 731 instead of
  738. The flat check reads the credits' hold at +58.1 ps at SS and +14.3 ps
  at FF, and the hand-off timing, in the sign-off's timer, at +82.0 ps and
  +28.6 ps. The two differ by about the derate of the clock path that ring_clk
  shares with the ring registers, for which the sign-off's timer gives credit
  and the layout tool's timer, like the view, gives none.
* The ring outputs' hold reads +249.8 ps at SS in the flat check and
  +277.0 ps in the hand-off timing (the view +249.1 ps).
* ``make signoff-top SIGNOFF_FLAGS=--record`` (8 threads, cores 0 to 7,
  26.3 min) gave SIGNOFF PASS with setup +75.6 ps and hold +8.8 ps, and its
  rows replaced the top's (commit 4dcfa1c). The partition's layout and rows
  did not change. Every own check of the top passed.
* ``make eco-rehearsal ECO_SIGNOFF_FLAGS=--record`` on that build (7
  threads, cores 8 to 14, 36.7 min) passed every step with both rehearsals
  SIGNOFF PASS with ``frozen``, and its top rows replaced the rehearsed top's
  (commit 041bf54); the partition rehearsal's rows did not change.

Fourth release run
------------------

``make release`` on a fresh clone of commit 4dcfa1c beside the main checkout,
with build/ a link to a new empty folder, on 8 threads pinned to cores 0 to 7,
ended with exit 0 in 62.3 min:

* Both levels were rebuilt byte for byte as the development build of 28e9b42
  (finished databases and DEFs of both levels equal), and both gave SIGNOFF
  PASS with the release bars: the partition with 30 checks passed (7.4 min),
  the top with 31 (22.4 min), record, faults (9 and 8 planted and
  caught), lock and, at the top, levels among them.
* Every own check passed. ``make ir-wide``, which reads the sparser chip
  grid and is no check of the release, read 2.69% VDD and 2.78% VSS as
  before.
* The hand-off was built and its checks passed: its timing in a fresh
  session equalled the sign-off in all 12 cases within 0.1 ps; both netlists
  with supplies passed (559,229 top and 62,681 partition instances); the
  wrapper check passed at every corner at both levels, the top's ring ports
  at most 27.9 ps pessimistic at SS, 21.2 ps at TT and 17.0 ps at FF (30 ps
  stated) and every other port within 0.7 ps at the top and 1.7 ps at the
  partition (2.5 ps stated). The top's view reads the credits' hold at
  +54.7 ps at SS and +12.0 ps at FF.

``make eco-rehearsal`` on its build, after the clone was brought to 041bf54
(record rows only), on 7 threads pinned to cores 8 to 14, passed every step
in 39.0 min:

* Both rehearsals gave SIGNOFF PASS with ``frozen`` and record passing (30 and
  31 checks passed): the partition with 14 spare gates and 3 spare flops
  within 10.74 um of its change, setup +97.6 ps and hold +9.4 ps as released;
  the top with 49 spare gates and 4 spare flops within 37.58 um, setup
  +75.6 ps and hold +8.8 ps as released, and its equivalence proved in its
  sign-off. The rehearsed partition's equivalence proof (``eco-equiv-pipe``)
  gave EQUIVALENT.
* The top's new registers sit on spare flops of their own clocks:
  ``access_fault`` core at 466.0 ps, ``hold_refused`` APB at 525.9 ps,
  ``input_blocked`` half at 499.2 ps (2 crossing pairs, 33.1 ps at most),
  ``credit_wait`` quarter at 487.6 ps (11 pairs, 21.4 ps at most).
* The rehearsed top's flat timing (+70.7 ps setup at SS, +25.7 and +10.1 ps
  hold at SS and FF, both modes), clocks (46 figures at SS and at FF) and
  crossings (37.4 and 28.6 ps over 49,374 pairs) passed; its port-register
  skew in the sign-off is 32.7 ps.
* The bench run failed on the released RTL (242 errors, each of the three
  behaviours among them) and passed on the patched RTL.
* Only M1 to M5 and V1 to V4 differ from the released GDS at both levels.

``make faults`` on the same build (8 threads, cores 0 to 7, 2.3 min) caught
all 25 faults, and the release build's finished databases were unchanged
after it.

What the targets read in the release run of 1.4
-----------------------------------------------

From the fourth release run (4dcfa1c):

* No pad cell stands between the ring gate and its pin (only the port buffer),
  and no hold cell on a clock path: met.
* Ring-output hold class at most 100 cells: 0 on the outputs, 22 on the
  credits.
* Top hold cells at most 1,100: 731, which ``make signoff`` checks.
* Every register of each top clock within 20 um of a free spare flop on that
  clock: met, 17.58 um at worst (half_clk).
* Spares 1% to 3% of the placed cells and every logic cell within 20 um of a
  whole cluster: 2.92%, 18.06 um.
* Every view port within its stated margin, no tolerance: met at both levels
  (the top's ring ports at most 27.9 ps pessimistic against 30 ps stated, every other port within 1.7 ps against 2.5 ps).
* The plan's tree targets: core insertion 499.4 ps (target 500 ps), crossing
  skew 37.4 ps (target 40 ps), skew per clock and level at most 55.2 ps
  (target 60 ps), the pipe input registers at least 5.8 ps before the top's
  core mean (target 15 ps after it at most): met.
* Worst slack against release 1.3: every hold slack at or above it; setup at
  SS below it at the top (-2.5 ps) and flat (-2.7 ps), and at FF at the top
  (-0.4 ps), for the reason given under the table above.

Open after the release run of 1.4
---------------------------------

* apb_clk has two spare flops and quarter_clk thirteen (design review K1).
* The ECO stage sizes no hold delay itself, and the top's rehearsal sets its
  spare delays by hand (``ECO_DELAY``).
* In shift mode the ring data and credits are timed against the scan clock's
  mean, since the lock admits a budget against a pin only in the locked
  limits.
* Setup at SS stays below release 1.3 at the top and flat, on the filter's
  window compare, which setup repair does not reach.
