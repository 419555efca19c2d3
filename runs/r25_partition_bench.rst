Partition bench at its own ports
================================

Every bench of the project ran the whole top, and the sign-off judges the
partition through it (``dgm_tb.dut.u_pipe0`` and the seven other copies). The
crossbar writes the pipe number into digest bits [5:3] and the batch reader
writes the last bit, so the top's ports cannot show what the partition leaves
in those bits. The port specification says the partition leaves both at 0, and
the partition is handed to integration as a block of its own, with
``RKC_ENTRIES`` allowed from 16 to 24. A partition that filled pipe and last
with 1 passed every test of CI.

We added ``tests/pipe``, a bench of the partition alone. It holds two copies
of ``dgm_pipe``, with ``RKC_ENTRIES`` at 16 and at 24, each with its own pipe
driver, head port and model cache, and compares every digest at the head port
in all 128 bits against the digest and cache rules of the port specification.
``make pipe-bench`` runs it in the four-state simulator, and it is part of
``checks-sim``, so of CI and ``make signoff``. No RTL, constraint or layout
changed.

Runs
----

All on the development build of commit 76a41f6, whose layouts were built again
from the committed files on a new machine.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - run
     - result
   * - ``make pipe-bench``
     - pass in about 1 s, lines below
   * - ``make faults``
     - 26 of 26 faults caught, the new ``pipe-digest`` among them, in 5 min
   * - ``make signoff-pipe`` (7 threads, cores 8 to 14)
     - SIGNOFF PASS, 30 checks passed, faults 10 of 10, record 20 of 20 (every
       figure equal to the recorded rows), 17.0 min

::

    PIPE RKC_ENTRIES=16: 1140 discarded by 10 resets, 987 passed with their key outside the window, 13093 back-to-back pops, 1596 pauses
    PIPE RKC_ENTRIES=16: rule for a repeat after other keys: 15 dropped, 16 passed, 17 passed, 20 passed, 23 passed, 24 passed, 25 passed
    PIPE PASS RKC_ENTRIES=16: 20646 records, 15321 digests, 4185 repeats dropped
    PIPE RKC_ENTRIES=24: 1150 discarded by 10 resets, 2437 passed with their key outside the window, 13065 back-to-back pops, 1423 pauses
    PIPE RKC_ENTRIES=24: rule for a repeat after other keys: 15 dropped, 16 dropped, 17 dropped, 20 dropped, 23 dropped, 24 passed, 25 passed
    PIPE PASS RKC_ENTRIES=24: 22634 records, 15352 digests, 6132 repeats dropped

The top's hold cell count in the ``hold-count`` fault (7,926, the 7,000
planted plus 926) and the crossing check's 49,361 pairs equal release 1.6's.

The bench on damaged RTL
------------------------

Each fault below was made in a copy of the checkout. The first is the patch
that ``make faults`` and the partition's sign-off plant.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - fault
     - what the bench printed
   * - digest default ``'1`` instead of ``'0`` (pipe and last at 1)
     - ``digest 0: expected ...5840, seen ...5879, differs in pipe last`` at both sizes, 15,327 and 15,358 errors
   * - cache size fixed at 16 inside the partition
     - only the copy at 24 fails: ``digest 63 extra``, 1,482 errors
   * - pause one level later
     - ``the pause let 132 records in, not 131`` at both sizes
   * - type bit 2 of the digest dropped
     - ``differs in type``, 7,713 and 7,726 errors
   * - cache window compared with ``<=``
     - ``digest 226 lost ... expected 1 digests later``, 136 and 276 errors

Limits of the bench
-------------------

- Two checks go beyond the text of the specification. After 8 core cycles of
  pause outside reset, both ``head_valid`` and ``next_valid`` must be 1, and
  after a reset no digest from before it may appear. The RTL meets both.
- The exact pause count is checked only for an empty partition with no pops
  and unique keys. The pause's fall, and its rise at level 123 while pops go
  on, are not checked.
- The staleness steps cannot be seen at the ports. The model steps when the
  epoch line crosses a multiple of 1,024, which equals the rule only while W
  is at most 1,023.
- The epoch moves at most one step per core cycle, and at most one type's
  offsets change in a cycle. Random offsets keep the timestamp clear of the
  key, so overlapping key and timestamp bytes are not run.
- The driver never raises ``pipe_valid`` while the partition shows the pause,
  so only the record launched at the first reset edge tests that no record is
  taken in reset.
- ``half_rst`` always equals ``core_rst``, both copies are reset together,
  and reset positions are random rather than swept over each cycle of a
  transfer between the clocks.
- The scan ports are tied off, throughput is not measured, and only seed 1
  runs in ``make pipe-bench``.
- The sign-off's bench, coverage and mutants of the partition still run
  through the top's bench, so the sign-off's own mutants are not judged at the
  partition's ports.
