Filter throughput in the sustained workload
===========================================

The first full bench run on the integrated RTL failed two runs on throughput::

    fail run/test=workload: BENCH FAIL: filter takes 716 digests per 1,000 core cycles
    fail run/test=one_pipe_rate: BENCH FAIL: two pipes give the filter 800 digests per 1,000 core cycles

The filter had a digest waiting in 993 of 1,000 cycles but issued 718 lookups.
Its output FIFO towards the batch builder reserves a slot for every lookup in
flight until the lookup is decided, and it had four slots, so with three to
four lookups in flight the filter stalled on ``uniq_room`` in 275 cycles.

With eight slots the figure rose to 996. A probe of the remaining lost cycles
showed two causes: the FIFO still filled during bursts of unique digests while
the batch builder waited on a type whose two buffers were in use, and each such
stall was followed some cycles later by an empty cycle at the filter's input,
because the input gearbox was sized exactly for full rate and dropped its
ready for one half cycle after the stall.

Fix: sixteen output slots, and two more entries in the input gearbox so that a
stall leaves a backlog instead of a later bubble.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - 8 slots
     - after
   * - ``filter_per_kcycle``
     - 716
     - 996
     - 1000
   * - ``two_pipe_filter_per_kcycle``
     - 800
     - 1000
     - 1000
   * - ``ring_per_khalf``
     - 1000
     - 1000
     - 1000

The bench then passed all ten runs (``signoff run --only lock,design,bench`` on
dgm_top, commit b7622b8). The cost is eight 128-bit FIFO entries in flops.
