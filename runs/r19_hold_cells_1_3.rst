Hold cells of release 1.3
=========================

Release 1.2 spent 13,497 hold cells at the top (21.7% of its placed cells) and
1,369 in each partition, 24,449 in the block with each partition counted eight
times. Release 1.3 finds the path that each cell repairs, puts the cells in
classes, and removes them at their causes. The RTL, the testbench, the locked
limits, the port budgets of the top, the uncertainties and the derates are
those of release 1.2.

Attribution on release 1.2
--------------------------

``make report-hold-cells`` times every hold cell of a level's final layout on
the worst early path through it, in four sessions (func and shift, slow and
fast), the partition alone against its port budgets and the top flat with each
partition from its own netlist and parasitics. The slack with the level's hold
cells bypassed is the path's slack less the delay of those cells (wire changes
are not counted). A cell belongs to the session whose path needs it most, and
its class follows from the path's ends and clocks. Power comes from the
instances of the sign-off's power run (activity of the workload test, TT).

The tables below are the target's output (commit 49b54d2) on the release 1.2
build of 70d22d4. The flat sessions of that commit took the top's mean over
all registers, the partitions' included (see *Flat timing and the top's mean*).

::

    HOLD CELLS dgm_pipe: 1369 cells, 111.6 um2
    class                    cells  area um2  FF bypassed worst  median  leak uW  dyn uW  needed in
    pipe_input_partition       735      59.2              -18.7   -16.6     0.72   29.16  func/fast 514, func/slow 221
    sram                       290      26.3              -31.9    -3.1     0.39   14.12  func/fast 290
    scan                       265      19.4              -17.9     8.1     0.28    0.79  func/fast 262, func/slow 3
    other                       75       6.4              -17.2   -13.4     0.12    0.01  func/fast 48, func/slow 27
    reset                        4       0.3               -0.1     1.2     0.01    0.15  func/fast 4

    HOLD CELLS dgm_top: 13497 cells, 1037.0 um2
    class                    cells  area um2  FF bypassed worst  median  leak uW  dyn uW  needed in
    pipe_input_top            8196     600.5               -7.9    -1.3     7.88  209.39  shift/fast 8196
    other                     1275     100.9              -17.3    37.5     1.43   19.66  func/fast 1156, shift 119
    sram                      1089      91.3              -30.1    -5.5     1.33  202.59  func/fast 1089
    quarter_clk to ring_clk    945      81.1              -29.8   -17.1     1.10   70.26  func/slow 930, func/fast 15
    half_clk to core_clk       586      45.0               14.1    28.8     0.56   24.84  func/fast 586
    scan                       552      44.0              -11.1     6.4     0.61   24.45  func/fast 550, shift/fast 2
    apb_sync                   243      21.5              -40.6   -38.9     0.44    0.04  shift/fast 91, shift/slow 152
    half_clk to quarter_clk    229      20.5               -0.5     5.4     0.33   28.28  func/fast 229
    reset                      226      19.9              -46.5     5.1     0.33   25.06  func/fast 207, shift 19
    quarter_clk to core_clk    134      10.6               16.2    23.9     0.20    0.36  func/fast 134
    partition_output_top        14       1.0               40.1    45.9     0.01    1.25  func/fast 14
    core_clk to half_clk         8       0.6               14.1    16.0     0.01    0.00  func/fast 8

The hold cells took 0.99 mW of the block's 280.5 mW (0.35%), most of it the
dynamic power of the pipe inputs' cells at the top, which switch with the
busiest bus. SRAMs took 211.6 mW (75.4%) and other logic 67.9 mW.

Causes
------

*Pipe inputs.* Every bit was repaired at both levels. In the partition a bit
took three cells (33 ps at FF) for a path whose reference register, near the
partition's mean, arrives at 74.9 ps early while the input register arrives at
89.6 ps late, 8 ps of uncertainty and 6.7 ps of library hold on top. Flat, the
same bit then had 36.1 ps of slack with the top's four cells (43.8 ps) and
-7.4 ps without them: the reference register stood in ``u_pipe7`` and the
capturing one in ``u_pipe3``, so the paths shared the clock only up to the
trunk's middle, and the derates acted on 250 ps of trunk, gate and partition
tree. The top's own repair aimed at 30 ps through the view and added two
repair cells and two delay cells a bit.

*Repair past its target.* The repair on the top's global routes added 2,629
cells. 2,064 of them lie on paths that need none of them at the end (bypassed
slack over the 10 ps margin in every session): 1,149 in ``u_gearbox_in``'s
buffer loads, 580 between ``u_crossbar`` (half clock) and ``u_gearbox_in``,
133 from the quarter to the core clock, 14 from the partitions' outputs, and
188 in other classes. The
repair was run again on the global routes of the release's clock-tree database.
It found 156 ends under the margin and added 2,619 cells; for one of them,
``u_crossbar.xbar_digest1[124]`` to ``u_gearbox_in.buffer[2][124]``, slack went
from 27.0 ps, over the margin before the repair, to 72.4 ps after it, with two
cells at the launching register and three at the end. With the repair kept to
the ends that miss the margin, the same ends took 162 cells and reached the
same worst slack (10.0 ps).

*SRAM pins.* The SRAM models ask 50 ps of hold at every corner, and each SRAM
clock pin hung on a twin of a leaf buffer at the registers' depth, later than
the registers by its own load: the partition's ``u_sram_low`` read clock was
the latest half-clock sink at 175.5 ps against registers at 148 to 153 ps. The
SRAM inputs have over 500 ps of setup and the outputs over 200 ps of hold.

*Ring outputs.* ``ring_clk`` is read as data in shift mode and gets 17 pad
cells until it keeps its hold against the registers' mean; in functional mode
it then reaches its pin at 597 ps, while the ring data registers launch at
399 ps, and the data outputs are timed against ``ring_clk`` at the pin
(minimum 0). The worst needed 59.4 ps at SS.

*Scan, APB, resets.* The scan inputs and the chains' short ``QN`` to ``SI``
hops meet registers on other leaves against a minimum of 0; the APB inputs in
shift mode and the reset synchronizers' first stages are ports timed against
the mean with short paths. These have no cause beyond the budgets and the
tree's spread.

Fixes
-----

* The partition alone repairs the pipe inputs (plan, *Timing budgets*). Its
  constraints and sign-off configuration take them at a minimum of -30 ps in
  both modes, their port buffers are HB4xp67 delay cells, and the top's
  delay-cell loop with its 30 ps margin is gone. ``make check-hold-top`` fails
  if any hold cell of the top stands on a net into a partition's pipe input.
* Hold repair pads no end that meets its margin, takes the HB1xp67 to
  HB4xp67 delay cells, which every other step is barred from, makes a delay
  cell at a macro pin a BUFx2, and runs again on the routed layout with plain
  buffers (``tools/hooks.tcl``).
* Each SRAM clock twin is fed one level above the register leaves, so the
  SRAMs are clocked about 20 ps ahead of their registers.
* The ring outputs, the scan hops, the APB inputs and the reset stages keep
  their cells; the repair now gives them delay cells and stops at the margin.

The plan's new parts (*Timing budgets*, the end of *Clock tree*) were read by
one fresh reader against the requirements, who stopped at five serious faults,
cases H1 to H5 of the design review. Their fixes went in before the layouts of
this release: the budget moved from the repair script into the partition's
constraints and sign-off configuration, ``make check-hold-top`` fails on a top
hold cell on a pipe input, ``make check-clocks-top`` holds the partitions' input
registers within 15 ps after the top's core mean, and delay cells at macro
pins and in the routed repair were settled.

Flat timing and the top's mean
------------------------------

Flat timing linked the top with its partitions and took the core mean over all
27,381 core-clock registers, four fifths of them in the partitions, while the
top's sign-off, with the partitions as macros, takes it over the top's 5,165. The two
reference registers differ, and so do the two readings of every port budget.
On the development layouts of this release, with the repair stopping at its
margin, flat timing read the APB inputs in shift mode at -7.4 ps at SS
(``u_apb_regs.hold_addr[1]``, reference at 420.3 ps against 439.8 ps for the
top's own mean), where the top's sign-off read them above 10 ps. Release 1.2
kept a 30 ps margin on the pipe inputs for the same kind of difference. Flat
timing now reads the top's constraints with the mean over the top's own
registers (``checks/top_mean.tcl``), as the sign-off does, and the same APB path
reads +12.0 ps. Taken that way on the release 1.2 layouts, the pipe inputs
without the top's cells read -10.2 ps at FF in place of -7.9 ps, so the flat
reading of those paths became 2.3 ps stricter, not looser. ``make fault-flat-hold``
(the partition's HB4xp67 cells made plain buffers in the netlist that flat
timing links) fails the check at -19.8 ps.

Faults on the way
-----------------

* Design repair after hold repair, meant for the delay cells' slew at SRAM
  pins, resized the top's clock trunk and tree buffers (a BUFx5 after the core
  root mux, ``clkbuf_2_2_0__10244_`` a BUFx4) and took the filter's compare path
  to -36.4 ps of setup at SS. It was taken out; a delay cell at a macro pin is
  made a BUFx2 instead, and the routed repair runs without its design repair.
* With the repair stopped at the margin, the partition's scan input
  ``scan_in[3]`` to ``u_cache.entry_key[18][11]`` met 10 ps on global routes and
  read -8.7 ps on the routed layout: the input buffer is SLVT and the clock
  arrivals moved on extraction. Hold is now repaired once more on the routed
  layout (14 cells in the partition).
* The top's spares were 1,728 in 144 clusters, 3.44% of 50,266 placed cells once
  the hold cells were gone, over the 3% bound of ``checks/spares.py``. A top
  cluster now holds ten cells (one INVx2 and one NOR2x1 fewer), 1,440 spares.

After the fixes, first release run
----------------------------------

``make report-hold-cells`` on the layouts of the first release run (commit
1675107, below), the same sessions as above, the top flat with the mean over
its own registers:

::

    HOLD CELLS dgm_pipe: 480 cells, 40.6 um2
    class                    cells  area um2  FF bypassed worst  median  leak uW  dyn uW  needed in
    pipe_input_partition       264      26.6              -46.4   -19.0     0.07    6.34  func/fast 264
    scan                       169      10.1              -18.2     7.4     0.07    0.47  func/fast 169
    other                       32       2.8              -16.1   -12.0     0.01    0.00  func/fast 32
    sram                        13       0.9              -17.9   -12.1     0.01    2.45  func/fast 13
    reset                        2       0.1                2.8     4.5     0.00    0.08  func/fast 2

    HOLD CELLS dgm_top: 1529 cells, 112.4 um2
    class                    cells  area um2  FF bypassed worst  median  leak uW  dyn uW  needed in
    quarter_clk to ring_clk    528      43.7              -34.2   -19.8     0.15   16.08  func/slow 525, func/fast 3
    scan                       432      26.5              -11.2     7.4     0.16    8.75  func/fast 432
    sram                       156      11.0              -10.6     2.8     0.07    9.95  func/fast 155, shift/fast 1
    other                      146      11.3              -23.4   -17.3     0.18    0.09  shift/slow 131, shift/fast 13, func/fast 2
    apb_sync                   133      11.6              -47.7   -45.3     0.06    0.01  shift/slow 79, shift/fast 54
    reset                       61       3.8              -54.6     9.3     0.02    2.67  func/fast 53, shift 8
    half_clk to quarter_clk     58       3.4                4.8    10.1     0.02    3.10  func/fast 58
    core_clk to half_clk        14       0.9               -3.0     0.2     0.01    0.07  func/fast 14
    half_clk to core_clk         1       0.1               14.6    14.6     0.00    0.00  func/fast 1

The partition's pipe-input slacks count against its -30 ps minimum, so a bypassed
slack of -46.4 ps is a need of 36.4 ps beyond the 10 ps margin. The pipe
inputs' HB4xp67 port buffers add 7.5 um2 a partition over BUFx2 port buffers;
counted with the hold cells, a partition has 48.1 um2 against the 55.8 um2
target. The top has no pipe-input class at all, and ``make check-hold-top``
finds no hold cell on the 2,056 nets into the partitions' pipe inputs.

First release run
-----------------

``make release`` ran first from a fresh clone of commit 1675107 beside the
main checkout, with ``build/`` a link to a new, empty folder, on eight threads
pinned to cores 0 to 7. It ended after 66.0 minutes with exit 2, on one
hand-off item:

* ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS for ``dgm_pipe`` (30
  checks passed, 7.0 min, 3.4 GB) and ``dgm_top`` (31 passed, record included,
  25.8 min, 10.1 GB), and every own check passed. ``make ir-wide`` reads 2.69%
  VDD and 2.78% VSS at the 21.6 um pitch (known, listed), and its
  configuration fails as in every release.
* ``make handoff``, then ``make handoff-check``: the twelve fresh-session cases
  equal the sign-off within 0.1 ps, both netlists with supplies pass (556,432
  and 62,562 instances), and five of the six wrappers pass. The partition's
  wrapper at SS fails on ``half_rst``, whose setup the view reads 5.7 ps lower
  than the routed layout (368.2 ps against 374.0 ps) with no stated margin
  (``wrapper_dgm_pipe_slow.rpt``: ``half_rst input ... -5.7 -0.0 PESSIMISTIC
  beyond 5 ps``). The hold repair put ``hold1408`` (HB1xp67) between the
  port and its port buffer ``input823``, and the view writer reads the delay
  cell's arcs otherwise than the sign-off's timer. Release 1.2 read 0.0 ps
  there. The fix, holding the nets from the ports to their buffers from
  repair, came after this run (below).

Every figure of the release run equals the development build of the same
flow. The record rows of both levels were renewed with ``--record`` on that
build, because the hold cells removed moved each level's cell area by more
than 2% (the top from 8,248.2 to 7,375.7 um2).

ECO rehearsal on the first release build
----------------------------------------

The ECO cut had two faults on the new base, which the rehearsal's sign-off
found:

* The ECO cut matched the patched netlist's nets to the layout's by their
  values on 65,536 patterns. On the new top netlist a net that differs from 22
  layout nets only on rare patterns matched them, the patch shrank to 4 gates,
  and the rehearsed top failed ``equiv``, ``rtl`` and ``gatesim`` on
  ``u_apb_regs.core_rdata[31]``. A second, independent set of patterns showed
  the difference. Nets now match only when both sets agree, and the patch is
  10 gates as in release 1.2.

* A tapped net with M6 and M7 wiring, which the router took up whole, failed
  ``frozen``. The cut now taps no net wired above M5 (commit b80d7f4).

``make eco-rehearsal ECO_SIGNOFF_FLAGS=--record`` ran on the release build after
the clone was brought to b80d7f4, whose only changes to the flow are the two
fixes of the ECO cut above; the stages of the released layouts were not built
again. It took 37.2 minutes and passed:

* ``dgm_pipe_eco``: SIGNOFF PASS (29 passed, frozen among them), 7.1 min. The
  patch is 8 gates before mapping and 14 spare gates and 3 spare flops after,
  at most 14.4 um from the changed register. Setup SS +97.1 ps, hold FF +9.1 ps,
  as released. ``make eco-equiv-pipe``: EQUIVALENT.
* ``dgm_top_eco``: SIGNOFF PASS (30 passed, frozen and equiv and rtl among
  them), 23.4 min. The patch is 10 gates before mapping (17 inputs) and 14
  spare gates and 1 spare flop after, at most 21.8 um from the change. Setup SS
  +64.6 ps, hold FF +8.7 ps, as released.
* Both rehearsed GDS differ from the released ones on M1 to M5 and V1 to V4
  only; flat timing of the rehearsed top passes; the rehearsal's bench run
  gives BENCH FAIL (70 errors) on the released RTL and BENCH PASS on the
  patched one.

The rehearsals ran with ``--record``, so their record rows come from this run
and the record check was not applied to them. The partition's rows equal those
of the development build.

Port nets held from repair, and the release of c2203db
------------------------------------------------------

*Cause.* The first release run failed one hand-off item: at SS the
partition's view read the setup of ``half_rst`` 5.7 ps lower than the routed
layout. The hold repair had put a delay cell (``hold1408``, HB1xp67) between
the port and its port buffer ``input823``, and the view writer reads that
cell's arcs otherwise than the sign-off's timer. The top already held its pipe
ports' nets from repair; the partition did not.

*Fix* (commit b929a76). The partition's clock-tree stage, right after the port
buffers are placed, sets every net from a signal port to its buffer
dont_touch, so no later repair puts a cell there; the clock ports are left to
the tree builder. On the development build ``half_rst`` then meets
``input823`` directly, and the partition has 483 hold cells (40.9 um2) against
480 (40.6 um2). The top was laid out again on the new partition views.

*What it gained.* The repair now puts its delay cell for that path
(``hold1384``, HB1xp67) after the port buffer, on the way to
``u_queue.read_count[3]``. The wrapper at SS reads ``half_rst`` 4.5 ps lower
than the layout (405.3 against 409.8 ps), inside the 5 ps tolerance, against
5.7 ps before; at TT 3.8 ps and at FF 3.0 ps. Release 1.2, whose repair used
plain buffers, read 0.0 ps there. So the delay cell's place before the buffer
explained 1.2 ps of the difference. The rest is taken to come from the view
writer's reading of the HB1xp67 arcs, the one cell on the path that release
1.2 did not have; that was not traced further. A path through a delay cell
can thus read some 5 ps pessimistic in the partition's view: within the
check's tolerance and on the safe side, but not a stated margin.

*Record rows.* Both levels were signed off with ``--record`` on the
development build of b929a76 (both SIGNOFF PASS; commit c2203db), since every
stage of the partition from the clock tree on and of the top changed. Both ECO
rehearsals were then signed off with ``--record`` on the same build (both
SIGNOFF PASS with frozen; commit 6dbb4fc), so that the rehearsal on the
release build is checked against rows that it did not write.

*Release run.* ``make release`` ran once from a fresh clone of commit
c2203db beside the main checkout, with ``build/`` a link to a new, empty
folder, on eight threads pinned to cores 0 to 7. It ended after 64.3 minutes
with exit 0:

* ``make signoff SIGNOFF_FLAGS=--release`` (47.2 min): SIGNOFF PASS for
  ``dgm_pipe`` (30 checks passed, record included, 7.4 min, 3.4 GB) and
  ``dgm_top`` (31 passed, record included, 24.4 min, 10.3 GB), and every own
  check passed. ``make ir-wide`` reads 2.69% VDD and 2.78% VSS at the 21.6 um
  pitch (known, listed), and its configuration fails as in every release.
* ``make handoff`` (14.8 min), then ``make handoff-check`` (2.4 min): the
  twelve fresh-session cases equal the sign-off within 0.1 ps, both netlists
  with supplies pass (560,543 and 62,681 instances), and all six wrappers pass:
  the top at most 0.3 ps optimistic and 27.9 ps pessimistic (ring ports,
  stated margin 30 ps), the partition at most 0.8 ps optimistic and 13.2 ps
  pessimistic (``head_pop``, stated margin 15 ps).

The final layouts (DEF) of both levels equal those of the development build
byte for byte, and so does every sign-off figure but the bench's run time.

*Hold cells.* ``make report-hold-cells`` on the development build of the same
flow, whose layouts and sign-off figures equal the release run's:

::

    HOLD CELLS dgm_pipe: 483 cells, 40.9 um2
    class                               cells  area um2  FF bypassed worst  median  leak uW   dyn uW  needed in
    pipe_input_partition                  276      27.5              -45.8   -18.5     0.08     6.34  func/fast 276
    scan                                  168      10.1              -16.7     7.4     0.07     0.50  func/fast 168
    other                                  22       2.0              -16.0   -13.5     0.01     0.00  func/fast 22
    sram                                   14       1.1              -18.7   -14.6     0.01     2.42  func/fast 14
    reset                                   3       0.2               -0.5     0.4     0.00     0.09  func/fast 3

    HOLD CELLS dgm_top: 1641 cells, 121.8 um2
    class                               cells  area um2  FF bypassed worst  median  leak uW   dyn uW  needed in
    crossing_quarter_clk_to_ring_clk      641      53.1              -39.9   -25.9     0.18    19.77  func/fast 3, func/slow 638
    scan                                  410      25.5               -9.5     6.1     0.15     9.27  func/fast 398, func/slow 12
    sram                                  186      13.1               -6.7     4.2     0.11    14.49  func/fast 185, shift/fast 1
    apb_sync                              114      10.5              -46.3   -44.6     0.05     0.01  shift/fast 42, shift/slow 72
    crossing_half_clk_to_quarter_clk       96       5.9                3.6     7.3     0.04     4.66  func/fast 96
    reset                                  94       6.0              -52.0     7.2     0.05     4.37  func/fast 87, shift/fast 3, shift/slow 4
    other                                  85       6.7              -20.1   -15.4     0.03     0.73  func/fast 6, shift/fast 45, shift/slow 34
    crossing_core_clk_to_half_clk          14       1.0                4.1     6.6     0.01     0.00  func/fast 14
    crossing_half_clk_to_core_clk           1       0.1               16.4    16.4     0.00     0.01  func/fast 1

    BLOCK POWER: total 279.171 mW, each partition counted 8 times at its own run
      SRAM 211.563 mW 75.78%
      hold 0.134 mW 0.05%
      logic 67.482 mW 24.17%

The block has 5,505 hold cells (1,641 + 8 x 483, target 12,200) and
449.0 um2 of them. With the pipe inputs' HB4xp67 port buffers counted over
plain buffers (7.5 um2), a partition has 48.4 um2 against the 55.8 um2 target.
The ring outputs took 641 cells against 528 in the first run, with the same
cause (``ring_clk`` reaches its pin through 18 pad cells, some 215 ps after
the ring data registers' clock at SS).

*ECO rehearsal.* ``make eco-rehearsal`` ran on the release build after the
clone was brought to 6dbb4fc, whose only change after c2203db is the
rehearsals' record rows; no stage of the released layouts was built again. It
took 39.1 minutes and passed, with the record check applied:

* ``dgm_pipe_eco``: SIGNOFF PASS (30 passed, frozen and record among them),
  6.7 min. The patch is 8 gates before mapping and 14 spare gates and 3 spare
  flops after, at most 14.4 um from the changed register, 25 nets changed.
  Setup SS +97.6 ps, hold FF +9.4 ps, as released. ``make eco-equiv-pipe``:
  EQUIVALENT.
* ``dgm_top_eco``: SIGNOFF PASS (31 passed, frozen, equiv, rtl and record
  among them), 25.4 min, 12.8 GB. The patch is 10 gates before mapping (18
  inputs) and 15 spare gates and 1 spare flop after, at most 26.1 um from the
  change (21.8 um on the first release build), 39 nets changed. Setup SS
  +78.1 ps, hold FF +7.7 ps, as released.
* Both rehearsed GDS differ from the released ones on M1 to M5 and V1 to V4
  only; flat timing of the rehearsed top passes; the rehearsal's bench run
  gives BENCH FAIL (70 errors) on the released RTL and BENCH PASS on the
  patched one.

.. list-table:: Release 1.2 against release 1.3
   :header-rows: 1

   * - figure
     - release 1.2 (70d22d4)
     - first 1.3 run (1675107)
     - release 1.3 (c2203db)
   * - hold cells, partition (area um2)
     - 1,369 (111.6)
     - 480 (40.6)
     - 483 (40.9)
   * - hold cells, top (area um2)
     - 13,497 (1,037.0)
     - 1,529 (112.4)
     - 1,641 (121.8)
   * - hold cells, block (area um2)
     - 24,449 (1,929.8)
     - 5,369 (437.2)
     - 5,505 (449.0)
   * - block power: SRAM, other logic, hold cells (mW)
     - 211.6, 67.9, 0.99 (280.5)
     - 211.6, 67.6, 0.12 (279.3)
     - 211.6, 67.5, 0.13 (279.2)
   * - partition setup SS / FF, hold SS / FF (ps)
     - +82.8 / +164.8, +28.7 / +9.3
     - +97.1 / +166.9, +29.2 / +9.1
     - +97.6 / +171.1, +30.0 / +9.4
   * - top func setup SS / FF, hold SS / FF (ps)
     - +67.6 / +247.0, +19.7 / +9.0
     - +64.6 / +243.3, +24.7 / +8.7
     - +78.1 / +251.6, +17.1 / +7.7
   * - top shift hold SS / FF (ps)
     - +17.4 / +9.0
     - +19.8 / +8.7
     - +19.8 / +7.7
   * - flat func setup SS, hold SS / FF (ps)
     - +62.9, +18.2 / +9.0
     - +60.1, +19.0 / +10.1
     - +73.4, +10.3 / +10.1
   * - flat shift hold SS / FF (ps)
     - +5.6 / +6.1
     - +9.2 / +6.5
     - +19.7 / +10.1
   * - core insertion, top and partition flops (ps)
     - 481.1, 463.5
     - 476.8, 462.9
     - 483.7, 472.2
   * - skew per clock and level, across the hierarchy (ps)
     - 39.9, 39.9
     - 50.7, 50.7
     - 45.0, 45.0
   * - crossing skew SS / FF (ps)
     - 31.9 / 21.7
     - 25.5 / 22.5
     - 25.6 / 15.1
   * - port-register skew, partition and top (sign-off, ps)
     - 19.7, 28.2
     - 9.9, 41.8
     - 10.1, 34.8
   * - placed cells, partition and top (chip with taps)
     - 15,822, 62,190 (202,069)
     - 14,944, 50,030 (182,885)
     - 14,934, 50,492 (183,267)

Where release 1.3 reads lower than release 1.2:

* Top hold at FF, +7.7 against +9.0 ps, on ``pipe_epoch[3][7]`` to
  ``u_pipe3/cfg_epoch[7]``: a register, an inverter and the partition's view,
  whose hold requirement at that pin is 53.9 ps. The hold repair stops at its
  10 ps margin on the place-and-route tool's own extraction, which reads 10.07 ps
  as the worst at the end of the flow; the sign-off's extraction reads 2.4 ps
  less on this path. Release 1.2 padded ends above the margin (see *Repair past
  its target*), which the issue's section 2 asks to stop.
* Top hold at SS, +17.1 against +19.7 ps, and flat hold at SS, +10.3 against
  +18.2 ps, both on ``u_ring_port.ring_id[0]`` to the ``ring_id[0]`` port,
  timed against ``ring_clk`` at its pin. The data path carries two hold
  buffers. Flat timing reads the place-and-route tool's extraction, the one
  that the repair stops on at its 10 ps margin, and there the ring register's
  clock arrives 9.1 ps earlier than in the sign-off (408.9 against 418.0 ps)
  while ``ring_clk`` at the pin arrives 2.4 ps earlier; hence 10.3 flat against
  17.1 in the sign-off. The first 1.3 run read +27.2 ps flat at the same end.
* Skew per level and across the hierarchy, 45.0 against 39.9 ps; the latest
  sink is ``u_gearbox_out.fifo[6][22]`` at 483.7 ps, and the plan's target is
  60 ps, the limit 80 ps.
* Core insertion, 483.7 against 481.1 ps at the top and 472.2 against
  463.5 ps at the partitions' flops (limit 595 ps); the cause was not traced.
* Port-register skew of the top, 34.8 against 28.2 ps: the shift mode's
  ``scan_clk`` at ``u_apb_regs.apb_prdata[18]`` (limit 500 ps); the worst in
  func is 6.0 ps on the quarter clock.

Setup at SS rose at both levels (partition +97.6, top +78.1, flat +73.4 ps),
and the shift hold, which release 1.2 had lowest, rose from +5.6 to +19.7 ps
flat.

Not run or open
---------------

* The ring outputs keep 641 hold cells, with ``ring_clk`` padded for the shift
  mode's check on it as data; scan hops, APB inputs and reset stages keep
  theirs at their budgets.
* The 30 ps between the levels is a budget for these layouts, not a bound for
  any tree; ``make check-hold-top`` and ``make check-clocks-top`` guard it.
* SRAM figures rest on typical-only models and are estimates.
