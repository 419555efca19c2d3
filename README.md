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

<img src="doc/images/dgm_top_placed.png" width="140" alt="dgm_top placed, partitions in the west column, filter and batch SRAMs east">

The picture is the top after placement, made by `make pictures` from the clean
rebuild, which also draws the routed top (`doc/images/dgm_top_routed.png`).
`make drop-maps` draws the top's static drop on each rail from the sign-off
IR runs (`doc/images/dgm_top_drop_vdd.png` and `_vss.png`, with `_wide` for
the chip's M8 straps at 21.6 um). Each pixel takes the worst cell pin in it,
from blue for no drop to red at the top's 2.0% share, white above it, and grey
where the top has no cells (partitions and SRAMs). The specification, the
port and register specification, the design review table, the integration
notes and the release notes are in `doc/`; the run records are in `runs/`.

**Status: release 1.1, signed off.** One `make release` from a fresh clone
with an empty build folder, on commit 822838f, rebuilt both levels to GDS,
gave SIGNOFF PASS at each with the release bars, in both modes at every
corner, with the outline goals of the locked limits met, and then built the
hand-off and passed every hand-off check (run record *Hand-off views of
release 1.1*). Release 1.1 keeps the RTL (frozen at commit b7622b8), the
constraints, the floorplans and the partition's layout of release 1.0. The
timing views are now written on the sign-off's parasitics, which changed the
partition's views, so the top was laid out again and signed off again. The
pending list is empty.

## Targets and results

Figures come from the `make release` run on commit 822838f unless another
run is named. SRAM timing, power and IR rest on a typical-only SRAM model, so
those figures are estimates.

| target | limit | measured | run |
|---|---|---|---|
| filter throughput (`filter_per_kcycle`) | 1,000 | 1,000 | top sign-off bench `workload` |
| ring throughput (`ring_per_khalf`) | 1,000 | 1,000 | top sign-off bench `workload` |
| pin to filter decision, uncontended | 18 core cycles | 13 | `make latency` |
| next-cycle visibility of a set's update | every decision | 0 errors | `make filter` |
| half and quarter rise on the assumed core edge | within 8 cycles of reset and scan exit | 6 and 8 edges after the port, 2 and 4 after scan exit | `make phase` |
| die area (outline goal) | 4,653.6 um2 partition, 66,438.2 um2 top | 4,653.6 (120.528 x 38.61 um) and 66,438.1 (192.24 x 345.6 um) | sign-off runs |
| partition utilization | 54% at start | 53.87% at floorplan, 64.5% final | `make check-floorplan-pipe`, partition sign-off |
| SLVT share | at most 25% | 0.73% partition, 0.80% top | `make check-slvt` |
| setup and hold, partition, both modes | 0 | func setup +106.6 ps SS, +167.0 ps FF; hold +27.7 ps SS, +8.8 ps FF; shift hold +9.4 ps FF | partition sign-off |
| setup and hold, top, functional | 0 | setup +38.1 ps SS, +247.4 ps FF; hold +26.6 ps SS, +7.5 ps FF | top sign-off |
| setup and hold, top, shift | 0 | setup +2.52 ns SS; hold +22.1 ps SS, +7.5 ps FF | top sign-off |
| flat timing across the hierarchy, both modes | 0 | func setup +30.2 ps SS; hold +26.2 ps SS and +8.5 ps FF (func), +16.3 and +8.5 ps (shift) | `make check-flat` |
| core insertion to any flop | 595 ps | 455.7 ps top, 450.7 ps partition flops | `make check-clocks-top` |
| divided clocks from the core pin | 714 ps | 483.6 ps half, 447.6 ps quarter, ring_clk 577.4 ps | `make check-clocks-top` |
| skew per clock and level | 80 ps | 27.1 ps top core, 28.5 ps top half, 10.6 ps partition core, 43.3 ps partition half | `make check-clocks-top` |
| core skew across the hierarchy | 100 ps | 27.1 ps SS, 23.2 ps FF | `make check-clocks-top` |
| crossing skew, every register pair between ratios | 80 ps | 21.4 ps SS, 14.7 ps FF over 49,361 pairs | `make check-crossings-top` |
| static IR drop, chip M8 every 10.8 um | 1.0% partition, 2.0% top | 0.29% partition; 1.61% VDD and 1.77% VSS top | sign-off runs |
| static IR drop of the top, chip M8 every 21.6 um | 2.0% | 2.69% VDD and 2.79% VSS, not met: the chip grid must be 10.8 um | `make ir-wide` |
| scan shift through every chain | all chains | 4 partition chains of 792, 8 top chains of up to 4,199 | `make check-scan-pipe check-scan-top` |
| bench, coverage, mutants | pass | pass at both levels: 100% lines and branches; 30 of 30 partition, 29 of 30 top mutants | sign-off runs |
| own checks fail on a damaged input | every own check | 16 faults, each caught (run record *Own checks on damaged inputs*), 9 and 7 planted and caught by the sign-off runs; 8 faults of the hand-off checks, each caught (run record *Hand-off views of release 1.1*) | `make faults`, sign-off `faults`, `make handoff-wrapper-faults handoff-supply-faults` |
| equivalence of the placed partition to its RTL | proved | proved | `make equiv-pipe` |
| placed cells (without fill and taps) | about 193,000 with taps | 15,387 partition, 59,942 top, 183,038 chip (196,341 with taps) | `make report-cells` |
| hand-off timed in a fresh session against the sign-off | within 2 ps | 12 of 12 cases within 0.1 ps (two levels, two modes, SS, TT and FF) | `make handoff-check` |
| ports timed by the views in a wrapper against the layouts | within 5 ps, or pessimistic by the stated margin | WRAP | `make handoff-check` |
| netlist with supplies | every supply pin on VDD or VSS, equal to the sign-off's netlist | SUPPLY | `make handoff-check` |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels with the release bars | sign-off runs |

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

`build/` holds every result; it is best made a link to a large scratch disk.
Stages rerun when the content of their inputs changes. `build/usage.log` takes
the wall time and peak memory of every stage and sign-off run. `make signoff`
runs on eight threads pinned to cores 0 to 7 (`THREADS`, `CPUS`); results
repeat exactly at a fixed thread count.

## Release 1.1

Release 1.1 is the hand-off of `dgm_top` with its eight `dgm_pipe` partitions
from the layouts of the `make release` run on commit 822838f. `make handoff`
builds it into `build/handoff` (a folder a level and a manifest with the
release, checksums, the commit and the sign-off run), and `make handoff-check`
times every view against the layouts. The release notes (`doc/release.rst`)
say what changed since release 1.0, list the files and the known limitations,
and the integration notes (*Hand-off views*) give the views' conventions, the
lines a parent adds for ring_clk and the views' stated margins. What is signed
off is the table above. What stays open is below.

## Open items

- The top's IR share needs the chip's M8 straps at least every 10.8 um. At
  21.6 um it drops 2.69% and 2.79%, on the batch SRAM column at the east edge
  under one M7 pair. Two more M7 pairs there met the share but failed flat
  setup through a new placement and tree, and were not taken (run record *M7
  straps over the batch SRAM column*, design review case L2).
- The top's views are pessimistic by up to 27.9 ps on the ring ports, whose
  shared clock path with ring_clk they cannot hold, and by up to 5.7 ps on the
  resets, and the partition's view by up to 13.3 ps on `head_pop`; each is
  stated in the view's header and the integration notes.
- The ring reaches 1,000 digests per 1,000 half cycles when types arrive in
  batch-sized runs; with uniformly random types it gives about 98%, a limit of
  two batch buffers per type (see the design review table).
- The clock trunk's branch points stand on a column east of the partitions,
  not over the middle of the column, and the top's own gates branch off after
  the first repeater rather than at the taps' depth (the plan's *Clock tree*).
- Hold repair takes 1,261 cells in each partition, 599 of them on the pipe
  data inputs, and 12,739 at the top (8,661 repair cells and 4,078 delay cells on the pipe ports, 1,053.6 um2) at the top (run record *Hand-off views of
  release 1.1*). No change was made for them.
- SRAM timing, power and IR rest on typical-only SRAM models (estimates).
- The kit has no LVS deck, so the netlist with supplies is compared with the
  sign-off's netlist, not extracted from the GDS.
- Capture mode is not timed, and no test patterns are delivered.
