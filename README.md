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

The pictures are the top after placement and the top's spare cells in red over
its finished layout (grey macros, blue logic), made by `make pictures`, which
also draws the routed top, the partition and its spares
(`doc/images/dgm_pipe_spares.png`). `make drop-maps` draws the top's static
drop on each rail from the sign-off IR runs (`doc/images/dgm_top_drop_vdd.png`
and `_vss.png`, with `_wide` for the chip's M8 straps at 21.6 um). The
specification, the port and register specification, the design review table,
the integration notes and the release notes are in `doc/`; the run records are
in `runs/`.

**Status: release 1.3, signed off.** One `make release` from a fresh clone
with an empty build folder, on commit c2203db, rebuilt both levels to GDS, gave
SIGNOFF PASS at each with the release bars, in both modes at every corner,
with the outline goals of the locked limits met and `signoff lock` passing on
the locked testbench, passed every own check (the IR study at the chip's wider
M8 pitch, which is not met, is listed below), built the hand-off and passed
every hand-off check. One `make eco-rehearsal` on its build gave SIGNOFF PASS
for both rehearsals with their frozen tables and record rows, and both
equivalence checks proved. Release 1.3 repairs hold once and at its
causes: the block's hold cells fell from 24,449 to 5,505 (run record *Hold
cells of release 1.3*). The RTL (frozen at commit b7622b8)
and the outlines are those of release 1.2, and the pending list is empty.

**Release 1.4 is in progress and not made.** Main now forwards `ring_clk` as a
clock in both modes with no pad cell behind the ring gate, puts spare flops on
every clock of the top, writes the timing views within their stated margins
with a wrapper check that has no tolerance, and rehearses an ECO with a new
register on each of the top's four clocks. On the development build of commit
0f6f79a both levels gave SIGNOFF PASS with record rows written, every own
check passed, the top held 997 hold cells (none on the ring outputs), and the
rehearsal passed on both levels with `frozen` (run record *Forwarded ring
clock and spare flops of release 1.4*). The first release run, on f5de2cf,
placed the top with the new partition views, which the development build had
not, and its top failed the sign-off's record and three own checks; the
placement stage now restamps on the views (see *Open items*). The table below
gives release 1.3 until release 1.4 is made.

## Targets and results

Figures come from the `make release` run on commit c2203db and the
`make eco-rehearsal` run on its build (run record *Hold cells of release 1.3*)
unless another run is named. SRAM timing, power and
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
| SLVT share | at most 25% | 0.53% partition, 1.92% top | `make check-slvt` |
| setup and hold, partition, both modes | 0 | func setup +97.6 ps SS, +171.1 ps FF; hold +30.0 ps SS, +9.4 ps FF; shift hold +9.4 ps FF | partition sign-off |
| setup and hold, top, functional | 0 | setup +78.1 ps SS, +251.6 ps FF; hold +17.1 ps SS, +7.7 ps FF | top sign-off |
| setup and hold, top, shift | 0 | setup +2.49 ns SS; hold +19.8 ps SS, +7.7 ps FF | top sign-off |
| flat timing across the hierarchy, both modes | 0 | func setup +73.4 ps SS; hold +10.3 ps SS and +10.1 ps FF (func), +19.7 and +10.1 ps (shift) | `make check-flat` |
| core insertion to any flop | 595 ps | 483.7 ps top, 472.2 ps partition flops | `make check-clocks-top` |
| divided clocks from the core pin | 714 ps | 482.2 ps half, 479.7 ps quarter, ring_clk 631.1 ps | `make check-clocks-top` |
| skew per clock and level | 80 ps | 45.0 ps top core, 34.1 ps top half, 13.5 ps partition core, 6.3 ps partition half | `make check-clocks-top` |
| core skew across the hierarchy | 100 ps | 45.0 ps SS, 34.5 ps FF; pipe input registers 7.7 ps after the top's core mean at most (15 ps) | `make check-clocks-top` |
| crossing skew, every register pair between ratios | 80 ps | 25.6 ps SS, 15.1 ps FF over 49,361 pairs | `make check-crossings-top` |
| static IR drop, chip M8 every 10.8 um | 1.0% partition, 2.0% top | 0.29% partition; 1.61% VDD and 1.77% VSS top | sign-off runs |
| static IR drop of the top, chip M8 every 21.6 um | 2.0% | 2.69% VDD and 2.78% VSS, not met: the chip grid must be 10.8 um | `make ir-wide` |
| sign-off power of the block (workload, TT) | none | 279.2 mW top with its eight partitions (19.0 mW a partition); 211.6 mW in the SRAMs (estimate), 67.5 mW other logic, 0.13 mW in hold cells (0.99 mW in release 1.2) | top sign-off `power`, `make report-hold-cells` |
| scan shift through every chain | all chains | 4 partition chains of 792, 8 top chains of up to 4,199; spare flops off the chains | `make check-scan-pipe check-scan-top` |
| bench, coverage, mutants | pass | pass at both levels: 100% lines and branches; 30 of 30 partition, 29 of 30 top mutants | sign-off runs |
| hold cells, top | at most 6,700 and 518.5 um2 (half of release 1.2) | 1,641 cells, 121.8 um2 (13,497 and 1,037.0 um2 in release 1.2) | `make check-hold-top` |
| hold cells, block (each partition eight times) | at most 12,200 | 5,505 (24,449 in release 1.2); 483 cells and 40.9 um2 a partition (1,369 and 111.6 um2), 48.4 um2 with the pipe inputs' delay-cell port buffers over a plain buffer (limit 55.8 um2) | `make check-hold-pipe check-hold-top` |
| hold cells on the partitions' pipe inputs at the top | none | none on the 2,056 pipe input nets | `make check-hold-top` |
| spare cells, 1% to 3% of the placed cells | every cell within 20 um of a whole cluster | 294 partition (1.97%, worst 16.82 um), 1,440 top (2.86%, worst 18.01 um) | `make check-spares-pipe check-spares-top` |
| own checks fail on a damaged input | every own check | 23 faults, each caught (4 of them on the new hold-cell, flat-hold and pipe-register checks), on the development build of the same flow; 9 and 7 planted and caught by the release run's sign-off | `make faults`, sign-off `faults` |
| equivalence of the placed partition to its RTL | proved | proved | `make equiv-pipe` |
| placed cells (without fill and taps) | about 193,000 with taps | 14,934 partition and 50,492 top, spares and their ties included, 169,964 chip (183,267 with taps); 18,802 fewer than release 1.2, nearly all hold cells | `make report-cells` |
| hand-off timed in a fresh session against the sign-off | within 2 ps | 12 of 12 cases equal to the sign-off within 0.1 ps (two levels, two modes, SS, TT and FF) | `make handoff-check` |
| ports timed by the views in a wrapper against the layouts | within the stated margin: 2.5 ps either way, 30 ps pessimistic on the ring ports | 6 of 6 pass on the 1.3 layouts with the views of the current flow: top at most 0.3 ps optimistic and 27.9 ps pessimistic (ring ports), 0.7 ps elsewhere; partition at most 0.8 ps optimistic and 1.7 ps pessimistic (run record *Timing views within their stated margins*). The released views read `core_rst_n` 12.0 ps and `half_rst` 4.5 ps pessimistic, inside the 5 ps tolerance of the check of that release | `make handoff-check` |
| netlist with supplies | every supply pin on VDD or VSS, equal to the sign-off's netlist | pass at both levels, 560,543 top and 62,681 partition instances | `make handoff-check` |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels with the release bars (30 and 31 checks passed, record included) | sign-off runs |
| ECO rehearsal, both levels | SIGNOFF PASS with `[frozen]`, equivalence proved | SIGNOFF PASS at both levels with frozen passing: partition 14 spare gates and 3 spare flops within 14.4 um of its change, top 15 and 1 within 26.1 um; only M1 to M5 and V1 to V4 differ from the released GDS; equivalence proved; the rehearsal's bench run fails on the released RTL and passes on the patched one | `make eco-rehearsal` |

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

## Release 1.3

Release 1.3 is the hand-off of `dgm_top` with its eight `dgm_pipe` partitions
from the layouts of the `make release` run on commit c2203db. It repairs hold
once and at its causes (the plan's *Timing budgets*): the partition alone
repairs the pipe inputs, against a minimum input delay of -30 ps that its
constraints, sign-off configuration and hand-off carry, the repair stops at
its margin and uses the kit's delay cells, and the SRAMs are clocked one tree
level ahead of their registers. `make report-hold-cells` gives every hold cell
with the path it repairs, and `make signoff` holds each level to its hold-cell
targets. The release notes (`doc/release.rst`) say what changed since release
1.2, and the integration notes state the partition's pipe-input budget.

## Open items

- Release 1.4 is not made. The committed flow's top (the first release run on
  f5de2cf) puts the partitions' pipe input registers 17.0 ps after the top's
  core mean at FF (15 ps allowed) and hold cells on 43 pipe inputs, leaves one
  crossbar register in a channel 31.70 um from a half spare flop, reads
  setup +58.7 ps and hold +3.9 ps in its sign-off, and its setup no longer
  matches the record rows of the development build. The spare flops are
  chosen from the registers' places before legalization moves channel
  registers, and nothing aligns the top's core tree with the partitions'
  beyond the trunk's fixed branch point, so the result moves with the tree
  that the spare sinks give (run record *Forwarded ring clock and spare flops
  of release 1.4*).
- On the development build of 0f6f79a the top's core insertion reads 506.2 ps
  at SS against the plan's 500 ps target (limit 595 ps) and its crossing skew
  43.9 ps against 40 ps (limit 80 ps).
- apb_clk has two spare flops in the top and quarter_clk fifteen, so a fix
  that needs more new registers on one of them than stand within 40 um of its
  change cannot be made on metal (design review case K1).
- In shift mode the ring data and credits are timed against the scan clock's
  mean, not against ring_clk at its pin: the lock admits a budget against a
  pin only in the locked limits, whose ring entry is for functional mode.
- The sign-off's timer starts the ring credits at ring_clk's latency from the
  ring gate and leaves out the tree ahead of it, so the top's flow pads the
  four credits to that reading (36 cells on the development build).

- The top's IR share needs the chip's M8 straps at least every 10.8 um. At
  21.6 um it drops 2.69% VDD and 2.78% VSS, on the batch SRAM column at the east edge under
  one M7 pair (run record *M7 straps over the batch SRAM column*, design review
  case L2).
- The views of release 1.3 read `core_rst_n` 12.0 ps pessimistic at TT
  (10 ps stated) and `half_rst` 4.5 ps at SS (none stated), inside the 5 ps
  tolerance of that release's check. The views are now written as the
  sign-off times gates with tied inputs and the reset synchronizers, and the
  check has no tolerance. On the 1.3 layouts every port then reads within
  1.7 ps of the layout but the top's ring ports, at up to 27.9 ps (30 ps
  stated), whose shared clock path the view derates twice (run record
  *Timing views within their stated margins*).
- The ring reaches 1,000 digests per 1,000 half cycles when types arrive in
  batch-sized runs; with uniformly random types it gives about 98%, a limit of
  two batch buffers per type (design review, case (c)).
- The clock trunk's branch points stand on a column east of the partitions,
  and the top's own gates branch off after the first repeater (the plan's
  *Clock tree*). The spare flops in the port strip and the channels put the
  top's core insertion at 483.7 ps, against 455.7 ps in release 1.1.
- In release 1.3, hold repair takes 1,641 cells at the top and 483 in each partition. The
  largest classes and their causes (run record *Hold cells of release 1.3*):
  641 on the ring outputs, because `ring_clk`, read as data in shift mode,
  carries 18 pad cells and reaches its pin about 215 ps after the ring data
  registers' clock; 410 at the top and 168 in each partition on scan inputs and
  chain hops between leaves; 276 in each partition on the pipe inputs, the one
  repair of those paths for the whole chip. Main removes the pad cells and the
  ring-output class (see above).
- Hold reads lower than in release 1.2 at the top at FF (+7.7 against
  +9.0 ps) and in flat timing at SS (+10.3 against +18.2 ps). The repair now
  stops at its 10 ps margin on the place-and-route tool's own extraction,
  which flat timing reads too, and the sign-off's extraction reads up to
  2.4 ps under it at the top (run record *Hold cells of release 1.3*).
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
