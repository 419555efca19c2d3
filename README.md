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

**Status: release 1.2, signed off.** One `make release` from a fresh clone
with an empty build folder, on commit 70d22d4, rebuilt both levels to GDS with
their spare cells, gave SIGNOFF PASS at each with the release bars, in both
modes at every corner, with the outline goals of the locked limits met, passed
every own check (the IR study at the chip's wider M8 pitch, which is not met,
is listed below) and then built the hand-off and passed every hand-off check.
One `make eco-rehearsal` on its build gave SIGNOFF PASS for both rehearsals with their frozen tables, and both equivalence checks proved (run record *Spare cells and
ECO rehearsal of release 1.2*). The RTL (frozen at commit b7622b8), the
constraints, the outlines and the floorplans are those of release 1.1, and the
pending list is empty.

## Targets and results

Figures come from the `make release` run on commit 70d22d4 and the
`make eco-rehearsal` run on its build (run record *Spare cells and ECO
rehearsal of release 1.2*) unless another run is named. SRAM timing, power and
IR rest on a typical-only SRAM model, so those figures are estimates.

| target | limit | measured | run |
|---|---|---|---|
| filter throughput (`filter_per_kcycle`) | 1,000 | 1,000 | top sign-off bench `workload` |
| ring throughput (`ring_per_khalf`) | 1,000 | 1,000 | top sign-off bench `workload` |
| pin to filter decision, uncontended | 18 core cycles | 13 | `make latency` |
| next-cycle visibility of a set's update | every decision | 0 errors | `make filter` |
| half and quarter rise on the assumed core edge | within 8 cycles of reset and scan exit | 6 and 8 edges after the port, 2 and 4 after scan exit | `make phase` |
| die area (outline goal) | 4,653.6 um2 partition, 66,438.2 um2 top | 4,653.6 (120.528 x 38.61 um) and 66,438.1 (192.24 x 345.6 um) | sign-off runs |
| partition utilization | 54% at start | 53.87% at floorplan, 65.4% final | `make check-floorplan-pipe check-slvt` |
| SLVT share | at most 25% | 0.80% partition, 1.31% top | `make check-slvt` |
| setup and hold, partition, both modes | 0 | func setup +82.8 ps SS, +164.8 ps FF; hold +28.7 ps SS, +9.3 ps FF; shift hold +9.3 ps FF | partition sign-off |
| setup and hold, top, functional | 0 | setup +67.6 ps SS, +247.0 ps FF; hold +19.7 ps SS, +9.0 ps FF | top sign-off |
| setup and hold, top, shift | 0 | setup +2.51 ns SS; hold +17.4 ps SS, +9.0 ps FF | top sign-off |
| flat timing across the hierarchy, both modes | 0 | func setup +62.9 ps SS; hold +18.2 ps SS and +9.0 ps FF (func), +5.6 and +6.1 ps (shift) | `make check-flat` |
| core insertion to any flop | 595 ps | 481.1 ps top, 463.5 ps partition flops | `make check-clocks-top` |
| divided clocks from the core pin | 714 ps | 480.4 ps half, 473.0 ps quarter, ring_clk 597.1 ps | `make check-clocks-top` |
| skew per clock and level | 80 ps | 39.9 ps top core, 32.8 ps top half, 9.8 ps partition core, 27.6 ps partition half | `make check-clocks-top` |
| core skew across the hierarchy | 100 ps | 39.9 ps SS, 21.5 ps FF | `make check-clocks-top` |
| crossing skew, every register pair between ratios | 80 ps | 31.9 ps SS, 21.7 ps FF over 49,361 pairs | `make check-crossings-top` |
| static IR drop, chip M8 every 10.8 um | 1.0% partition, 2.0% top | 0.29% partition; 1.61% VDD and 1.77% VSS top | sign-off runs |
| static IR drop of the top, chip M8 every 21.6 um | 2.0% | 2.70% VDD and 2.79% VSS, not met: the chip grid must be 10.8 um | `make ir-wide` |
| sign-off power of the block (workload, TT) | none | 280.5 mW top with its eight partitions (19.1 mW a partition), 261.1 mW of it in the SRAMs (estimate) | top sign-off `power` |
| scan shift through every chain | all chains | 4 partition chains of 792, 8 top chains of up to 4,199; spare flops off the chains | `make check-scan-pipe check-scan-top` |
| bench, coverage, mutants | pass | pass at both levels: 100% lines and branches; 30 of 30 partition, 29 of 30 top mutants | sign-off runs |
| spare cells, 1% to 3% of the placed cells | every cell within 20 um of a whole cluster | 294 partition (1.86%, worst 16.85 um), 1,728 top (2.79%, worst 18.12 um) | `make check-spares-pipe check-spares-top` |
| own checks fail on a damaged input | every own check | 19 faults, each caught (3 of them on the new spare check), and 8 faults of the hand-off checks, each caught, on the development build of the same flow; 9 and 7 planted and caught by the release run's sign-off | `make faults`, sign-off `faults`, `make handoff-wrapper-faults handoff-supply-faults` |
| equivalence of the placed partition to its RTL | proved | proved | `make equiv-pipe` |
| placed cells (without fill and taps) | about 193,000 with taps | 15,822 partition and 62,190 top, spares and their ties included, 188,766 chip (202,069 with taps) | `make report-cells` |
| hand-off timed in a fresh session against the sign-off | within 2 ps | 12 of 12 cases equal to the sign-off within 0.1 ps (two levels, two modes, SS, TT and FF) | `make handoff-check` |
| ports timed by the views in a wrapper against the layouts | within 5 ps, or pessimistic by the stated margin | pass at every corner: top at most 0.3 ps optimistic and 28.2 ps pessimistic (ring ports, stated margin 30 ps), partition at most 0.9 ps optimistic and 13.2 ps pessimistic (`head_pop`, margin 15 ps) | `make handoff-check` |
| netlist with supplies | every supply pin on VDD or VSS, equal to the sign-off's netlist | pass at both levels, 538,935 top and 61,121 partition instances | `make handoff-check` |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels with the release bars (30 and 31 checks passed, record included) | sign-off runs |
| ECO rehearsal, both levels | SIGNOFF PASS with `[frozen]`, equivalence proved | SIGNOFF PASS at both levels with frozen passing: partition 14 spare gates and 3 spare flops, top 14 and 1, each within 14.4 um of its change; only M1 to M5 and V1 to V4 differ from the released GDS; equivalence proved; the rehearsal's bench run fails on the released RTL and passes on the patched one | `make eco-rehearsal` |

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
    make drop-maps     # the top's drop maps from the sign-off IR runs
    make handoff       # GDS, netlists, SPEF, SDC, LEF, Liberty, crossing and phase reports, manifest
    make handoff-check # the hand-off timed in a fresh session against the sign-off, the views against the layouts,
                       # and the netlist with supplies against the sign-off's netlist
    make release       # make signoff with the release bars, then make handoff and make handoff-check
    make eco-rehearsal # after make release: both ECO rehearsals to GDS, each signed off with its own
                       # configuration, flat timing of the rehearsed top, the rehearsal's bench run on
                       # both RTLs, and each rehearsed GDS against the released one layer by layer

`build/` holds every result; it is best made a link to a large scratch disk.
Stages rerun when the content of their inputs changes. `build/usage.log` takes
the wall time and peak memory of every stage and sign-off run. `make signoff`
runs on eight threads pinned to cores 0 to 7 (`THREADS`, `CPUS`); results
repeat exactly at a fixed thread count.

## Release 1.2

Release 1.2 is the hand-off of `dgm_top` with its eight `dgm_pipe` partitions
from the layouts of the `make release` run on commit 70d22d4. It adds spare
cells to both levels (the plan's *Physical design*) and a metal-only ECO flow,
rehearsed once at each level on these layouts with the changes of
`eco/README`, which are not part of the released function. `make handoff`
builds the hand-off into `build/handoff`, now with a spare map of each level,
and `make handoff-check` times every view against the layouts. The release
notes (`doc/release.rst`) say what changed since release 1.1, and the
integration notes give the spare map, what an ECO must do for a spare flop's
clock, reset and scan, and the layers that the rehearsal changed (*ECO*).

## Open items

- The top's IR share needs the chip's M8 straps at least every 10.8 um. At
  21.6 um it drops 2.70% VDD and 2.79% VSS, on the batch SRAM column at the east edge under
  one M7 pair (run record *M7 straps over the batch SRAM column*, design review
  case L2).
- The views are pessimistic within the margins that their headers state:
  up to 28.2 ps on the top's ring ports, 5.3 ps on its resets and 5.1 ps in hold on `apb_psel`, and 13.2 ps on the partition's `head_pop`.
- The ring reaches 1,000 digests per 1,000 half cycles when types arrive in
  batch-sized runs; with uniformly random types it gives about 98%, a limit of
  two batch buffers per type (design review, case (c)).
- The clock trunk's branch points stand on a column east of the partitions,
  and the top's own gates branch off after the first repeater (the plan's
  *Clock tree*). The spare flops in the port strip and the channels put the
  top's core insertion at 481.1 ps, against 455.7 ps in release 1.1.
- Hold repair takes 1,369 cells in each partition and 13,497 at the top (9,385
  repair cells and 4,112 delay cells on the pipe ports, 1,037.0 um2), from
  `make report-cells`. No change was made for them.
- The top's spare flops are all on the core branch. A fix on another clock
  must move a spare flop's clock pin to that clock's tree, which has not been
  rehearsed. Spare flops are off the scan chains, so a fix that uses one is not
  covered by the base's scan patterns.
- A patch input that taps a long existing net makes the whole net routed
  again, so M5 and V4 changed in both rehearsals besides M1 to M4. M6 and above
  stayed as released.
- SRAM timing, power and IR rest on typical-only SRAM models (estimates).
- The kit has no LVS deck, so the netlist with supplies is compared with the
  sign-off's netlist, not extracted from the GDS.
- Capture mode is not timed, and no test patterns are delivered.
