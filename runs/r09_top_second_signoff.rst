Top after the root-mux move, second whole sign-off
==================================================

The top was rebuilt from commit e7c8645 (root muxes at their clock pins, the
APB tree and ring clock padded) and the sign-off command was run on it whole,
with the partition's passing run beside it::

    PASS  levels       1 of 1 items passed
    PASS  slack (func) setup +37.1 ps SS, hold +25.5 / +14.6 / +7.4 ps at SS / TT / FF
    OPEN  slack        hold/shift/SS: -0.099062 ns, apb_presetn to u_clock_reset.u_apb_rst_sync.meta/D; 64 of 20236 endpoints miss
    OPEN  slack        output_hold/shift/SS: -0.01444 ns, scan_clk to ring_clk
    FAIL  drc, lvs     gds/wires, gds/cells: the GDS on disk was the one streamed before the rebuild
    SIGNOFF FAIL dgm_top (not signed off): 22 passed; failed: drc, lvs; open: structure, ir, parasitics, slack, electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run (d84b295)
     - this run (e7c8645)
   * - setup, func, SS
     - +52.9 ps
     - +37.1 ps
   * - hold, func, FF
     - +7.4 ps
     - +7.4 ps
   * - hold, shift, SS
     - -446 ps, 119 endpoints
     - -99 ps, 64 endpoints
   * - output hold, shift, SS
     - -320 ps
     - -14 ps
   * - levels
     - OPEN (partition open)
     - PASS

The DRC and LVS failures were of the run, not of the layout: the own checks had
rebuilt the finish stage's database, which does not stream the GDS, and the
GDS was streamed again only after the run had read it. The make target for the
finish stage streams it, and DRC and LVS run again on the new GDS alone both
passed::

    PASS  lvs          7 of 7 items passed, 238 s
    PASS  drc          3 of 3 items passed, 683 s

The other open items are unchanged and stay listed.
