Both levels signed off
======================

The partition and the top were rebuilt from commits 7d9aa85 (lockup latches),
cb7fd74 (port buffer strip, shift-mode repair, SRAM straps) and 282133b (feed
points, listed inputs), and the sign-off command was run whole on each, the
partition first. Both give SIGNOFF PASS::

    SIGNOFF PASS dgm_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS dgm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 576 points of power.sources
    PASS  structure    7 of 7 items passed
    PASS  levels       1 of 1 items passed

Causes and fixes
----------------

* Port buffers and parasitics. The 2,064 pipe ports met the partitions' pins
  with no cell between them and no wire. The partitions moved 4.32 um east,
  and the floorplan puts one buffer for each pipe port in the strip west of
  them, in the row of its pin.
* Shift-mode hold. The flow repaired hold in functional mode alone, so
  ``apb_presetn`` into the APB reset synchronizer missed by 99 ps on the scan
  clock. The top's stages now time shift mode in scenes of their own. The ring
  gate is padded until ``ring_clk``, which the tester reads as data in shift
  mode, keeps the hold margin (10 pad cells).
* Pipe port hold. The pad cells ahead of the top's gates, which held the pipe
  ports' hold, moved the whole top 60 ps later than the partitions and left
  flat FF hold at -5.6 ps. They are gone. Pipe inputs with setup to spare get
  delay cells beside their port buffers instead (4,243 cells), up to 30 ps of
  hold against the partition views.
* IR drop. The batch SRAMs (6.08 um wide) met one pair of M5 straps, and the
  drop sat in their few M4 to M5 and M5 to M6 vias. Each SRAM now has straps of
  its own every 1.08 um. The run also states the chip grid's feed points, first
  every 21.6 um along the M7 straps and then every 10.8 um.
* Structure. The 21 unread APB inputs and the lockup latches are listed with
  their reasons. The second driver on ``scan_out[0]`` was a chain net that kept
  the port's name after the port left it. It is renamed.

.. list-table::
   :header-rows: 1

   * - figure
     - second top run (e7c8645)
     - this run
   * - setup, func, SS
     - +37.1 ps
     - +37.0 ps
   * - hold, func, SS / TT / FF
     - +25.5 / +14.6 / +7.4 ps
     - +22.9 / +15.2 / +9.3 ps
   * - hold, shift, SS / FF
     - -99 ps
     - +8.8 / +9.3 ps
   * - static IR, VDD / VSS
     - 4.20% / 4.37% (whole straps)
     - 1.61% / 1.77% (feed points every 10.8 um)
   * - own cells, area
     - 7,081.6 um²
     - 8,007.2 um²
   * - core skew across the hierarchy, SS
     - 67.3 ps
     - 48.7 ps
   * - flat hold, func FF / shift SS / shift FF
     - -8.6 / -132.6 ps / not recorded
     - +9.4 / +8.3 / +7.6 ps

With feed points every 21.6 um, on the layout before the pad cells came off,
the drop read 2.68% on VDD and 2.77% on VSS, over the top's 2.0% share. The top
therefore needs the chip's M8 straps at least every 10.8 um, which the
integration notes state.

The partition's run gives setup +106.6 ps at SS and hold +8.8 ps at FF
(+27.7 ps at SS), 0.29% of drop, and 30 of 30 mutants caught. The top catches
29 of 30 mutants. The survivor holds the test enable of the always-open core
gate of the top at 1, and with that gate's enable tied to 1 it changes nothing,
so no test can catch it.

Own checks on the same layouts, all passing: ``make check-clocks-top
check-crossings-top check-flat check-scan-pipe check-scan-top check-slvt
check-placed-top check-floorplan-top``, and the equivalence of the placed
partition. Not rerun on these layouts: ``make phase``, ``make latency`` and
``make filter``, which do not depend on the layout.
