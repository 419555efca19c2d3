First synthesis of both levels
==============================

Both levels were synthesized at SS with LVT and SLVT cells, registers kept as
the RTL names them, from the RTL of commit 7288aff.

.. list-table::
   :header-rows: 1

   * - level
     - ``RKC_ENTRIES``
     - cells
     - registers
     - SLVT share
   * - dgm_pipe
     - 24
     - 12,924
     - 3,168
     - 0.8%
   * - dgm_pipe
     - 20
     - 11,353
     - 2,844
     - 0.7%
   * - dgm_pipe
     - 16
     - 9,919
     - 2,520
     - 0.6%
   * - dgm_top (partitions as black boxes)
     - n/a
     - 27,605
     - 6,965
     - 1.5%

Each cache entry costs about 390 cells, so no setting from 16 to 24 comes near
the planned 22,000 cells a partition. We set ``RKC_ENTRIES`` to 24, the nearest,
and corrected the planned sizes in the specification (about 13,000 cells a
partition and 28,000 in the top) instead of adding or removing logic. The
outline follows from these counts at 54% start utilization.

The top's count comes mostly from the filter with its gearboxes (about 12,200
cells before the output FIFO grew, see *Filter throughput in the sustained workload*) and from
the crossbar, batch builder and ring port (11,250).
