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

<img src="doc/images/dgm_top_placed.png" width="140" alt="dgm_top placed, partitions in the west column, filter and batch SRAMs east"> <img src="doc/images/dgm_top_spares.png" width="140" alt="dgm_top spare cells in red over its layout">

The pictures, drawn from the layouts of the release 1.4 run on 4dcfa1c, are
the top after placement and the top's spare cells in red over
its finished layout (grey macros, blue logic), made by `make pictures`, which
also draws the routed top, the partition and its spares
(`doc/images/dgm_pipe_spares.png`). `make drop-maps` draws the top's static
drop on each rail from the sign-off IR runs (`doc/images/dgm_top_drop_vdd.png`
and `_vss.png`, with `_wide` for the chip's M8 straps at 21.6 um). The
specification, the port and register specification, the design review table,
the integration notes and the release notes are in `doc/`; the run records are
in `runs/`.

**Status: release 1.4 is signed off.** One `make release` from a fresh clone
with an empty build folder, on commit 4dcfa1c, rebuilt both levels to GDS and
gave SIGNOFF PASS at each with the release bars, in both modes at every
corner, with the outline goals met and `signoff lock` passing on the locked
testbench. It passed every own and hand-off check (exit 0, 62.3 min):
the hand-off timing equalled the sign-off in all 12 cases, every port of both
views timed within its stated margin, and both netlists with supplies passed.
One `make eco-rehearsal` on its build passed every step, with SIGNOFF PASS for
both rehearsals with their frozen tables and record rows. Release 1.4 forwards
`ring_clk` as a clock in both modes with no pad cell behind the ring gate,
puts spare flops on every clock of the top, writes the timing views within
their stated margins, and rehearses an ECO with a new register on each of the
top's four clocks (run record *Forwarded ring clock and spare flops of release
1.4*). The RTL (frozen at commit b7622b8), the testbench and the outlines are
those of release 1.2.

## Targets and results

Figures come from the `make release` run on commit 4dcfa1c and the `make
eco-rehearsal` run on its build (run record *Forwarded ring clock and spare flops of release 1.4*)
unless another run is named; release 1.3 figures are named as such. SRAM timing, power and
IR rest on a typical-only SRAM model, so those figures are estimates.

| target | limit | measured | run |
|---|---|---|---|
| filter throughput (`filter_per_kcycle`) | 1,000 | 1,000 | top sign-off bench `workload` |
| ring throughput (`ring_per_khalf`) | 1,000 | 1,000 | top sign-off bench `workload` |
| pin to filter decision, uncontended | 18 core cycles | 13 | `make latency` |
| next-cycle visibility of a set's update | every decision | 0 errors | `make filter` |
| half and quarter rise on the assumed core edge | within 8 cycles of reset and scan exit | 6 and 8 edges after the port, 2 and 4 after scan exit | `make phase` |
| die area (outline goal) | 4,653.6 um2 partition, 66,438.2 um2 top | 4,653.6 (120.528 x 38.61 um) and 66,438.1 (192.24 x 345.6 um) | sign-off runs |
| partition utilization | 54% at start | 53.87% at floorplan, 63.83% final | `make check-floorplan-pipe check-slvt` |
| SLVT share | at most 25% | 0.53% partition, 2.32% top | `make check-slvt` |
| setup and hold, partition, both modes | 0 | func setup +97.6 ps SS, +171.1 ps FF; hold +30.0 ps SS, +9.4 ps FF; shift hold +9.4 ps FF | partition sign-off |
| setup and hold, top, functional | 0 | setup +75.6 ps SS, +251.2 ps FF; hold +26.6 ps SS, +8.8 ps FF (release 1.3: +78.1, +251.6; +17.1, +7.7) | top sign-off |
| setup and hold, top, shift | 0 | setup +4.36 ns SS; hold +26.6 ps SS, +8.8 ps FF | top sign-off |
| flat timing across the hierarchy, both modes | 0 | func setup +70.7 ps SS (release 1.3: +73.4); hold +25.7 ps SS and +10.1 ps FF (func), +25.7 and +10.1 ps (shift) | `make check-flat` |
| core insertion to any flop | 595 ps (plan target 500 ps) | 499.4 ps top, 464.8 ps partition flops | `make check-clocks-top` |
| divided clocks from the core pin | 714 ps | 517.0 ps half, 494.7 ps quarter; ring_clk at its pin 272.7 ps (159.7 ps at FF), and 300.3 ps from the scan pin in shift mode, with only the port buffer behind the ring gate (631.1 ps and 18 pad cells in release 1.3) | `make check-clocks-top` |
| skew per clock and level | 80 ps | 52.5 ps top core, 50.2 ps top half (SRAM clock twins included), 8.7 ps top quarter, 1.6 ps APB, 13.4 ps partition core, 6.3 ps partition half | `make check-clocks-top` |
| core skew across the hierarchy | 100 ps | 55.2 ps SS, 36.0 ps FF; pipe input registers at least 5.8 ps before the top's core mean (at most 15 ps after it) | `make check-clocks-top` |
| crossing skew, every register pair between ratios | 80 ps (plan target 40 ps) | 37.4 ps SS, 28.6 ps FF over 49,361 pairs | `make check-crossings-top` |
| static IR drop, chip M8 every 10.8 um | 1.0% partition, 2.0% top | 0.29% partition; 1.60% VDD and 1.77% VSS top | sign-off runs |
| static IR drop of the top, chip M8 every 21.6 um | 2.0% | 2.69% VDD and 2.78% VSS, not met: the chip grid must be 10.8 um | `make ir-wide` |
| sign-off power of the block (workload, TT) | none | 279.2 mW top with its eight partitions (19.0 mW a partition); 211.6 mW in the SRAMs (estimate), 67.6 mW other logic, 0.11 mW in hold cells | top sign-off `power`, `make report-hold-cells` |
| scan shift through every chain | all chains | 4 partition chains of 792, 8 top chains of up to 4,199; spare flops off the chains | `make check-scan-pipe check-scan-top` |
| bench, coverage, mutants | pass | pass at both levels: 100% lines and branches; 30 of 30 partition, 29 of 30 top mutants | sign-off runs |
| hold cells, top | at most 1,100 (release 1.4) | 731 cells, 52.3 um2 (1,641 and 121.8 um2 in release 1.3); none on the ring outputs (641 in release 1.3), 22 on the ring credits (at most 100) | `make check-hold-top`, `make report-hold-cells` |
| hold cells, block (each partition eight times) | at most 12,200 | 4,595 (5,505 in release 1.3); 483 cells and 40.9 um2 a partition, 48.4 um2 with the pipe inputs' delay-cell port buffers over a plain buffer (limit 55.8 um2) | `make check-hold-pipe check-hold-top` |
| hold cells on the partitions' pipe inputs at the top | none | none on the 2,056 pipe input nets | `make check-hold-top` |
| spare cells, 1% to 3% of the placed cells | every cell within 20 um of a whole cluster | 294 partition (1.97%, worst 16.82 um), 1,440 top (2.92%, worst 18.06 um) | `make check-spares-pipe check-spares-top` |
| a free spare flop of each clock near every register of that clock | 20 um | top: 108 core, 52 half, 13 quarter and 2 APB spare flops, worst 17.39, 17.58, 16.66 and 12.74 um; partition: one core and one half flop a cluster, worst 14.47 and 12.53 um | `make check-spares-pipe check-spares-top` |
| own checks fail on a damaged input | every own check | 25 faults, each caught (2 on the spare flops per clock), on the release run's build; 9 and 8 planted and caught by the release run's sign-off | `make faults`, sign-off `faults` |
| equivalence of the placed partition to its RTL | proved | proved | `make equiv-pipe` |
| placed cells (without fill and taps) | about 193,000 with taps | 14,934 partition and 49,503 top, spares and their ties included, 168,975 chip (182,278 with taps) | `make report-cells` |
| hand-off timed in a fresh session against the sign-off | within 2 ps | 12 of 12 cases equal to the sign-off within 0.1 ps (two levels, two modes, SS, TT and FF) | `make handoff-check` |
| ports timed by the views in a wrapper against the layouts | within the stated margin: 2.5 ps either way, 30 ps pessimistic on the ring ports | met at both levels: top ring ports at most 27.9 ps pessimistic at SS (21.2 at TT, 17.0 at FF), every other top port within 0.3 ps optimistic and 0.7 ps pessimistic; partition 3 of 3 pass, at most 0.8 ps optimistic and 1.7 ps pessimistic | `make handoff-check` |
| netlist with supplies | every supply pin on VDD or VSS, equal to the sign-off's netlist | pass at both levels, 559,229 top and 62,681 partition instances | `make handoff-check` |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels with the release bars (30 and 31 checks passed, record, faults and lock included) | sign-off runs |
| ECO rehearsal, both levels | SIGNOFF PASS with `[frozen]`, equivalence proved | SIGNOFF PASS at both levels with frozen passing (30 and 31 checks passed): partition 14 spare gates and 3 spare flops within 10.74 um of its change, top 49 gates and 4 flops within 37.58 um, one new register on each of its four clocks on a spare flop of that clock (core 466.0 ps, half 499.2 ps, quarter 487.6 ps, APB 525.9 ps); only M1 to M5 and V1 to V4 differ from the released GDS; equivalence proved; flat timing, clocks (46 figures) and crossings (37.4 ps over 49,374 pairs) of the rehearsed top pass, port-register skew 32.7 ps; the rehearsal's bench run fails on the released RTL and passes on the patched one | `make eco-rehearsal` |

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
    make drop-maps     # the top's drop maps from the sign-off IR runs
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

## Release 1.4

Release 1.4 hands off `dgm_top` with its eight `dgm_pipe` partitions from the
layouts of the `make release` run on commit 4dcfa1c. The RTL, the testbench,
the locked limits and the partition's layout are those of release 1.3; the
top was laid out again.

- `ring_clk` is a clock in both modes, in the constraints, the sign-off
  configuration and the hand-off SDC: generated from `core_clk` at the ring
  gate's clock input with the quarter edges in functional mode, so that the
  layout's and the sign-off's timers both count the tree ahead of the gate,
  and from the scan clock through the ring gate in shift mode. Only the port
  buffer stands between the gate and the pin, no hold cell sits on a clock
  path, and the ring outputs need no hold cell.
- Every clock of the top has spare flops on its own tree near its registers
  (core, half, quarter and the APB root), so a metal-only fix finds a register
  on any clock without moving a clock pin. `make signoff` checks the reach per
  clock, and `make faults` damages it. Spare flops stay off the scan chains: a
  fix that uses one loses scan for that register, which keeps loading D in
  shift mode and is an unknown state in capture (the plan's *Metal-only ECO*).
- The top's rehearsal adds a register on each of its four clocks
  (`eco/README`), and `make eco-rehearsal` also runs the clocks and crossings
  checks on the rehearsed top.
- The timing views are written as the sign-off times gates with tied inputs
  and the reset synchronizers, and the wrapper check holds every port to its
  stated margin with no tolerance: the top's ring ports read at most 27.9 ps
  pessimistic (30 ps stated) and every other port of both views within
  1.7 ps (2.5 ps stated). Release 1.3's views read `core_rst_n` 12.0 ps
  pessimistic at TT and `half_rst` 4.5 ps at SS, inside that release's 5 ps
  tolerance.
- The top's flow pads its core branch against the partitions' registers as
  their views give them, counts the spare reach of legalized registers where
  they land, repairs hold first on global routes, and bounds its trees at
  20 ps of skew (run record *Forwarded ring clock and spare flops of release
  1.4*).

The release notes (`doc/release.rst`) say what changed since release 1.3, and
the integration notes give `ring_clk` at its pin in each mode.

## Open items

- Setup at SS is below release 1.3 in the top's sign-off (+75.6 against
  +78.1 ps) and flat (+70.7 against +73.4 ps), and at FF in the top's
  sign-off (+251.2 against +251.6 ps). The two at SS are the filter's window
  compare, which has about 65 ps over the repair's margin and moves with the
  placement (run record *Forwarded ring clock and spare flops of release
  1.4*).
- apb_clk has two spare flops in the top and quarter_clk thirteen, so a fix
  that needs more new registers on one of them than stand within 40 um of its
  change cannot be made on metal (design review case K1).
- In shift mode the ring data and credits are timed against the scan clock's
  mean, not against ring_clk at its pin: the lock admits a budget against a
  pin only in the locked limits, whose ring entry is for functional mode.
- The top's IR share needs the chip's M8 straps at least every 10.8 um. At
  21.6 um it drops 2.69% VDD and 2.78% VSS, on the batch SRAM column at the east edge under
  one M7 pair (run record *M7 straps over the batch SRAM column*, design review
  case L2).
- The ring reaches 1,000 digests per 1,000 half cycles when types arrive in
  batch-sized runs; with uniformly random types it gives about 98%, a limit of
  two batch buffers per type (design review, case (c)).
- The clock trunk's branch points stand on a column east of the partitions,
  and the top's own gates branch off after the first repeater (the plan's
  *Clock tree*). With the spare flops on the trees the top's core insertion
  reads 499.4 ps in release 1.4, 0.6 ps inside the plan's 500 ps target,
  against 455.7 ps in release 1.1; the tree builder's result moves with the
  sink set (464.6 to 506.2 ps on the layouts of this release's work).
- In release 1.4, hold repair takes 731 cells at the top and 483 in each
  partition. The largest classes (`make report-hold-cells`): 329 at the top and
  168 in each partition on scan inputs and chain hops between leaves; 276 in
  each partition on the pipe inputs, the one repair of those paths for the
  whole chip; 84 at the top's SRAM pins; 68 on the APB synchronizers in shift
  mode; 67 between the half and quarter clocks. The ring outputs take none
  (641 in release 1.3) and the four ring credits 22.
- Hold at the top at FF reads +8.8 ps, under release 1.2's +9.0 ps. The
  repair stops at its 10 ps margin on the place-and-route tool's own
  extraction, and the sign-off's extraction reads up to 2.4 ps under it at the
  top (run record *Hold cells of release 1.3*).
- Spare flops are off the scan chains. A register that a fix puts on a spare
  flop can be neither loaded nor read through the chains, keeps loading D in
  shift mode, and is an unknown state in capture that a later pattern set must
  mask (the plan's *Metal-only ECO*). From release 1.4 every clock of the top
  has spare flops on its own tree, so no fix moves a clock pin.
- A patch input that taps a long existing net makes the whole net routed
  again, so M5 and V4 changed in both rehearsals besides M1 to M4. M6 and above
  stayed as released.
- Where an ECO reads an APB port past the hold cells of the base, the flow puts
  spare buffers or XOR2 ahead of the register's D, as many as its `ECO_DELAY`
  setting names. The top's rehearsal needs 4 and 6, set from a first flat
  timing run, since the flow does not size them itself (run record *ECO
  rehearsal on every clock of the top*).
- SRAM timing, power and IR rest on typical-only SRAM models (estimates).
- The kit has no LVS deck, so the netlist with supplies is compared with the
  sign-off's netlist, not extracted from the GDS.
- Capture mode is not timed, and no test patterns are delivered.
