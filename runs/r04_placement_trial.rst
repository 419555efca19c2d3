Placement trial of both levels
==============================

Both levels were placed with scan flops swapped in and chains stitched by
location, timed at SS with 5% derate, the limits' uncertainty and ideal
clocks. The partition ran from the RTL of commit 7288aff, the top from the RTL
after it with the partition as a macro from the placed partition's views.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - placed cells
     - utilization
     - worst setup
     - worst hold
   * - dgm_pipe
     - 120.528 x 38.61
     - 13,514 and 498 taps
     - 60.5%
     - +99.2 ps
     - -11.7 ps
   * - dgm_top
     - 192.24 x 345.6
     - 36,740 and 6,911 taps
     - 69.8%
     - +15.3 ps
     - -8.1 ps

The partition's worst path runs from the cache's epoch register through a
12-bit age subtraction and window compare into the repeat decision
(``u_cache.epoch`` to ``u_cache.held_hit_behind``). The top's worst paths end
in the APB holding registers' decode into the core-side configuration
registers and in the counters fed by the filter's decision. Both are within
the period with margin before the clock tree; hold is repaired with the tree.

Not yet run: clock tree, routing, fast-corner timing.
