=========================
Oryx-DGM release notes
=========================

Release 1.0
===========

Release 1.0 is the first hand-off of the digest merger to chip integration:
the hard block ``dgm_top`` with its eight ``dgm_pipe`` partitions, signed off
in both modes at every corner. Its figures come from one clean rebuild, ``make
signoff`` on commit @COMMIT@ from a fresh clone with an empty build folder
(run record *Clean rebuild of both levels*), and the release bars were run on
the same layouts with ``signoff run --release``.

The RTL is frozen at commit b7622b8. Since then the layout has changed in the
top's power grid alone (run record *M7 straps over the batch SRAM column*), and
the bench has gained the ``collisions`` run.

Signed-off results
==================

@RESULTS@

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

@LIMITS@
