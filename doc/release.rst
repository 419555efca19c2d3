=========================
Oryx-DGM release notes
=========================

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
==================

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
========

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
=================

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
