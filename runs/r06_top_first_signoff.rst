Top to GDS and its first whole sign-off
=======================================

The top was taken through the clock tree, routing, fill and the GDS merge on
the routed partition's views (commit d84b295) and the sign-off command was run
on it whole (33 minutes on eight cores). Functional mode closes at every
corner; the verdict is FAIL on the items now listed as open::

    PASS  slack (func)   setup +52.9 ps at SS, hold +25.0 / +14.8 / +7.4 ps at SS / TT / FF
    PASS  drc, lvs, routing (0 violations), clocks, grid, power, gatesim, equiv, rtl, crossings, mutants
    fail  electrical:port_buffers  2064 ports meet logic with no buffer or pad between: pipe0_data[0] ...
    fail  parasitics SS/TT/FF      2064 of 52149 loaded nets have no or partial parasitics: pipe0_data[0] ...
    fail  hold/shift/SS  -0.44594 ns, u_apb_regs.hold_wdata[8] to u_clock_reset.u_core_rst_sync.meta/SI
    fail  output_hold/shift/SS  -0.32031 ns, u_apb_regs.apb_prdata[17] to apb_prdata[17]
    fail  drop/VDD: 4.1999 % (at most 2)   drop/VSS: 4.3686 % (at most 2)
    fail  unread_input: 21 unread inputs   drivers: scan_out[0]

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup
     - FF setup
     - SS hold
     - FF hold
     - other
   * - clock tree
     - +47.0 ps
     - +242 ps
     - +18.1 ps
     - +10.0 ps
     - 47,671 um2, 72%
   * - global route
     - +44.3 ps
     - n/a
     - +10.0 ps
     - n/a
     - overflow 0
   * - detailed route
     - +58.7 ps
     - n/a
     - n/a
     - +8.1 ps
     - 0 violations
   * - finish
     - +59.8 ps
     - +253.8 ps
     - +24.1 ps
     - +7.2 ps
     - 47,887 um2, 72.1%

Clocks at SS after the finish stage: the top's core registers at 431 to
463 ps, half at 440 to 468 ps, quarter at 437 to 450 ps; the partitions' clock
pins at 278 to 288 ps, so with the partition's own 116 to 150 ps its flops sit
at about 394 to 438 ps and core skew across the hierarchy is about 69 ps.

Causes of the open items:

- The pipe ports lie on the partitions' own pins at the west edge, so there
  is neither wire nor room for a port buffer. A column of port buffers west
  of the partitions, about 1.6 um wide, is the fix; it changes the outline,
  which is not frozen yet.
- In shift mode the APB root's tree is about 90 ps deep against about 540 ps
  for core, and hold repair runs functional scenes only. Moving the root muxes
  to their clock pins and padding the APB tree (commit e7c8645) gave -99 ps
  and -14 ps in a scratch build, checked with the timing checks alone; hold
  repair in a shift scene is still to be added.
- The IR run has no feed points, so the grid is fed over its pins; the drop
  is worst at the batch SRAMs by the east edge.
- The unread APB inputs have no register field behind them and want listed
  reasons; the fight on ``scan_out[0]`` is still to be traced.
