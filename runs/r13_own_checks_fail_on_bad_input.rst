Own checks on damaged inputs
============================

Until this run only the flat timing check had been seen to fail on a real
layout, in *Own clock, crossing and flat checks on the routed top*. Every other
own check has now been run once on an input that it must reject. The layouts
are the routed and placed databases of both levels as built from 754c374, and
neither the design nor that build was changed.

``make fault-NAME`` copies the checkout to ``build/faults/NAME`` and links the
stage files of both levels into the copy's build folder. The files that the
fault damages are copied in first, so that no write reaches the real build
through a link. The damage is then made in the copy and the check is run
there. The rule passes only when the check exits non-zero and prints its
failing line. ``make faults`` runs all sixteen in 77 s on three cores. The
layout faults are made by short database scripts in ``tests/faults``. The
simulation faults are patches to a copy of the RTL, each headed "Deliberate
test bug".

Faults
------

.. list-table::
   :header-rows: 1

   * - fault
     - damage
     - check
     - clean
     - damaged
   * - clock-branch
     - partition leaf ``clknet_leaf_8_half_clk`` (46 sinks, with
       ``u_queue.read_enable``) behind seven HB4xp67 cells
     - ``check-clocks-pipe``
     - half insertion 189.5 ps, skew 43.3 ps (SS)
     - 757.2 ps and 611.0 ps (SS), skew 331.8 ps (FF)
   * - crossing-branch
     - as clock-branch
     - ``check-crossings-pipe``
     - 10.9 ps SS, 7.2 ps FF
     - 617.6 ps SS, 334.3 ps FF, 27 of 28 groups missed
   * - partition-clock
     - ``u_pipe3/core_clk`` in the top behind seven HB4xp67 cells
     - ``check-clocks-top``
     - 0 of 41 figures missed
     - core insertion in ``u_pipe3`` 930.6 ps, hierarchy skew 503.2 ps (SS)
       and 283.4 ps (FF)
   * - partition-crossing
     - as partition-clock
     - ``check-crossings-top``
     - 22.9 ps SS, 17.5 ps FF
     - 487.8 ps SS, 265.5 ps FF
   * - slvt-share
     - 12,101 LVT logic cells of the routed partition on their SLVT twins
     - ``build/dgm_pipe/checks/slvt``
     - 0.73%
     - 79.38%
   * - sram-turned
     - ``u_queue.u_sram_high.u_ram`` of the placed partition turned to MX
     - ``check-floorplan-pipe``
     - R0, south edge at 0
     - MX, south edge at -33.6 um
   * - floorplan-area
     - every INVx1 of the partition's floorplan DEF made INVx3
     - ``check-floorplan-pipe``
     - 53.87%
     - 55.88% against 54 +/- 1%
   * - chain-open
     - scan input of ``u_cache.entry_key[0][0]`` taken off its net in the
       placed partition
     - ``check-floorplan-pipe``
     - 4 chains of 792
     - chain 2 ends after 448 flops, 2,824 of 3,168 flops on chains
   * - partition-moved
     - ``u_pipe3`` moved 1.08 um north in the placed top
     - ``check-floorplan-top``
     - at (4.320 129.600)
     - at (4.320 130.680)
   * - supply-open
     - VDD pin of ``u_cache.entry_key[0][0]`` taken off VDD in the placed
       partition
     - ``check-placed-pipe``
     - clean in both modes
     - one open supply pin
   * - feed-point
     - first VDD point of the committed feed point file moved from y = 5.400
       to 6.400 um
     - ``check-feed-points``
     - file equals the grid
     - file differs
   * - scan-enable
     - scan enable of ``u_cache.entry_key[0][0]`` tied low in the routed
       partition's netlist
     - ``check-scan-pipe``
     - 4 chains pass
     - chain 2 fails in simulation, its trace passes
   * - scan-link
     - scan input of the same flop tied low
     - ``check-scan-pipe``
     - 4 chains pass
     - chain 2 fails in the trace
   * - phase-edge
     - half gate enables on the odd core edges
     - ``make phase``
     - pass
     - 5,007 errors
   * - filter-bypass
     - bypass from the deciding stage cut
     - ``make filter``
     - pass
     - unknown hits, then the watchdog
   * - latency-stages
     - six more registers at each partition's pipe input
     - ``make latency``
     - worst 13 core cycles
     - worst 19 core cycles, 832 records over 18

The failing lines, one or two per fault in the order of the table::

    FAIL clocks dgm_pipe func slow: 2 of 4 figures missed, see build/dgm_pipe/checks/clocks_func_slow.rpt
    FAIL clocks dgm_pipe func fast: 1 of 4 figures missed, see build/dgm_pipe/checks/clocks_func_fast.rpt
    FAIL crossings dgm_pipe func slow: 4791 pairs in 28 groups, worst skew 617.6 ps, limit 80 ps, see ...
    FAIL clocks dgm_top func slow: 2 of 41 figures missed, see build/dgm_top/checks/clocks_func_slow.rpt
    FAIL crossings dgm_top func slow: 49361 pairs in 327 groups, worst skew 487.8 ps, limit 80 ps, see ...
    FAIL dgm_pipe: SLVT share 79.38% over 25.0%
    FAIL orientation_u_queue.u_sram_high.u_ram: MX, R0 intended
    FAIL utilization: 55.88% of the core at floorplan, target 54.0% within 1.0 point
    FAIL scan_chain_2: scan_in[2] to 0 scan loads on net _01636_, 448 flops
    FAIL partition_u_pipe3: R0 at (4.320 130.680), R0 at (4.320 129.600) intended
    FAULT: supply pin u_cache.entry_key\[0\]\[0\]$_DFFE_PP_/VDD (POWER) is not on a POWER net
    FAIL signoff/dgm_top.feed.toml differs from the grid of the layout: make feed-points writes it
    ERROR: tests/scan/dgm_scan_shift.sv:100: SCAN chain 2: 256 of 256 bits differ, and the stream comes out at no length
    SCAN FAIL 1 of 4 chains
    SCAN FAIL dgm_pipe chain 2: 0 scan loads on net _01636_ after 448 flops
    ERROR: tests/phase/dgm_phase_check.sv:169: half_clk_top edge is 0, expected 1, at 29176456
    ERROR: tests/phase/dgm_phase_tb.sv:159: PHASE FAIL with 5007 errors
    ERROR: tests/filter/dgm_filter_tb.sv:345: lookup 16, set 7, key 00000000000000d2: hit x, the rule gives 0
    ERROR: tests/filter/dgm_filter_tb.sv:637: FILTER FAIL: watchdog
    ERROR: tests/latency/dgm_latency_tb.sv:216: key 5eed000000000001 from pipe 0: 19 core cycles from pin to decision
    ERROR: tests/latency/dgm_latency_tb.sv:309: LATENCY FAIL with 832 errors

The same targets passed on the undamaged build, in the checkout and in the
clean copies of the sign-off runs below. The fault rule itself was seen to fail
twice, through a make include kept outside the checkout: once on a fault that
damages nothing (``FAIL fault noop: check-feed-points passed on the damaged
input``) and once on an expected line that the check does not print.

Sign-off
--------

The partition's configuration holds the nine partition faults and the top's
holds the other seven, each with its damage target as ``build`` (or its patch)
and its check as ``command``. Their ``needs`` list the stage databases up to
the file that the check reads, so that make finds the copy's chain up to date
and rebuilds nothing. Both were run with ``--only faults`` on cores 8 to 10::

    PASS  faults       9 of 9 items passed, 57 s
    PASS  faults       7 of 7 items passed, 88 s

Notes
-----

- The clock faults keep the routed parasitics, because extraction refuses the
  unrouted delay nets. The new nets carry pin loads alone, and the timing
  session warns that the moved sinks are missing from the net that the
  parasitics name.
- Not every item of each check was driven to fail. Untried are the
  partition's core insertion, ``ring_clk`` at its port, the top's own skews,
  the partition floorplan's channel, east edge, gap and pin items, the top
  floorplan's SRAM orientation, halo, pin and ``scan_partitions`` items, and
  the placed check's constraint, macro and grid items. ``check-slvt``,
  ``check-scan-top`` and ``check-placed-top`` were faulted at one level only,
  and they run the same scripts at both.
- The SLVT check prints the utilization at floorplan and final but judges
  only the SLVT share. The start utilization is judged by the partition's
  floorplan check, and no bound applies to the final figure.
- The filter fault fails on unknown hits, because the SRAM model reads
  unknown data from a row in the cycle after its write. The first error is at
  lookup 16, on set 7, and the run ends at the watchdog.
- The flat timing check was not faulted again, and the equivalence of the
  placed partition was not faulted.
- The damage targets write their files in place. They are meant for the copy
  that ``make fault-NAME`` or the sign-off command makes, and run in the
  checkout itself they would damage its build.
