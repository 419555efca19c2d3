Spare cells and ECO rehearsal of release 1.2
============================================

Release 1.1 had no spare cells, so any functional fix after tape-out would have
needed new base layers. Release 1.2 adds a spare stage to the flow of both
levels and a metal-only ECO flow, and rehearses that flow once at each level on
the release 1.2 layouts. The RTL (frozen at b7622b8), the constraints, the
outlines and the floorplans are those of release 1.1. The figures of this
record come from the ``make release`` run and the ``make eco-rehearsal`` run
at the end unless another run is named.

Spare stage
-----------

The plan (*Physical design*) was reviewed by one reader who had no part in it
while the first trial layouts were built, and its findings are cases S1 to S6
of the design review. Their fixes went into the stage before the layouts of
this release. The stage inserts
clusters after global placement and scan stitching, ties every input low
through the cluster's TIELOx1 and leaves every output open. Gates, ties and tie
nets are dont_touch, and the flops are left free for the tree builder.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spares
     - share of placed cells
     - worst reach to a whole cluster
   * - dgm_pipe
     - 21 (7 by 3, west of the SRAMs)
     - 294 (42 flops, half on each clock)
     - 1.86% of 15,801
     - 16.85 um (``rebuffer691`` at 97.69, 37.66)
   * - dgm_top
     - 144 (16 strip, 32 channel, 96 east)
     - 1,728 (144 flops on the core branch)
     - 2.79% of 62,046
     - 18.12 um (``hold15032`` at 191.94, 158.35, east of the batch SRAMs)

``make check-spares-pipe check-spares-top`` measure these on the final
layouts, and ``make spare-faults`` shows the check failing on three damaged
DEFs: every XOR and XNOR spare renamed (``no spare of class xor``), the two
south-west clusters taken out (``335 cells lie more than 20.0 um from a
complete cluster``), and a spare inverter's input moved onto a logic net
(``1 spares are not tied and open``).

Four faults of the first builds, each found on a layout and fixed in the stage
or the flow:

#. **Unclocked spare flops.** The stage skipped every input pin whose use was
   not SIGNAL, and a flop's CLK is CLOCK, so the first layouts had 42 spare
   flops without a clock. The new check said so
   (``FAIL dgm_pipe spares: 42 spare flops have no clock``). The stage now
   skips only supply pins.
#. **Scattered clusters.** In the top's port strip, the legalization of the
   clock tree stage moved a cluster's cells over 13 um, and 368 cells lay more
   than 20 um from a whole cluster (worst 27.73 um from ``hold19217``). The
   clusters are held (FIRM) after their first legalization.
#. **Held clusters in the port strip.** Held in the middle of the 4.32 um strip,
   the clusters pushed the pipe ports' buffers and delay cells off their rows,
   and the top's pipe inputs missed setup by 232 ps after the clock tree
   (``u_pipe0/pipe_data[33]``, four cells with 22 fF of wire each). A strip
   cluster is now one column of cells next to the partitions, and the setup
   after the tree came back to +3.8 ps.
#. **Slow type bits in the partition.** The partition's repair no longer
   upsized the decode of ``pipe_data[1:0]`` ahead of ``record_key_offset``
   (``NOR2x2_ASAP7_75t_SL`` in release 1.1, ``NOR2x1_ASAP7_75t_L`` now), which
   the partition's own budget did not ask for. The view's setup arcs of the
   type bits grew from 91.9 and 71.1 ps to 112.9 and 121.9 ps (FF), the top had
   less than the 60 ps of setup room that its hold delay cells need there, and
   its pipe inputs missed hold by 14.4 ps at FF after routing. The partition's
   repair now sees the pipe inputs' budget 150 ps short (flow setting
   ``pipe_input_room``), and the arcs came down to 48.5 and 52.5 ps. The top
   then placed 4,112 delay cells with a worst hold of 30.0 ps against the views.

The spare flops also make the top's core tree reach the port strip and the
channels. The mean core arrival at the top's registers moved from 462.4 ps to
469.8 ps after the tree (SS), which the port budgets follow.

Release 1.1 against release 1.2, worst slack in ps from the sign-off runs
(release 1.2: the record runs on the same layouts as the release run), and the
own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - partition func setup SS / FF
     - +106.6 / +167.0
     - +82.8 / +164.8
   * - partition func hold SS / FF
     - +27.7 / +8.8
     - +28.7 / +9.3
   * - top func setup SS / FF
     - +38.1 / +247.4
     - +67.6 / +247.0
   * - top func hold SS / FF
     - +26.6 / +7.5
     - +19.7 / +9.0
   * - top shift hold SS / FF
     - +22.1 / +7.5
     - +17.4 / +9.0
   * - flat func setup SS, hold FF
     - +30.2, +8.5
     - +62.9, +9.0
   * - flat shift hold SS / FF
     - +16.3 / +8.5
     - +5.6 / +6.1
   * - core insertion, top / partition registers
     - 455.7 / 450.7 ps
     - 481.1 / 463.5 ps
   * - crossing skew SS / FF
     - 21.4 / 14.7 ps
     - 31.9 / 21.7 ps
   * - SLVT share, partition / top
     - 0.73% / 0.80%
     - 0.80% / 1.31%
   * - partition utilization, final
     - 64.5%
     - 65.4%
   * - sign-off power
     - 279.1 mW
     - 280.5 mW
   * - placed cells, partition / top (spares and ties included)
     - 15,387 / 59,942
     - 15,822 / 62,190

The partition's setup lost 23.8 ps on the cache's hit path
(``u_cache.epoch[0]`` to ``u_cache.held_hit_behind``, an adder of eight FAx1
stages), whose clock arrived 23 ps earlier at the capture than at the launch
in the new tree. Its hold and the top's figures stayed met, and the top's
setup gained 29.5 ps from the new placement.

The record rows of both levels were renewed with ``--record`` on the same
layouts before the release run, because the spares move the cell counts and
areas by more than the 2% that the record check allows and the slacks moved
with the new placements.

ECO flow
--------

``make eco-pipe`` and ``make eco-top`` run the steps of the plan's *Metal-only
ECO* on the released routed databases. Three faults of the first runs:

* The first routes on M2 to M4 left three end-of-line faults between two patch
  nets at a spare's pins (``DRT-0199 Number of violations = 3``). With M1 as
  the lowest layer the router found none.
* A patch input that taps an existing net makes that whole net routed again. In
  the partition the reset's buffered net ``net78`` and ``net77`` had wiring on
  M5, and every candidate for those inputs did, so the new routes on M1 to M4
  took M5 and V4 shapes away. The routes now use M1 to M5, which the partition
  routes on anyway, and the frozen layers are V0, V5 to V9, M6 to M9 and Pad.
* On 2,048 even patterns the top's ``core_rdata[31]`` looked unchanged,
  because the new flag reaches it only behind a 12-bit compare of
  ``hold_addr``, and 282 registers were undecided. With patterns skewed to 1/16
  and 15/16 and any register that reads a new register counted as changed,
  the register was found and 9 stayed undecided.

The rehearsals, from ``make eco-rehearsal`` (the dev runs that wrote the
rehearsals' record rows gave the same figures):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * -
     - dgm_pipe (startup pause)
     - dgm_top (access fault flag)
   * - registers changed, new
     - ``u_input.pipe_pause``; ``u_input.startup_count[2:0]``
     - ``u_apb_regs.core_rdata[31]``; ``u_apb_regs.access_fault``
   * - patch before mapping
     - 7 inputs, 4 outputs, 8 gates
     - 18 inputs, 2 outputs, 10 gates
   * - spares used
     - 14 gates (5 NAND2, 3 NOR2, 4 INV, 1 AOI22, 1 AO22) and 3 flops, from clusters 12, 18, 19 and 20
     - 14 gates (4 NAND2, 3 NOR2, 3 INV, 2 AO22, 1 AOI22, 1 OAI22) and 1 flop
   * - distance from the changed registers
     - 5.4 to 14.4 um
     - up to 11.1 um
   * - nets routed again
     - 25
     - 35
   * - layers that differ from the released GDS
     - M1, V1, M2, V2, M3, V3, M4, V4, M5
     - M1, V1, M2, V2, M3, V3, M4, V4, M5 (the top's own cell)
   * - frozen
     - pass: base layers, pins, pin order, outline, V0, V5 to V9, M6 to M9, Pad unchanged
     - pass, the same
   * - equivalence
     - equiv 3,180 of 3,180 registers proved against the patched netlist; rtl 3,174 of 3,180, the 6 hash registers that the released partition's rtl check also leaves to random runs; ``make eco-equiv-pipe`` EQUIVALENT against the patched RTL
     - equiv 8,267 of 8,267, rtl 8,267 of 8,267 registers proved
   * - func setup SS / FF, rehearsal (release)
     - +82.8 / +165.0 (+82.8 / +164.8)
     - +67.6 / +247.0 (+67.6 / +247.0)
   * - func hold SS / FF, rehearsal (release)
     - +28.7 / +9.2 (+28.7 / +9.3)
     - +19.7 / +9.0 (+19.7 / +9.0)
   * - shift hold SS, rehearsal (release)
     - +28.7 (+28.7)
     - +17.6 (+17.4)
   * - wall time of the ECO stages
     - 40 s from the patch to the views (sign-off 6.7 min)
     - 72 s from synthesis to the GDS (sign-off 21.6 min)

The sign-off's frozen check counts the renamed spare flops as cells removed and
added (3 in the partition, 1 in the top), since it pairs cells by name. Its
base layers item, the same cells in the same places, passes, and no cell was
added, moved or removed in the database. The flat timing check on the
rehearsed top, with the rehearsed partition's netlist and parasitics in every
instance, passed: func setup +62.9 ps SS, hold +18.2 ps SS and +8.9 ps FF,
shift hold +5.7 ps SS and +6.2 ps FF. ``make eco-bench`` ran the testbench's
rehearsal run in the simulator: ``BENCH FAIL: 70 errors`` on the released RTL
(the first, ``power-up: pipe0_pause wrong after 7 edges``) and ``BENCH PASS``
on the patched RTL. The sign-off's bench passed every run, the rehearsal's
included, at both levels. The equivalence check of the rehearsed partition was
seen to fail with the released partition's netlist in its place
(``NOT-EQUIVALENT``).

Release run
-----------

``make release`` ran once from a fresh clone of 70d22d4 beside the main
checkout, with build/ a link to a new, empty folder, on eight threads: exit 0
in 61.3 min. Both levels were built to GDS from committed files (the
partition in under a minute, the top in about 8), then:

* ``make signoff SIGNOFF_FLAGS=--release``, about 46 min: dgm_pipe SIGNOFF
  PASS (30 passed, the record check against the renewed rows among them) in
  6.7 min, dgm_top SIGNOFF PASS (31 passed) in 23.7 min at a peak of 10.3 GB,
  and every own check passed. The IR check alone with the chip's M8 at 21.6 um
  read 2.70% and 2.79%, as listed.
* ``make handoff``, 13.5 min, and ``make handoff-check``, 8.1 min: twelve
  fresh-session cases equal to the sign-off within 0.1 ps, the wrappers within
  their tolerance and stated margins (worst 28.2 ps pessimistic on the ring
  ports at SS, 0.9 ps optimistic), the netlists with supplies equal to the
  sign-off's at both levels.

Every figure of the release run equals the record runs on the development
build, which were built at the same thread count from the same commits' flow.
``make faults`` (19 faults), ``make handoff-wrapper-faults
handoff-supply-faults`` (8) and ``make spare-faults`` (3 of the 19) were run on
the development build, and every fault was caught.

``make eco-rehearsal`` then ran once on that build: exit 0 in 34.6 min. The
partition's rehearsal gave SIGNOFF PASS (30 passed, frozen, equiv and record
among them) in 6.7 min, the top's SIGNOFF PASS (31 passed, levels on the
partition's rehearsal run among them) in 21.6 min at a peak of 12.1 GB, and
the flat timing check, ``make eco-equiv-pipe`` (EQUIVALENT), ``make
eco-bench`` and the layer compare passed. The partition's layer compare in
this run read slightly different areas from the development run (M1
0.0111 um2 against 0.0139 um2), from the same nine layers; its sign-off
figures were within the record check's 2%.

Not run or open
---------------

* The top's spare flops are all on the core branch. Moving one to another
  clock, as the integration notes describe for a fix in another domain, has
  not been rehearsed.
* The frozen layers hold M6 and above. M5 and V4 changed in both rehearsals,
  because the patch inputs tap nets that reach M5.
* The spare flops of a fix are off the scan chains, so the rehearsed logic is
  not covered by the base's scan patterns.
