======================
Oryx-DGM design review
======================

The architecture was read against the requirements alone, by readers who had
no part in it, and attacked with concrete cases: ordinary traffic, limits,
errors and mode changes, and the budgets. Every fault below comes with the case
that shows it. R1 to R11 are the findings of that review. Cases (a) and (b)
were found after it, case (c) came from the throughput runs of the built
design, and cases (d) to (f) were found in the resets of release 1.5. The last column names the bench run, own check or flow run that covers
each case, and says where that run has not happened yet. The review of the
layout changes follows the table.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 29 24

   * - case
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R1
     - The cache held bare keys. A pipe sending each of four keys once per
       5,000 epochs, with a 100-epoch window, had every later record of those
       keys dropped for good, although the filter would report each again once
       the window had passed.
     - serious
     - Cache entries carry a 12-bit stamp and a staleness counter, and drop a
       record only inside the window. The specification states the combined
       rule and the epoch views of cache and filter.
     - ``cache_window``
   * - R2
     - With a single head register, the allocator had to skip an input for a
       half cycle after each grant. With only pipes 3 and 4 active the crossbar
       moved half a digest per core cycle, and one pipe at one unique record
       per 3 core cycles built a queue and broke the 18-cycle latency.
     - serious
     - Each partition has a head and next buffer, and the allocator tracks
       both, so one input can be granted on consecutive half edges.
     - ``one_pipe_rate`` (1,000 per 1,000 half cycles on one and two pipes),
       tests/latency (worst 13 core cycles)
   * - R3
     - A key stamped at epoch 100 in an idle set read as 10 epochs old at epoch
       4,206, after the 2-bit counter had wrapped, and hit. A lookup of a stale
       set that inserted another key also left the old key valid for the next
       cycle.
     - serious
     - The counter saturates at 2. A lookup of a stale set writes every way
       invalid apart from its own insert, and the bypass forwards that row.
     - ``filter_stale_set``, tests/filter
   * - R4
     - The divider gates are open during a core reset, and ring_clk came from
       a quarter gate, so the DMA received 1.0625 GHz edges and sampled a beat
       941 ps after launch.
     - serious
     - ring_clk has its own gate, of the same cell and tap depth, which is
       closed during reset and restarts on a quarter edge.
     - tests/phase (smallest ring_clk period 4 core cycles across core resets
       in mid-traffic)
   * - R5
     - A core reset alone set the credit counters back to full while the DMA's
       buffer for ring 2 was still full, so the block overran it.
     - serious
     - The credit counters reset only on a link reset. A core reset alone
       freezes the port, and a batch cut short ends with a closing beat.
     - ``reset_core``
   * - R6
     - The SRAMs keep their contents through a core reset. A key seen just
       before the reset hit afterwards although its digest had been dropped,
       inserts landed on valid ways while empty ones remained, and at power-up
       the lookups read X.
     - serious
     - The staleness counters reset to 2, so every set reads as empty until
       its first lookup rewrites it.
     - ``reset_core``, tests/phase (four-state, no unknown control output
       after power-up)
   * - R7
     - A 33.6 um SRAM in a 38 um partition left 4.4 um for every east-west
       wire past it, with only M5 above it, running north-south, for about 180
       nets. A rotated SRAM would have put its M4 supply stripes parallel to the
       M5 straps.
     - serious
     - SRAMs stand unrotated at the east end, flush with the east and south
       edges, pins facing west, with a 6 um channel between them, a blocked
       5 um sliver above them and one tie net for each write mask. Every pin
       to the top is on the north edge west of the SRAMs.
     - Partition trial global route: 47 overflowing edges, tightest region
       93%. The flow's own global route of the partition, which must show no
       overflow, is not yet run.
   * - R8
     - Reading the batch payload at quarter rate gave one digest per read per
       SRAM group. Timestamps 10, 30, 20, 40, 50, 70, 60, 80 written
       alternately to the two groups put each sorted pair in one group, so four
       beats took eight quarter cycles.
     - serious
     - Both payload ports run on half_clk, one digest per half cycle in sorted
       order, and the ring port packs two into each quarter-rate beat.
     - ``workload`` (``ring_per_khalf`` 1,000 with that order), ``ring``
   * - R9
     - With 595 ps of insertion delay, ``pipe_pause`` would arrive after the
       491 ps that the 420 ps budget allows, and the pipe inputs would fail
       hold.
     - rejected
     - The budgets count from the mean clock arrival at the port registers, so
       insertion delay cancels. Those registers must stay within the port-skew
       window of that mean.
     - Partition clock tree trial, pipe port slack at SS and FF: not yet run.
   * - R10
     - 941.176 ps doubles and quadruples to 1882.352 and 3764.704 ps, below the
       quoted 1.88236 and 3.76471 ns.
     - rejected
     - The limits are ceilings, which the derived periods meet.
     - Early sign-off of both levels, SDC check passed
   * - R11
     - The outline was to follow the first synthesis with ``RKC_ENTRIES`` set
       afterwards, which moves the count by about 1,200 cells and the
       utilization with it.
     - minor
     - Count at the first synthesis, set ``RKC_ENTRIES``, then derive the
       outline.
     - First synthesis (commit 7288aff): ``RKC_ENTRIES`` set to 24, outline
       derived from its 12,924 cells
   * - \(a)
     - The ring port could not be reset. Its registers ran on ring_clk, which
       stops whenever the core reset is asserted, so they never saw an edge
       with the reset active and kept their old state.
     - serious
     - The port's registers run on an internal quarter gate that is open during
       reset. Only the forwarded ring_clk stops.
     - ``reset_core``, ``reset_minimum``, tests/phase
   * - \(b)
     - The order of a batch was undefined when its 32-bit timestamps wrapped.
       A plain unsigned sort put 0x00000010 ahead of 0xFFFFFFF0 although it was
       later.
     - serious
     - Order by the signed difference from the timestamp of the batch's
       first-arrived digest. The order is the true one while a batch's
       timestamps lie within 2^31 - 1 of each other.
     - ``ring`` (batches spanning the wrap)
   * - \(c)
     - With a uniformly random type per digest, the link carried 974 to 987
       digests per 1,000 half cycles (about 98%). Eight pipes in step, each
       sending runs of eight of each type, gave 914, and a single type gave
       889 (8 beats in 9 ring_clk cycles), from one pipe or from eight. Each
       type has two batch buffers, and when both are closed and waiting for
       the ring port the type's next digest stops the builder's single input
       for every type.
     - minor
     - No fix in this release: the figure holds for the specified workload.
       A third buffer per type would remove it.
     - ``workload`` and ``one_pipe_rate`` (1,000 with the workload's types
       and with the four types in turn). The random-type figure comes from a
       variant of the workload run, and none of the three lower figures is
       one of the eleven runs.
   * - \(d)
     - An APB reset released shortly before a core reset acted as a link
       reset. The link reset was the core reset's root stage ANDed with the
       APB reset after three APB flops and a core synchronizer, which stayed
       high for 2 to 3 APB cycles plus 2 core cycles after ``apb_presetn``
       rose. With ``core_rst_n`` falling 0.2 to 28.5 ns later, about one trial
       in four set the credits back to 16 while the DMA held 8 beats a ring,
       and a batch cut by the core reset lost its closing beat.
     - serious
     - Both pins are sampled on the core root by synchronizers of equal depth
       and must read low together at three edges in a row (T1), so the link
       reset needs an overlap of the pins and can only be asserted inside the
       core reset.
     - ``reset_link`` (30 gaps of 0.2 to 28.5 ns with the credits kept, 8 with a closing beat), tests/phase
   * - \(e)
     - A read of WINDOW (0x155) with ``core_rst_n`` falling 8 to 26 core
       cycles after its setup phase and low for 16 to 64 core cycles returned
       0x64, the register's default, in about a third of the cases. The core
       reset cleared the acknowledge while the APB side's synchronizer held
       it, so every reset edge performed the access again and reloaded the
       read result, and the perform after the release could reload it while
       the APB side still completed on the old acknowledge.
     - serious
     - A core reset alone leaves the acknowledge, and nothing is performed
       while the core side is in reset. An access performed before the reset
       completes with what it read and is not performed again.
     - ``reset_core`` (133 reads of WINDOW across core resets)
   * - \(f)
     - The ring port's credit counters, open-batch flags and owed closing
       beats take the last quarter edge's credit return, withdrawn beat and
       open batches at the first edge of a core reset, which can come one core
       period after it. The quarter clock timed those paths at 3764.7 ps. A
       miss corrupts a count in a core reset alone.
     - serious
     - Every path into those registers is bounded to one core period in the
       functional constraints.
     - sign-off ``slack``: the worst path into those registers has +340.3 ps at SS

Review of the layout changes
----------------------------

The changes of the first full pass (the port buffer strip, lockup latches,
SRAM straps and feed points, the clock tree as built, the trunk of our own and
the outline at RTL freeze) were read the same way, against the requirements and the
specification alone. The lockup latches held in both modes, and the strip,
pins, grid arithmetic and outline sizes were recomputed without a fault.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 29 24

   * - case
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - L1
     - The pipe inputs' delay cells trade setup at SS for hold at FF at about
       two to one, and an input with less than 60 ps of setup to spare gets no
       hold fix at all.
     - minor
     - The sign-off limits give the pipe ports 0 to 420 ps, so the minimum of
       0 stands. Setup is timed again after the cells go in, by the repairs
       at global route and by sign-off, and the inputs without room are the
       type bits, whose paths are long. From release 1.3 the partition repairs the
       pipe inputs and the top puts no cell on them (cases H1 to H4).
     - Top sign-off (setup and hold in both modes at SS, TT and FF),
       ``make check-flat``
   * - L2
     - The top meets its 2.0% share only with the chip's M8 straps every
       10.8 um. Every 21.6 um the final layout drops 2.69% and 2.79%, on the
       batch SRAM column, which has one M7 pair over its west part.
     - major
     - Up to release 1.4 the integration notes stated the M8 pitch and offset
       that the top needed. M7 straps every 7.2 um reached 1.98% at 21.6 um
       but cost the pipe inputs 45 ps of flat setup, and two more pairs over
       the batch SRAM column, built before placement, moved the whole
       placement. In release 1.5 the two pairs are built after global
       placement, and the top drops at most 1.37% at each of four phases of
       a 21.6 um chip grid (cases P1 to P10).
     - Top sign-off (ir), ``make ir-phases``, run records *Denser M7 straps
       for a sparser chip grid*, *M7 straps over the batch SRAM column* and
       *Chip M8 straps every 21.6 um*
   * - L3
     - A ring gate enable left at 1 by shifting can pass a ring_clk pulse on
       the first core edge after scan exit and another three core cycles
       later, faster than the quarter rate, with a shifted ``ring_valid``.
     - minor
     - No change. Every scan session ends with a link reset, and the
       integration notes keep the DMA's ring port in reset across scan.
     - None in the bench. tests/phase covers reset release, not a shifted
       enable state.
   * - L4
     - The insertion and skew table left out the top's half, quarter and APB
       skew.
     - minor
     - Rows added.
     - ``make check-clocks-top``
   * - L5
     - The port buffer strip puts top cells west of the partitions, which the
       requirements place at the west edge.
     - minor
     - Kept, and stated in the specification as a deviation. The sign-off
       command asks for a buffer at every switching port, and the partition's
       own input buffers cannot serve the top.
     - Top sign-off (electrical), ``make check-floorplan-top``
   * - L6
     - (1,905 + 562) um² over 4,567.9 um² is 54.00%, not the 53.87% given.
     - minor
     - The floorplan figure counts the netlist of the frozen RTL, which has
       6 um² less cell area than the first synthesis that sized the outline.
       The text says so.
     - ``make check-floorplan-pipe``
   * - L7
     - The channel flops (gate enables, reset stages, ``cfg_epoch``) seemed to
       hang on the partition taps, 150 ps ahead of the partitions' registers,
       which would break the skew limits by 40 to 90 ps.
     - minor
     - No change in the layout: they hang on the top's core tree, and the
       clock check counts them among its 5,021 core sinks. The specification
       now says so.
     - ``make check-clocks-top``
   * - L8
     - The ring gate's pad is a hold fix on a clock path, which the sizing
       rules forbade, and it costs the credit inputs setup, which the text
       left out.
     - minor
     - Stated as the one exception. The credit inputs keep about 2.0 ns.
     - Top sign-off (slack, shift and func)


Spare cells and metal-only ECO
==============================

The spare plan and the ECO flow of release 1.2 were read against the
requirements by one reader who had no part in them, and attacked with concrete
cases until five serious faults were found. The run record of release 1.2
gives the figures of the runs named.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 29 24

   * - case
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - S1
     - Every spare flop was on the core clock. A fix to a partition register on
       the half clock (about 1,640 ps of logic) would have been timed as a
       one-core-period path and missed by about 700 ps, and a fix on the ring
       port's quarter clock or the APB side had no usable spare at all.
     - serious
     - Each partition cluster holds one flop on ``core_clk`` and one on
       ``half_clk``. At the top a fix on another clock moves a spare flop's
       clock pin to the nearest leaf net of that clock on M1 to M5, and the
       clock, crossing and flat checks run on the result. That move is stated
       and not rehearsed.
     - ``make check-spares-pipe`` (every spare flop clocked); the top's move is
       not run
   * - S2
     - A 64-bit key compare is 0 on all 2,048 random patterns, so its signature
       equals every tie net's. A fix to the cache's hit path could be read as no
       change, or cut at another entry's compare or at a tie net, and the fault
       would show only at the final proof.
     - serious
     - Nets that are 1, or 0, on fewer than 64 of 65,536 patterns are never
       matched and never taken as constants, and registers whose D is such a
       net are listed as undecided. A quarter of the patterns have bits at odds
       of 1/16 and a quarter at 15/16, and a register that reads a new register
       counts as changed. The patterns only propose the patch, and the sign-off's
       equivalence and RTL checks of the rehearsed netlist decide it.
     - Rehearsal sign-off at both levels (equiv, rtl)
   * - S3
     - A fix larger than one cluster took spares from the cone's mean position,
       which for a fix reading registers at both ends of the top could lie
       80 um from the register that it feeds, with no bound and no error when a
       master ran out.
     - medium
     - Spares are taken by distance from the changed registers, master by
       master across clusters. The stage stops with the master named when one
       runs out, and with the spare named beyond 40 um.
     - Rehearsal run record (spares used and their distances)
   * - S4
     - The top's east grid leaves 17.1 um to the nearest grid point, not the
       14 um stated. With the cluster's extent only 1.3 to 1.7 um was left for
       legalization, the end caps beside the partition's SRAMs lay 23.5 um from
       a cluster, and the shares were given against synthesized counts.
     - medium
     - The plan gives the reach per region with the cluster's extent, coverage
       counts logic cells only (taps, end caps, fill and spares left out), and
       the shares are against the placed counts of release 1.1. Clusters are
       held after their first legalization, because the top's port strip had
       scattered one over 13 um. The partition's grid ends west of the SRAMs.
     - ``make check-spares-pipe check-spares-top``
   * - S5
     - The plan did not say how a rehearsal is checked: the spare check would
       fail on its used spares, the RTL check must read the patched copy, and
       the size rule, the top reading the rehearsed partition and the flat
       check on the rehearsed top were missing.
     - medium
     - The spare check judges released layouts only. The rehearsal's
       configuration reads the patched RTL and testbench, the top's reads the
       rehearsed partition's views, GDS and run, and ``make eco-rehearsal``
       runs the flat check on the rehearsed top. The plan states the size rule.
     - ``make eco-rehearsal``
   * - S6
     - The spares move the partition's cell count and area by more than the 2%
       that the sign-off's record check allows, and three clusters stood in
       front of the west SRAM's pins, the partition's most crowded spot.
     - minor
     - The record rows of release 1.2 are renewed with ``--record``, with the
       reason in the run record. The grid ends west of the SRAMs.
     - Release 1.2 sign-off (record)


Hold budget between the levels
==============================

The hold budget between the levels and the hold repair of release 1.3
(*Oryx-DGM digest merger specification*, *Timing budgets* and *Clock tree*)
were read against the requirements by one reader who had no part in them, and
attacked with concrete cases until five serious faults were found. The run
record of release 1.3 gives the figures of the runs named.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 29 24

   * - case
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - H1
     - The 30 ps is one reading of one layout and not a bound. A tree within
       every target with the partitions' input registers 10 ps after the top's
       mean leaves the top 1 ps of hold through the view, under its 10 ps
       margin, and its repair would pad all 2,056 pipe inputs again without a
       word.
     - serious
     - The plan says the budget is no bound and adds a tree target for the
       partitions' input registers. ``make signoff`` fails when any hold cell of
       the top stands on a net into a partition's pipe input, so a layout that
       takes more than the budget fails instead of hiding cells. Flat timing
       covers all eight partitions in both modes at both corners.
     - ``make check-hold-top`` (the pipe-input item), ``make check-flat``
   * - H2
     - The plan gave the flat and view readings of the pipe inputs two ways
       (5 ps and 16 ps apart), and stacked the partition's 10 ps margin on a
       budget that already held the top's wires.
     - serious
     - The two readings are measured on the release layouts and given in the
       run record with their cause (the flat mean counts the partitions'
       registers, the top's sign-off only the top's). The top keeps no margin
       of its own on the pipe inputs. The 10 ps margin is the one that both
       levels keep on every path.
     - Release 1.3 run record (pipe-input hold at each level and flat)
   * - H3
     - The partition's hold-cell area could not halve with one HB4xp67 a bit,
       and the delay-cell port buffers were hold delay under another name.
     - serious
     - The SRAM class is removed at its cause (SRAM clocks one level above the
       leaves) and the repair no longer pads ends that meet the margin, which
       takes the partition's other classes down. The run record counts the port
       buffers' area over a plain buffer with the hold cells, and the plan
       names them as the one use of delay cells outside hold repair.
     - ``make check-hold-pipe``, release 1.3 run record
   * - H4
     - The 30 ps lived only in the repair script. A later step that weakened a
       pipe input's delay would pass the partition's sign-off at 0 ns and fail
       at the top, and no integrator was told of the assumption.
     - serious
     - The partition's constraints and sign-off configuration take the pipe
       inputs at a minimum of -30 ps in both modes, so its sign-off, views and
       hand-off constraints carry the budget. The integration notes state it.
     - Partition sign-off (slack, sdc), ``make handoff-check``
   * - H5
     - The delay cells drive weakly, no stronger delay cell exists, and a
       design repair that gives one a buffer after the last hold repair would
       break hold, while one before it lets the weak cell back.
     - serious
     - A delay cell that drives a macro pin becomes a plain buffer before
       legalization. The repair on the routed layout takes plain buffers only,
       so no weak cell comes after the last look at slew. No design repair
       runs after hold repair, since at the top it resized the clock trunk.
     - Sign-off electrical and slack at both levels

Clock structure of release 1.4
==============================

The forwarded ring clock and the spare flops on every clock of the top
(*Oryx-DGM digest merger specification*, *Clock tree*, *Hold repair*, *Spare
cells* and *Metal-only ECO*) were read against the requirements by one reader
who had no part in them, and attacked with concrete cases: the ring port in
both modes at both corners, a metal-only fix on each clock, and the limits of
the spare rule. The reader found four faults, none of them high, and worked
the rest of the cases without one. The run record of release 1.4 gives the
figures of the runs named.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 29 24

   * - case
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - K1
     - apb_clk has two spare flops in the whole top and quarter_clk fifteen (thirteen in the release 1.4 run). A
       fix that needs three new APB registers, such as a two-flop
       synchronizer and the flag it sets, finds no third APB flop, and the plan
       did not say what the ECO stage then does.
     - medium
     - The plan states each clock's spare flops and that the stage stops and
       names the clock when none is left. A second cover for the small clocks
       (two free flops within reach of every register) was not adopted in
       release 1.4 and stands as an open item.
     - ``make check-spares-top`` (reach and count per clock), README open items
   * - K2
     - No rehearsal took a half, quarter or APB spare flop, and the rehearsed
       top was not run through the clocks and crossings checks, so a new
       crossing from a core register into a half spare flop 16 um away on
       another leaf was never measured.
     - medium
     - The top's rehearsal adds a register on each of the four clocks,
       crossings included, and ``make eco-rehearsal`` runs the clocks and
       crossings checks on the rehearsed top.
     - ``make eco-rehearsal`` (release 1.4 run record)
   * - K3
     - With the pad cells gone, a shift configuration that still read
       ring_clk as data against the scan clock's mean at 0 ns would fail hold
       by about 200 ps at SS, and dropping that entry with no replacement
       would remove a hold check. The plan's budget table gave the ring port
       no mode.
     - medium
     - The shift constraints define ring_clk as a clock generated from the
       scan clock through the ring gate, and the sign-off configuration gives
       it a shift clock entry and no budget. The ring data and credits keep
       their 0 and 2.0 ns shift budgets against the scan clock's mean, like
       every data port the tester takes, since the lock admits a budget
       against a pin only in the locked limits. The plan's table gives both
       modes, and the integration notes give ring_clk at its pin in each.
     - Top sign-off (slack and sdc in shift), ``make check-clocks-top``
   * - K4
     - Repaired to the usual 10 ps, the four credit inputs would read about
       18 ps short at SS in a parent that times the top by its view, whose ring
       ports carry up to 27.9 ps of stated pessimism.
     - low
     - Up to the third release run of 1.4 the credits were padded to the
       sign-off's reading, which left out the tree ahead of the ring gate. In
       release 1.4 ring_clk is generated at the ring gate's clock input, and
       the repair pads the credits on the layout tool's reading, which, like
       the view, gives no credit for the clock path that ring_clk shares with
       the ring registers. The view then reads the credits' hold at +54.7 ps
       at SS and +12.0 ps at FF (layout tool +58.1 and +14.3 ps).
     - ``make handoff-check`` (wrapper, ring_credit row), release 1.4 run

Power grid for a 21.6 um chip grid
==================================

The grid of release 1.5, with two more M7 pairs over the batch SRAM column
and the feed points of four phases of a 21.6 um chip grid (*Power grid* of
the plan), was read against the requirements by one reader who had no part in
it, and attacked with concrete cases: the column's current at each phase, the
ring link's routes past the new straps, the M6 to M7 vias under the deck's
spacing, the partitions' M5 pins under the top's M6, the feed points at the
die's edges and the worst-phase rule. The reader worked the IR runs of the
development build of commit 3be77fb and found one serious fault, five medium
and four minor. The vias, the rebuilt grid, the partitions' joins (161 M5 to
M6 vias a rail in each partition), the track count and the sum per rail held
without a fault.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 29 24

   * - case
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - P1
     - The plan derived the column's drop from 3.0 mW a batch SRAM, the
       view's figure. The sign-off's IR analysis adds the locked limits'
       2 mW a macro, so the column draws 43.0 mA a rail, not 25.8 mA, and the
       plan's split of the drop between M7 and the M6 path was wrong, though
       its two errors cancelled in the check against release 1.4.
     - serious
     - The plan and the integration notes give 5.0 and 7.85 mW and derive the
       column with 43.0 mA: the single strap carried a little over half of
       it. The drops themselves always came from the sign-off, so the choice
       of two pairs stands.
     - Top sign-off (ir), ``make ir-phases``
   * - P2
     - The worst-phase check held each rail of another phase against the
       sign-off phase's worse rail. The phase from y = 0 um drops more on VSS
       (1.3673% against 1.3623%), so the sign-off phase is not the worst on
       each rail.
     - medium
     - The plan states the rule: the sign-off takes the phase whose worse
       rail drops most, and each phase's own run holds both rails to the
       share. The per-rail worst is given beside it.
     - ``make ir-phases`` (check-feed-phase)
   * - P3
     - Only four phases, 5.4 um apart, were run, while the partitions' pins
       moved from 6.8 to 9.55 mV between them, so the notes' "any phase"
       rests on four samples.
     - medium
     - The phases halfway between were run once for information, at 1.29%
       to 1.37% (1.3749% on VDD from y = 8.1 um, at a partition's pin, 0.007
       points over the sign-off phase). The integration notes give them.
       Pitches between 10.8 and 21.6 um were not run.
     - Run record *Chip M8 straps every 21.6 um*
   * - P4
     - The worst-phase check read the whole run's report from the sign-off
       folder, which a run of ``make ir-phases`` alone, or of another layout,
       leaves stale.
     - medium
     - The check fails when a report was made from another layout than the
       routed top in the build. It was seen to fail on the IR report of the
       release 1.4 layout.
     - ``make ir-phases`` (check-feed-phase)
   * - P5
     - The integration notes still asked for M8 every 10.8 um, with 18 pairs,
       576 feed points and 2 mW an SRAM, against the plan.
     - medium
     - The notes give the new grid, the feed points and the drop of each
       phase. The hand-off views are written again by ``make release``.
     - ``make handoff``
   * - P6
     - With two more pairs the drop is nearly even, and the plan still named
       the column as the hot spot. The filter column's M7 pair carries
       36.5 mA, the most of any strap, and the partitions' pins come within
       0.02 mV of the worst point at one phase.
     - medium
     - The plan gives the drop by region and names the filter column's pair
       as the next limit. No change: the share is met by 4.4 mV.
     - Top sign-off (ir), ``make ir-phases``
   * - P7
     - A line at y = 0 um fed the straps because they overhang the outline by
       9 nm, while the line at y = 345.6 um was dropped, so the two edges were
       treated differently.
     - minor
     - A line on an edge of the die feeds nothing at either edge. The phase
       from y = 0 um has 300 points a rail. The M7 straps, and the supply pins
       in the LEF, still overhang the outline by 9 nm at the north and south
       edges, as in earlier releases.
     - ``make check-feed-points``
   * - P8
     - The plan held each M6 to M7 crossing under 1.5 mA and 0.5 mV. The
       column's straps carry up to 1.64 mA a crossing and the filter's
       2.18 mA, 0.48 and 0.64 mV.
     - minor
     - The plan gives 2.2 mA and 0.7 mV.
     - Top sign-off (ir)
   * - P9
     - The column's north end, the window of the M7 wire count and the
       M6 pairs' clearance above the partitions were stated loosely
       (226.7 um, over the column, 1.9 um).
     - minor
     - The plan gives 225.7 um, the window of the count and 1.75 um edge to
       edge.
     - None needed
   * - P10
     - The plan weighed a wider M7 strap over the column, which the kit
       cannot draw: M7 comes only 0.032, 0.16, 0.288, 0.416 or 0.544 um wide.
     - minor
     - The plan says so. A wider strap is two straps side by side, which is
       what another pair is.
     - None needed

The reset changes of release 1.6 (the link reset, the APB handshake across a
core reset, and the registers that the core-rate edges of a reset reach) were
read against the requirements and the plan by one reader who had no part in
them, and attacked with the two pins in each order around the synchronizer
depths, an APB access at each point of its handshake when each reset comes
and goes, and the first reset edge at each phase of the quarter period. The
reader found one serious fault, three medium and five minor. The link reset's
containment inside the core reset, the gates' edges during a reset, the first
reset edge's place against the last quarter edge and the APB reset's minimum
held without a fault.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 29 24

   * - case
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - T1
     - ``apb_presetn`` rises at t = 0 and ``core_rst_n`` falls at 0.2 ns.
       With the APB pin's wire 0.80 ns long (its bound was 5.0 ns past the
       input delay) and the core pin's 0.10 ns, both read low at the
       synchronizers for 0.5 ns, and a core edge in that window formed a link
       reset from pins that did not overlap.
     - serious
     - The APB pin's wire to its core synchronizer has the core pin's bound of
       one core period, so an apparent overlap spans two core edges at most,
       and the link reset's root stage needs both samples low at three edges
       in a row. The overlap that the logic needs is 5 core cycles.
     - ``reset_link`` (RTL), tests/phase, sign-off ``slack`` on the bound
   * - T2
     - The plan did not say whether the core side's acknowledge falls with
       the request during a core reset. Frozen, it let an access set up just
       after the APB reset of a link reset complete on the acknowledge of an
       access performed before it, and the write was never performed.
     - medium
     - The plan states that the request synchronizer and the acknowledge keep
       running through a core reset and that the acknowledge falls with the
       request. The design works this way.
     - ``reset_link`` (a link reset with the APB pin released first)
   * - T3
     - The plan gave only the first reset edge for the ring port's kept
       registers. A credit sampling register without a reset would add a
       credit at every reset edge, and a launch debited at the first reset
       edge would lose a credit at every core reset.
     - medium
     - The plan gives the next state at every reset edge: the first adds the
       sampled return and gives back the cut beat's credit, nothing is
       launched or debited, and the sampling register and the link registers
       take the reset, so the counts hold. ``ring_credit`` reaches the
       counters only through its sampling register. The design works this
       way. A case with ``ring_credit`` held at 1 and a beat staged at each
       quarter phase was not added to the bench.
     - ``reset_minimum`` (core resets at each of 48 cycles with batches on
       the link), ``reset_core``
   * - T4
     - The Resets table said that the core reset reaches every core, half and
       quarter register, which contradicts the kept handshake and ring port
       state.
     - medium
     - The table names those registers as the exceptions.
     - None needed
   * - T5
     - An APB write during a core reset could be performed before it, after
       it, or both, and a record after a write's ``apb_pready`` always used the
       new offsets, although a core reset in between restores the default.
     - minor
     - Never both, and the ``TYPE_OFFSETS`` rule names the core reset.
     - None needed
   * - T6
     - The edges of Ports across resets left out the metastable first sample.
     - minor
     - One sentence under the table.
     - None needed
   * - T7
     - Read literally, the enables' look-ahead gave an extra half edge after
       a reset.
     - minor
     - The plan says that the enables take the counter's next value, which
       is 0 while its reset stage is asserted.
     - tests/phase (edges after every reset)
   * - T8
     - The plan said that the phase counter is held at 0 in scan mode, while
       in shift its flops take the chain's data.
     - minor
     - The plan says that the counter and the enables leave shift with shifted
       values. The exit's link reset clears them.
     - ``reset_link`` (from a shifted state)
   * - T9
     - The reset table said that the APB reset clears the holding registers,
       which would let the core side sample a mix of old and cleared address
       bits.
     - minor
     - The holding registers have no reset and keep their values until the
       next access, as the table now says.
     - ``reset_apb``

