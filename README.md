# Oryx-DGM digest merger

Oryx-DGM is the pipeline digest merger of an eight-pipe 51.2 Tb/s switch ASIC.
Each of the eight pipes hands it one 256-bit digest record per core cycle. The
merger extracts a key and a timestamp, hashes the key, drops keys that were
already reported inside an age window (a recent-key cache per pipe and a
shared 8-way by 128-set filter), and sends the unique digests to the host DMA
in timestamp-sorted batches of eight, one ring per digest type. It is built in
ASAP7 at 1.0625 GHz with 2:1 and 4:1 divided clocks, as eight copies of the
hardened partition `dgm_pipe` in a column along the west edge and the top
`dgm_top` east of them, with 32 SRAM macros.

<img src="doc/images/dgm_top_routed.png" width="140" alt="dgm_top routed: the eight partitions in the west column, the filter and batch SRAMs in the east">

**Status: release 1.6 is the signed-off release.** Release 1.6 mends three
faults in the resets: the link reset is formed only from an overlap of the two
reset pins, the APB read result is held through a core reset, and the ring
port's state at the first edge of a core reset is timed at one core period.
The top was laid out again in a new run, so no ECO script or patch exists for
these fixes. Its release run, `make release` on a fresh clone of 395623b with
an empty build folder, gave SIGNOFF PASS at both levels with the release bars
(30 and 31 checks passed) and passed every own check, the IR phases and every
case of `make handoff-check` included (run record *Resets of release 1.6*).
The RTL is frozen at commit
06c1d82, the outlines are those of release 1.2, and the partition's layout is
that of release 1.4. Since the release, the partition is also tested at its own ports
(`make pipe-bench`, run record *Partition bench at its own ports*); no RTL,
constraint or layout changed.

The specification, the port and register specification, the plan, the design
review, the integration notes and the release notes (with the history of each
release) are in `doc/`, and the run records in `runs/`.

## Targets and results

Figures come from the release run, `make release` on commit 395623b, whose layouts equal those of
the development builds of ca70755 and 6ca5efe, and from the `make eco-rehearsal` run on the
development build of 6ca5efe (run record *Resets of release 1.6*), unless another run is named. SRAM timing, power
and IR rest on a typical-only SRAM model, so those figures are estimates.

| target | limit | measured | run |
|---|---|---|---|
| filter throughput (`filter_per_kcycle`) | 1,000 | 1,000 | top sign-off bench `workload` |
| ring throughput (`ring_per_khalf`) | 1,000 | 1,000 | top sign-off bench `workload` |
| pin to filter decision, uncontended | 18 core cycles | 13 | `make latency` |
| next-cycle visibility of a set's update | every decision | 0 errors | `make filter` |
| half and quarter rise on the assumed core edge | within 8 cycles of reset and scan exit | 6 and 8 edges after the port, 2 and 4 after scan exit | `make phase` |
| die area (outline goal) | 4,653.6 um2 partition, 66,438.2 um2 top | 4,653.6 (120.528 x 38.61 um) and 66,438.1 (192.24 x 345.6 um) | sign-off runs |
| partition utilization | 54% at start | 53.87% at floorplan, 63.83% final | `make check-floorplan-pipe check-slvt` |
| SLVT share | at most 25% | 0.53% partition, 2.14% top | `make check-slvt` |
| setup and hold, partition, both modes | 0 | setup +97.6 ps SS, +171.1 ps FF; hold +30.0 ps SS, +9.4 ps FF | partition sign-off |
| setup and hold, top, functional | 0 | setup +105.7 ps SS, +206.4 ps TT, +257.1 ps FF; hold +22.8 ps SS, +13.8 ps TT, +8.3 ps FF | top sign-off |
| setup and hold, top, shift | 0 | setup +4.37 ns SS; hold +22.8 ps SS, +8.3 ps FF | top sign-off |
| paths into the ring port's state at the first reset edge, one core period | 0 | +340.3 ps SS | top sign-off |
| flat timing across the hierarchy, both modes | 0 | func setup +88.0 ps SS, +251.9 ps FF; hold +20.0 ps SS, +10.1 ps FF; shift hold +18.4 and +10.1 ps | `make check-flat` |
| core insertion to any flop | 595 ps (plan target 500 ps) | 495.0 ps top, 460.3 ps partition | `make check-clocks-top` |
| divided clocks from the core pin | 714 ps | 491.1 ps half, 495.6 ps quarter; ring_clk at its pin 263.7 ps (155.5 ps FF), 291.3 ps in shift mode | `make check-clocks-top` |
| skew per clock and level | 80 ps (plan target 60 ps) | top 47.8 ps core, 36.6 ps half, 8.8 ps quarter, 1.7 ps APB; partition 13.4 ps core, 6.3 ps half | `make check-clocks-top` |
| core skew across the hierarchy | 100 ps (plan target 60 ps) | 52.4 ps SS, 27.8 ps FF; pipe input registers at least 4.5 ps before the top's core mean (at most 15 ps after) | `make check-clocks-top` |
| crossing skew, every register pair between ratios | 80 ps (plan target 40 ps) | 31.6 ps SS, 12.7 ps FF over 49,361 pairs | `make check-crossings-top` |
| static IR drop, partition | 1.0% | 0.28% VDD, 0.29% VSS | partition sign-off |
| static IR drop, top, chip M8 every 21.6 um at each of four phases | 2.0% | worst 1.37%: 1.31/1.37% from y = 0 (sign-off), 1.36/1.33% from 5.4, 1.37/1.36% from 10.8, 1.32/1.34% from 16.2 um (VDD/VSS) | top sign-off, `make ir-phases` |
| static IR drop, top, chip M8 every 10.8 um | for information | 0.94% VDD, 0.87% VSS | `make ir-phases` |
| static IR drop, sum per rail | 3.0% | 1.66% | sign-off runs |
| sign-off power of the block (workload, TT) | none | 279.3 mW, the eight partitions included (19.0 mW a partition) | top sign-off `power` |
| scan shift through every chain | all chains | 4 partition chains of 792 flops, 8 top chains of up to 4,200; spare flops off the chains | `make check-scan-pipe check-scan-top` |
| bench, coverage, mutants | pass | pass at both levels: 100% lines and branches; 30 of 30 partition and 29 of 30 top mutants caught | sign-off runs |
| partition at its own ports, `RKC_ENTRIES` 16 and 24 | every digest as the port specification gives it, pipe and last at 0 | pass: 20,646 and 22,634 records taken, 15,321 and 15,352 digests compared in all 128 bits, 0 errors | `make pipe-bench` on 76a41f6 |
| hold cells, top | at most 1,100 | 926 cells, 64.2 um2; none on the partitions' 2,056 pipe input nets | `make check-hold-top` |
| hold cells, block (each partition counted eight times) | at most 12,200 | 4,790 (483 a partition, 40.9 um2) | `make check-hold-pipe check-hold-top` |
| spare cells | 1% to 3% of the placed cells, every cell within 20 um of a whole cluster | 294 partition (1.97%, worst 16.82 um), 1,441 top (2.91%, worst 18.04 um) | `make check-spares-pipe check-spares-top` |
| a free spare flop of each clock near every register of that clock | 20 um | top: 107 core, 52 half, 14 quarter and 3 APB flops, worst 17.39, 16.79, 17.20 and 16.96 um; partition worst 14.47 um core, 12.53 um half | `make check-spares-pipe check-spares-top` |
| own checks fail on a damaged input | every own check | 26 faults, each caught, on the development build of 76a41f6 (25 on the release run's build, before the partition bench); the hand-off check's 5 wrapper and 6 supply netlist faults, each caught, on the release run's build; 9 and 8 planted and caught by the release run's sign-off, and 10 by the partition's sign-off on the development build of 76a41f6 (SIGNOFF PASS, 30 checks passed) | `make faults handoff-wrapper-faults handoff-supply-faults`, sign-off `faults` |
| equivalence of the placed partition to its RTL | proved | proved | `make equiv-pipe` |
| placed cells (without fill and taps) | about 193,000 with taps | 14,934 partition and 49,694 top, 169,166 chip (182,469 with taps) | `make report-cells` |
| hand-off timed in a fresh session against the sign-off | within 2 ps | 12 of 12 cases equal to the sign-off within 0.1 ps (two levels, two modes, SS, TT and FF) | `make handoff-check` |
| ports timed by the views in a wrapper against the layouts | 2.5 ps either way, 30 ps pessimistic on the ring ports | met at both levels: top ring ports at most 27.0 ps pessimistic at SS (20.7 at TT, 16.7 at FF), every other top port within 0.6 ps optimistic and 0.6 ps pessimistic; partition at most 0.8 ps optimistic and 1.7 ps pessimistic | `make handoff-check` |
| netlist with supplies | every supply pin on VDD or VSS, equal to the sign-off's netlist | pass at both levels, 561,119 top and 62,681 partition instances | `make handoff-check` |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels with the release bars (30 and 31 checks passed, record, faults and lock included) | sign-off runs |
| ECO rehearsal, both levels | SIGNOFF PASS with `[frozen]`, equivalence proved | on the development build of 6ca5efe, whose layouts equal the release run's: SIGNOFF PASS at both levels with frozen passing (28 and 29 checks passed; the run wrote the record rows, so it compared none): partition 14 spare gates and 3 spare flops within 10.74 um of its change, top 59 gates (one a repeater) and 4 flops within 35.53 um, one new register on each of its four clocks on a spare flop of that clock (core 475.6 ps, half 487.1 ps, quarter 487.5 ps, APB 540.4 ps); only M1 to M5 and V1 to V4 differ from the released GDS; equivalence proved; flat timing, clocks (46 figures) and crossings (31.5 ps over 49,374 pairs) of the rehearsed top pass; the rehearsal's bench run fails on the released RTL and passes on the patched one | `make eco-rehearsal` |

The top's one surviving mutant holds the test enable of its always-open core
gate at 1. That gate's enable is tied to 1, so the mutant changes nothing and
no test can catch it.

## Building and testing

The tools needed are the sign-off command `signoff`, the open tools OpenROAD,
Yosys, Verilator and KLayout, and the synthesis, place-and-route, simulation
and equivalence tools that `tools/README.rst` lists with their versions. Only
`tools/` names them.

    make ci            # the test command: what CI runs
    make place-pipe    # the partition through placement
    make finish-top    # both levels to GDS, partition first
    make signoff       # both levels to GDS, the sign-off command at each, then every own check
    make faults        # every own check on a damaged copy of the checkout
    make report-hold-cells # every hold cell of both levels by the path it repairs, with class tables and power
    make feed-points   # the chip grid's feed points at each phase, into the top's sign-off set-up
    make ir-phases     # the sign-off's IR check alone at the other phases of the chip grid
    make drop-maps     # the top's drop maps at every phase from the sign-off IR runs
    make handoff       # GDS, netlists, SPEF, SDC, LEF, Liberty, crossing and phase reports, manifest
    make handoff-check # the hand-off timed in a fresh session against the sign-off, the views against the layouts,
                       # and the netlist with supplies against the sign-off's netlist
    make release       # make signoff with the release bars, then make handoff and make handoff-check
    make eco-rehearsal # after make release: both ECO rehearsals to GDS, each signed off with its own
                       # configuration, flat timing, clocks and crossings of the rehearsed top, the
                       # rehearsal's bench run on both RTLs, and each rehearsed GDS against the
                       # released one layer by layer

`build/` holds every result; it is best made a link to a large scratch disk.
Stages rerun when the content of their inputs changes. `build/usage.log` takes
the wall time and peak memory of every stage and sign-off run. `make signoff`
runs on eight threads pinned to cores 0 to 7 (`THREADS`, `CPUS`); results
repeat exactly at a fixed thread count.

## Open items

- Hold is below release 1.5 at SS in the top's sign-off (+22.8 against
  +25.3 ps) and flat (+20.0 against +25.8 ps), and the top has 926 hold cells
  against 722, within the plan's 1,100. The layout moved with the new netlist
  (run record *Resets of release 1.6*).
- A link reset formed through the difference of the two reset pins' wires
  cannot show in an RTL run, which has no wire delay or metastability. The
  three-edge filter rests on the sign-off's bound on the APB pin's wire and on
  the plan's reasoning. The bench's link resets overlap the pins by 45.1 to
  55.1 ns, against the specified 55.06 ns, and the bench has no case of
  `ring_credit` held at 1 with a beat staged at each quarter phase of a core
  reset (design review T3).
- The top's drop is signed off at four phases of a 21.6 um chip grid, 5.4 um
  apart. On release 1.5's layout the phases halfway between read up to
  1.3749% in one run for information (from y = 8.1 um), and
  pitches between 10.8 and 21.6 um were not run.
  The next limits after the batch SRAM column lie within 0.5 mV of it: the
  partitions' supply pins and the M7 pair over the filter SRAMs.
- The M7 straps and the top's supply pins overhang the outline by 9 nm at
  the north and south edges.
- In the IR runs of two trials the sign-off counted the partitions at 0 W,
  with no note, because the partition's run in those build folders was older
  than its views (run record *Chip M8 straps every 21.6 um*). `make signoff`
  runs the partition first.
- apb_clk has three spare flops in the top and quarter_clk fourteen, so a fix
  that needs more new registers on one of them than stand within 40 um of its
  change cannot be made on metal (design review case K1).
- In shift mode the ring data and credits are timed against the scan clock's
  mean, not against ring_clk at its pin: the lock admits a budget against a
  pin only in the locked limits, whose ring entry is for functional mode.
- The ring reaches 1,000 digests per 1,000 half cycles with the workload's
  types and with the four types in turn. With uniformly random types it gives
  about 98%, with eight pipes in step sending runs of eight of each type 914,
  and with a single type 889, a limit of two batch buffers per type (design
  review, case (c)).
- The top's core insertion (495.0 ps) moves with the tree builder's result
  and the routes beside the trunk; it read 464.6 to 538.5 ps on the layouts of
  the last two releases' work.
- Hold at the top at FF reads +8.3 ps. The repair stops at its 10 ps margin
  on the flow's extraction, and the sign-off's extraction reads up to 2.5 ps
  under it.
- Spare flops are off the scan chains. A register that a fix puts on a spare
  flop can be neither loaded nor read through the chains, and is an unknown
  state in capture that a later pattern set must mask (the plan's *Metal-only
  ECO*).
- A patch input that taps a long existing net makes the whole net routed
  again, so M5 and V4 change in both rehearsals besides M1 to M4.
- The ECO mapping builds a changed register's D as its old D with a term ORed
  or ANDed in, chosen on two sets of 65,536 random patterns. Only the
  sign-off's equivalence check proves the result; on the release 1.6 layout
  it caught a term that the patterns had passed, and the mapping now takes the
  tightest passing term. A long new net takes one spare buffer as a repeater,
  placed by distance alone.
- Where an ECO reads an APB port past the hold cells of the base, the flow
  puts as many spare buffers or XOR2 ahead of the register's D as its
  `ECO_DELAY` setting names, set from a first flat timing run.
- SRAM timing, power and IR rest on typical-only SRAM models (estimates).
- The kit has no LVS deck, so the netlist with supplies is compared with the
  sign-off's netlist, not extracted from the GDS.
- Capture mode is not timed, and no test patterns are delivered.
- The partition bench checks the pause count only into an empty partition,
  never lets the pipe drive a record while the pause shows, and ties off the
  scan ports. Two of its checks go beyond the specification's text (both
  head flags after 8 cycles of pause, no digest from before a reset). The
  sign-off's bench and mutants of the partition still run through the top
  (run record *Partition bench at its own ports*).
