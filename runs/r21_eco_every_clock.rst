ECO rehearsal on every clock of the top
=======================================

The top's rehearsal change had one new register, on the core clock. For
release 1.4 it also puts one on each of the half, quarter and APB clocks:
writes refused to a non-secure master (``hold_refused``, APB), and two link
status bits in WINDOW, ring credit wait (``credit_wait``, quarter) and builder
input blocked (``input_blocked``, half), beside the access fault flag of
release 1.2 (``eco/README``). The base is the top laid out with spare flops on
every clock (plan, *Spare cells*), 107 on the core gate, 54 on the half gate,
15 on the quarter gate and 2 on the APB root mux, and the partition's release
1.3 layout. The figures come from one rehearsal on that build, made step by
step with ``make eco-top``, ``eco-check-flat``, ``eco-check-clocks``,
``eco-check-crossings``, ``eco-signoff-pipe``, ``eco-signoff-top``,
``eco-layers``, ``eco-equiv-pipe`` and ``eco-bench``, the released stages held
with ``-o`` on their stamps.

Mapping
-------

The first cut rebuilt each changed register's cone from nets that the layout
has, and the patch took 51 spare gates. A read multiplexer that gains a
source rebuilt its whole cone (12 gates for ``core_rdata[30]``, whose ID bit is
1). The cut now keeps a changed register's old D where the new next state
only adds ones (or only removes some) and the difference is an AND of at most
four layout nets::

    u_apb_regs.apb_pslverr$_DFFE_PP_: old D OR a term of 2 nets
    u_apb_regs.core_rdata[30]$_DFFE_PP_: old D OR a term of 3 nets
    u_apb_regs.hold_write$_DFFE_PP_: old D AND a term of 2 nets

One point for the whole patch could not serve registers 150 um apart, so each
register's cone now has an anchor of its own, and the cells of each master
take their spares by a matching that keeps the farthest one nearest. Two faults
showed on the new base:

* A new register's anchor read the layout net that shares its name with the
  new flop's output (``_08236_``, a filter register 270 um north), and the
  refused-write bit was anchored 45 um from its inputs. Such names are skipped.
* The access fault flag's decode nets carry M6 and M7 wiring on the new base,
  so its cone went back to ``hold_addr`` and took 21 spares, and the APB
  corner ran out of near spares (``4 spares lie beyond 40.0 um``). The flag
  now follows the access while its acknowledge is up, from the registered
  error ``core_error``, which needs 9. The last inverter still lay 41.0 um
  away, since a cluster holds one, and a spare NAND2 or NOR2 with both inputs
  on one net now stands in. Two NAND2 serve as inverters.
* The first top sign-off failed two checks::

      fail registers: 1 of 8270 registers' next states differ from the synthesised netlist: u_apb_regs.access_fault
      fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_pprot[1]

  The flag's inverted reset (``rst_regs`` QN) had been taken from one of
  eleven layout nets that both pattern sets called equal, and that one differs
  on one pattern in 65,536. The cut now confirms every patch input on four
  more sets and takes a register's output at that register's own pin. A newly
  read input port now gets a spare buffer between it and the patch.

Hold
----

The first routed rehearsal failed flat hold on the APB side::

    func  slow  hold  worst slack    -27.1 ps  MISSED  at u_apb_regs.hold_refused$_DFFE_PP_/D
    shift slow  hold  worst slack    -43.0 ps  MISSED  at u_apb_regs.hold_write$_DFFE_PP_/D

The APB ports have no minimum input delay and are timed from a clock arrival
of about 475 ps at SS, while every APB register clocks at 537.4 to 538.7 ps.
The base has hold cells on those paths (``hold14675`` ahead of
``hold_write``), and the patch reads ``apb_pwrite`` and ``apb_pprot[1]`` past
them. The flow's ``ECO_DELAY`` setting now puts spare buffers, or XOR2 with B
on the tie, in series ahead of a named register's D: 4 for the refused-write
bit and 6 for ``hold_write``. Flat hold then read +11.9 ps at SS and +10.1 ps
at FF in both modes, and +11.4 and +8.8 ps on the final rehearsal.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - rehearsed top
   * - registers changed, new
     - ``apb_pslverr``, ``hold_write`` (APB); ``core_rdata[31:29]`` (core); new ``hold_refused`` (APB), ``access_fault`` (core), ``input_blocked`` (half), ``credit_wait`` (quarter)
   * - patch before mapping
     - 39 inputs, 9 outputs, 12 gates
   * - spare gates by clock of the register they feed
     - APB 9, 10 for hold delay and 1 port buffer, core 19, half 3, quarter 7 (15 NAND2, 10 NOR2, 7 INV, 6 BUF, 5 XOR2, 4 AO22, 2 AOI22), from 11 clusters
   * - spare flops and their clocks
     - ``spare_48_SDFHx1_0`` APB, ``spare_52_SDFHx1_0`` core, ``spare_78_SDFHx1_0`` half, ``spare_71_SDFHx1_0`` quarter
   * - farthest spare from its anchor
     - 39.3 um (``spare_50_NOR2x1_0``, for ``core_rdata[30]``)
   * - nets routed again
     - 99
   * - layers that differ from the released GDS
     - M1, V1, M2, V2, M3, V3, M4, V4, M5 (the top's own cell)
   * - flat timing, func setup SS / FF
     - +88.0 / +250.3 ps
   * - flat timing, hold SS / FF, func and shift
     - +11.4 / +8.8 ps
   * - new registers' clock arrival (SS)
     - ``access_fault`` 481.5, ``hold_refused`` 538.1, ``input_blocked`` 511.0, ``credit_wait`` 511.8 ps, each under the clock of its root
   * - top skew SS, core / half / quarter / APB
     - 57.9 / 48.4 / 12.3 / 1.3 ps (the base alone: 57.9 / 48.4 / 12.3 / 1.4)
   * - insertion SS, core / half / quarter
     - 507.4 / 523.6 / 513.5 ps
   * - crossings SS / FF
     - 49,374 pairs, worst 41.6 / 20.7 ps (the base alone: 49,361 pairs, 41.6 / 20.7)
   * - crossings of the new registers SS / FF
     - ``input_blocked`` 2 pairs, 33.1 / 13.7 ps; ``credit_wait`` 11 pairs, 34.2 / 9.0 ps
   * - bench, rehearsal run
     - released RTL: ring credit wait 2 errors, builder input blocked 1, non-secure write refused 45; patched RTL: BENCH PASS, 0 errors each
   * - partition rehearsal
     - SIGNOFF PASS dgm_pipe_eco (30 passed), 14 spare gates and 3 flops within 10.7 um, ``make eco-equiv-pipe`` EQUIVALENT
   * - top sign-off
     - SIGNOFF FAIL dgm_top_eco: 30 passed, failed record (setup 98.7 ps against the 78.1 ps of the release 1.3 rehearsal's row, outside its 18.8 ps); frozen, equiv, rtl, crossings, slack in both modes at SS, TT and FF, electrical, clocks, ir, drc, lvs, gatesim, bench, coverage and mutants passed

The worst crossing pair (``u_gearbox_out.fifo[2][65]`` to ``bb_digest[65]``,
core to half) is the base's: the top with spare flops on every clock reads
41.6 ps before the change, over the plan's 40 ps target and under the 80 ps
limit, against 25.6 ps in release 1.3.

The clocks and crossings checks were each seen to fail on a list of new
registers with a wrong root and a register that the netlist lacks
(``FAIL clocks dgm_top func slow: 2 of 44 figures missed``), on the release 1.3
rehearsal. ``make eco-bench`` was seen to fail when asked for a behaviour that
the run does not list. These are not in ``make faults``.

Not run or not met
------------------

* The top's sign-off fails only its record check. The rows of ``dgm_top_eco``
  in ``runs/signoff.csv`` hold the release 1.3 rehearsal, whose base had every
  spare flop on the core branch, and the new base times 20.5 ps better. They
  were not renewed, because the base itself is not final; they must be renewed
  with ``--record`` on the base that is released. The first top sign-off was
  stopped after its equivalence failure.
* ``make eco-rehearsal`` was not run as one command. Its steps ran one by one
  with ``-o`` on the released stages' stamps, because the base layout was
  copied from another build.
* The spare flops that the change uses are off the scan chains, so the four
  new registers are not covered by the base's scan patterns.
* The hold delay counts are set by hand from the flat timing of a first route.
  The flow does not find them itself.
