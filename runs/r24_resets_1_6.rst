Resets of release 1.6
=====================

Release 1.6 mends three faults in how the resets reach the APB handshake and
the host ring port. Two are in the RTL of the top, and the third is a path
that the functional constraints timed at the quarter period, so the top was
synthesized and laid out again in a new run. The partition's RTL, layout and
views are those of release 1.4, and the locked limits and outlines are
unchanged. No ECO script or patch was made for these fixes.

The development build is commit ca70755, and the figures below come from it
unless another run is named. On it ``make signoff-top SIGNOFF_FLAGS=--record``
renewed the top's record rows, and every own check but ``make ir-phases`` ran.
The partition's sign-off ran on the same build at 06c1d82, whose partition is
the same. ``make eco-rehearsal ECO_SIGNOFF_FLAGS=--record`` renewed the
rehearsal's rows on the build of 6ca5efe, whose layouts are the same. The
four release runs follow (*Release run*); the fourth, on 395623b, made
release 1.6.

Link reset from the tail of an APB reset
----------------------------------------

The link reset was formed as ``rst_root & apb_rst_core``, where
``apb_rst_core`` was the APB reset after three APB flops (the synchronizer and
the ``apb_rst`` stage) and two core synchronizer flops. It stayed high for 2 to
3 APB cycles plus 2 core cycles after ``apb_presetn`` rose. A core reset whose
root stage rose inside that tail got an edge of the link reset, although the
pins never overlapped. The new case in ``reset_link`` (an APB reset of 5 APB
cycles, then ``core_rst_n`` falling 0.2 to 28.5 ns after ``apb_presetn`` rose,
with the DMA holding 8 beats a ring and returning no credit) on the RTL of
22d7868::

    BENCH FAIL: ring 0: beat sent without a credit
    BENCH FAIL: core reset falling 0.2 ns after the APB reset: ring 0 took 12 beats after the resets with no credit returned
    APB reset then core reset: 30 trials with gaps of 0.2 to 28.5 ns, credit rule and 8 more beats a ring, 25 failed (gaps 0.2 to 23.6 ns)
    APB reset then core reset, ring 2 cut: 8 trials with gaps of 0.2 to 28.5 ns, credit rule and one closing beat, 6 failed (gaps 0.2 to 20.4 ns)

Every gap up to 23.6 ns failed and none from 24.6 ns, as the tail gives at
the rated clocks (2.5 APB cycles and 2 core edges, less the 3 edges of the
core reset's own depth).

The fix samples both pins on the core root, each by a ``dgm_sync`` of the same
depth, and the link reset's root stage is the AND of the two samples, next to
the core reset's root stage. Its unit stage sits at the depth of every unit
stage, so the link reset is asserted only while the core reset's stages are,
and pins that do not overlap at the synchronizers form none, in either order.
The overlap that the logic needs falls from 4 APB cycles plus 4 core cycles to
2 core cycles. The specified minimum of 4 APB cycles plus 16 core cycles
stands. The phase check's model of ``link_rst`` follows the new stages; on the
old RTL it fails with 23 errors, all on ``link_rst``.

APB read result reloaded during a core reset
--------------------------------------------

``perform = request_core && !acknowledge`` was not gated by the core reset,
and the reset cleared ``acknowledge`` while the APB side's synchronizer could
already hold it. Every reset edge then performed the access again and reloaded
``core_rdata`` and ``core_error`` from the registers in reset, and the perform
at edge 5 after the release reloaded them again while the APB side could still
complete on the acknowledge from before the reset. The new case in
``reset_core`` (133 reads of WINDOW = 0x155, ``core_rst_n`` falling 8 to 26
core cycles after the read's setup edge and low for 16 to 64 core cycles) on
the RTL of 22d7868::

    BENCH FAIL: read of WINDOW with a core reset of 16 cycles falling 8 cycles after its setup edge: done 1, pslverr 0, data 00000064, apb_pready at edge 18 from the release
    read across a core reset: 133 reads of WINDOW = 00000155, ..., 133 wrong (113 done before edge 5 after the release)

A second perform after the release cannot be made safe from the core side:
the APB side can complete on the old acknowledge for up to 3 APB cycles after
it falls, which no count of core cycles covers for every apb_pclk. The fix
keeps the handshake whole instead. The acknowledge is left by a core reset
alone, nothing is performed while the core side is in reset, and the read
result is loaded only when the core side sees a request with its acknowledge
down, that is after the APB side has seen the previous acknowledge fall. An
access performed before the reset completes with what it read, during the
reset or after it, and is not performed again. A write performed just before
the reset is then undone by the reset, as every earlier write is. The
sign-off's crossing entry for the read result gives that reason.

Ring port state at the first reset edge
---------------------------------------

The quarter gate passes every core edge while the core reset is asserted, and
the first reset edge can come one core period after the last functional
quarter edge. The credit counters load ``credits + credit_return +
withdraw_onehot`` and the owed closing beats ``batch_open`` at that edge, from
registers that the last quarter edge loaded, while the quarter clock's
``-edges {1 2 9}`` timed those paths at 3764.7 ps. The functional constraints
now bound every path into ``u_ring_port.credits*``, ``batch_open*`` and
``close_due*`` to 941.176 ps, with the clock tree at both ends and the quarter
clock's setup uncertainty (110 ps). Every other half and quarter register was
read for the same hazard: each either takes a constant reset value, or has no
reset and is loaded again before it is read after the reset.

Runs that failed on the way
---------------------------

* The first layout with the two RTL mends failed the spare check: the ring
  port's reset stage (``u_clock_reset.rst_ring``), a lone core register among
  the ring port's quarter and the batch reader's half registers at (180.0,
  89.2) um, lay 21.65 um from a free core spare flop (limit 20 um), because
  every grid point within reach already held two flops of the quarter and half
  clocks. A point may now take a third flop where a clock has no other point
  within reach, added to the cluster so that it stays complete (commit
  70e8f2f). Every other own check passed on that layout.
* The partition's sign-off run on that build failed ``faults`` (sram_turned,
  chain_open, supply_open): the sign-off copies the working tree, and a flow
  script had been edited while it ran, so the copies laid the partition out
  again and undid the damage. From then on the runs used a checkout of their
  own.
* The review of the reset changes (design review T1) showed that pins which
  do not overlap could still read low together at the synchronizers. The top's
  sign-off on the layout of 70e8f2f was stopped, and the three-edge filter and
  the APB pin's bound followed (06c1d82).
* The top's sign-off on the layout of 06c1d82 failed ``faults``: the phase
  check still modelled the one-edge link reset, and the two new flops made
  8,250 scan flops, which the flow cut into chains of 1,032 and a last of
  1,026 (spread 6, at most 1). The chains are now cut within one flop of each
  other (ca70755). That run passed every other check, with setup +81.7 ps and
  hold +7.2 ps.

Results
-------

Top, release 1.5 against release 1.6 (SS unless marked):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - setup, func, SS / TT / FF
     - +72.8 / +196.6 / +249.9 ps
     - +105.7 / +206.4 / +257.1 ps
   * - hold, func, SS / TT / FF
     - +25.3 / +14.1 / +7.5 ps
     - +22.8 / +13.8 / +8.3 ps
   * - setup, shift, SS / TT / FF
     - +4.362 / +4.454 / +4.507 ns
     - +4.374 / +4.463 / +4.514 ns
   * - ring port state, bound of one core period
     - not bounded
     - +340.3 ps (worst, ``credits[2][4]``)
   * - APB pin's wire to its core synchronizer
     - not bounded
     - +242.2 ps
   * - flat, func setup SS / FF, hold SS / FF
     - +65.7 / +243.8, +25.8 / +10.1 ps
     - +88.0 / +251.9, +20.0 / +10.1 ps
   * - core insertion, top / partition
     - 495.9 / 465.5 ps
     - 495.0 / 460.3 ps
   * - core skew across the hierarchy, SS / FF
     - 54.6 / 36.3 ps
     - 52.4 / 27.8 ps
   * - crossing skew, SS / FF
     - 38.9 / 29.3 ps
     - 31.6 / 12.7 ps
   * - hold cells, top / block
     - 722 / 4,586
     - 926 / 4,790
   * - spare flops' worst reach, core / half / quarter / APB
     - 17.39 / 18.68 / 15.96 / 12.74 um
     - 17.39 / 16.79 / 17.20 / 16.96 um
   * - SLVT share of the top
     - 1.74%
     - 2.14%
   * - power, workload, TT
     - 279.1 mW
     - 279.3 mW
   * - static drop at the sign-off phase, VDD / VSS
     - 1.37 / 1.36%
     - 1.37 / 1.36%
   * - placed cells, top / chip
     - 49,466 / 168,938
     - 49,694 / 169,166

Sign-off lines of the development build::

    setup/func/SS 0.10569 ns (at least 0), u_filter.lookup_digest[9]$_DFF_P_/QN to u_filter.compare_in_window[2]$_DFF_P_/D
    hold/func/FF 0.008339 ns (at least 0), u_filter.decide_digest[97]$_DFF_P_/QN to u_filter.u_key_sram2.u_ram/wdata_in[33]
    slack max setup 0.340347 u_ring_port.credits[2][4]$_DFF_P_/D from u_ring_port.beat_read[1]$_DFFE_PP_/QN
    slack max setup 0.242214 u_clock_reset.u_apb_pin_core_sync.meta$_DFF_P_/D from apb_presetn
    SIGNOFF PASS dgm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

The worst setup path is the filter's window compare, as in release 1.5, and
the layout moved with the new netlist. The top's hold cells rose from 722 to
926, within the 1,100 of the plan. The bench gained four cases (``reset_link``
and ``reset_core`` above, a link reset with the APB pin released first and a
write set up as it rises, and a read that waits across a core reset) and, for
a control mutant that the new draw exposed, lookups decided at the edge of a
staleness step in every filter set. Mutants: 29 of 30 and 20 of 20 caught,
the survivor being the always-open core gate's test enable as before.

Release run
-----------

The first ``make release``, on a fresh clone of 2bbf371 with an empty build
folder, gave SIGNOFF PASS at both levels with the release bars (30 and 31
checks passed, lock, record and faults included) and passed every own check
but the worst-phase check of ``make ir-phases``::

    PASS IR with the chip's M8 straps from y = 0 um:       1.31 % / 1.37 %
    FAIL feed phase: VSS drops 1.3670% with M8 from y = 0 um, more than the sign-off phase's worst rail (1.3669%)

The new layout drops 0.0001 points more on VSS with the lines from y = 0 um
than on VDD with the lines from y = 10.8 um, so the sign-off configuration
now takes the phase from y = 0 um (8f46623), and the run ended before the
hand-off. ``make faults`` on its build caught 25 of 25 faults. The second
``make release``, on a fresh clone of 8f46623, gave SIGNOFF PASS at both levels
with the release bars (30 and 31 checks passed, lock, record and faults
included), with the sign-off phase from y = 0 um, and passed every own check
with the same figures, the IR phases and ``PASS feed phase: the sign-off phase
drops the most`` included; the session stopped before its hand-off ended,
and that stopped the run.

The third ``make release``, on a fresh clone of 7de8fb4 (the hand-off
manifest now takes its release number from the release notes, after release
1.5's manifest had named release 1.4), repeated the sign-offs and own checks
with the same figures and ran the hand-off to its end. Every case of
``make handoff-check`` passed but the top's views in the wrapper::

    FAIL wrapper of dgm_top func slow: port groups at most 3976.7 ps optimistic and 27.0 ps pessimistic against the routed layout, beyond the stated margins, see wrapper_dgm_top_slow.rpt
    apb_presetn    input    4218.885       none    242.214       none   3976.7        -  OPTIMISTIC beyond 2.5 ps

(4004.1 ps at TT and 4018.5 ps at FF). The hand-off constraints bound
apb_presetn to its core synchronizer (``set_max_delay 5941.176
-ignore_clock_latency`` to ``u_clock_reset.u_apb_pin_core_sync.meta*/D``) by
a line on an inner pin. The wrapper leaves out every line that names an inner
pin, as a timer of the views must, so the views held apb_presetn to the 10 ns
bound of the APB side alone. In the top's Liberty view apb_presetn has one
setup arc on apb_pclk and one on core_clk, the core synchronizer's. A timing
session on the hand-off netlist with the hand-off constraints at SS (without
parasitics), asked for every endpoint from apb_presetn on each clock, found
one on core_clk (``u_apb_pin_core_sync.meta``), one on apb_clk
(``u_apb_rst_sync.meta``) and none on the half, quarter and ring clocks. The parent's lines
(``dgm_top.parent.sdc``) now state the same bound from the reset's start to
core_clk, with ``apb_presetn_source`` set by the parent (395623b). Run again on
that build, the wrapper read apb_presetn 0.5 ps pessimistic at SS (0.3 at TT
and FF), and a new wrapper fault, the parent's lines without that line, fails
the check with apb_presetn optimistic. Neither the layouts nor the sign-off's
constraints changed.

The fourth ``make release``, on a fresh clone of 395623b with an empty build
folder (65.0 min, eight threads on cores 0 to 7), ended with exit 0. Both
levels gave SIGNOFF PASS with the release bars (30 and 31 checks passed, lock,
record and faults included), every own check passed with the figures of the
development build, the IR phases and the worst-phase check included, and
``make handoff-check`` passed every case:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - hand-off timed in a fresh session, 12 cases (two levels, two modes,
       SS, TT and FF)
     - each worst setup and hold equal to the sign-off's within 0.1 ps (top
       func +105.7 / +206.4 / +257.1 ps setup, +22.8 / +13.8 / +8.3 ps hold)
   * - top views in the wrapper, SS / TT / FF
     - at most 0.6 / 0.3 / 0.3 ps optimistic; ring ports 27.0 / 20.7 /
       16.7 ps pessimistic (margin 30 ps); every other port at most 0.6 /
       0.5 / 0.3 ps pessimistic
   * - partition views in the wrapper, SS / TT / FF
     - at most 0.8 / 0.7 / 0.8 ps optimistic and 1.4 / 1.5 / 1.7 ps
       pessimistic
   * - netlists with supplies
     - 561,119 top and 62,681 partition instances, every supply pin on VDD
       or VSS, equal to the sign-off's netlists

The manifest names release 1.6 and commit 395623b, clean, with both sign-off
runs passing. On that build ``make handoff-wrapper-faults
handoff-supply-faults`` caught 5 of 5 and 6 of 6 faults.

The rehearsal ran on the development build of 6ca5efe, whose layouts equal
the release run's, with ``ECO_SIGNOFF_FLAGS=--record``. Its first two tries
failed and mended the ECO mapping:

* The new half-clock register (``u_batch_builder.input_blocked``, on a spare
  flop beside the batch builder) drove the WINDOW read gate beside the APB
  registers over 267 um, and the rehearsal's sign-off failed ``electrical``
  with 411 ps of slew at SS (limit 320 ps). A new net whose loads lie more
  than 150 um from its driver now takes a free spare buffer near the middle
  as a repeater (ec578d0).
* Its equivalence check then failed on ``u_apb_regs.core_rdata[30]``: the
  mapping made bit 30 as its old D OR a term whose literal was the
  acknowledge's next state, which passed both sets of 65,536 patterns but
  added ones where the request and the acknowledge are both up. Of the
  smallest terms that pass, the one with the fewest ones is now taken
  (6ca5efe), and bit 30 takes the literals of bits 29 and 31.

The rehearsal then passed every step (exit 0): both rehearsals SIGNOFF PASS
with frozen (28 and 29 checks passed), the partition with 14 spare gates and
3 spare flops within 10.74 um, the top with 59 gates (one the repeater) and 4
flops within 35.53 um, the new registers at 475.6 ps (core), 540.4 ps (APB),
487.1 ps (half) and 487.5 ps (quarter), the rehearsed top's flat timing
(setup +88.0 ps, hold +20.0 / +6.6 ps at SS / FF), clocks (46 figures) and
crossings (31.5 ps over 49,374 pairs), M1 to M5 and V1 to V4 changed at both
levels, equivalence proved, and the bench run failing on the released RTL
(242 errors) and passing on the patched RTL.

What failed or went unchecked
-----------------------------

* RTL simulation has no wire delay and no metastability, so the bench cannot
  show a link reset formed through the difference of the pins' wires. The
  three-edge filter shows in the simulations only through its edge numbers,
  and the case rests on the bound on the APB pin's wire, which the sign-off
  times, and on the reasoning of the plan.
* The bench's link resets overlap the pins by 45.1 to 55.1 ns, against the
  specified 55.06 ns.
* The case of design review T3 with ``ring_credit`` held at 1 and a beat
  staged at each quarter phase was not added to the bench.
* Of the four release runs, the first failed the worst-phase check, the
  second was stopped with the session before its hand-off ended, and the
  third failed the top's wrapper check; only the fourth made the release.
