Partition to GDS and its first whole sign-off
=============================================

The partition was taken from placement through the clock tree, routing, fill
and the GDS merge (commit 5cd0689), and the sign-off command was run on it
whole, twice.

The first run failed one item::

    fail electrical:port_buffers   56 ports wired straight to logic

The ``cfg_epoch`` inputs and 52 outputs behind AO21 gates had no buffer of
their own. The clock tree stage now starts by buffering every port (326 input
and 135 output buffers), and the second run passed every check apart from the
listed mutant score::

    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught
    SIGNOFF OPEN dgm_pipe (not signed off): 26 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - after the tree
     - routed (sign-off)
   * - setup at SS
     - +99 ps
     - +75 ps
     - +114 ps
   * - hold, worst corner
     - -11.7 ps (ideal)
     - +10.0 ps
     - +9.1 ps (FF)
   * - global route overflow
     - n/a
     - n/a
     - 0
   * - router violations, DRC beyond stock
     - n/a
     - n/a
     - 0, 0
   * - cells, utilization
     - 13,514, 60.5%
     - n/a
     - 15,582, 64.9%

Clock figures at SS: insertion 116 to 150 ps on core_clk and 126 to 159 ps on
half_clk, skew within each clock about 34 ps with derates; the half tree is
padded at its root so that its mean arrival is within 4 ps of core's. Sign-off
reads a port skew of 9.9 ps (limit 47 ps) and clock slew of 26.5 ps (limit
60 ps). Pipe ports after routing (design review R9): input setup +111 ps and
hold +48.5 ps at SS, input hold +16.2 ps at FF. Static IR drop is 0.30% of the
supply against the partition's 1.0% share, at 18.9 mW; power and IR use the
SRAMs' 2 mW each and rest on the typical-only SRAM model, so they are
estimates.

Hold repair took about 1,490 buffers, driven by the zero minimum budget on
about 330 input ports, the 5% derates and the SRAMs' 50 ps hold time.
The figures are recorded in ``runs/signoff.csv`` by this run.
