Partition signed off
====================

With the directed bench cases of commit 2277407 the partition's mutants are
all caught, and the open row for them was removed. The whole sign-off run of
the partition (layout of commit 5cd0689, bench and model of 2277407) then
passed every check::

    PASS  mutants      2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS dgm_pipe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run
     - this run
   * - mutants, general draw
     - 23 of 30
     - 30 of 30
   * - mutants, control draw
     - 20 of 20
     - 20 of 20
   * - setup, hold
     - +114.1 ps, +9.1 ps
     - +114.1 ps, +9.1 ps
   * - verdict
     - OPEN
     - PASS

The layout figures are unchanged, and the run wrote the same figures to the
record file. This run is the partition's own run that the top's levels check
reads.
