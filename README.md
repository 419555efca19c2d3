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

**Status: release 1.0, signed off.** One `make signoff` from a fresh clone with
an empty build folder, on commit 0fc4755, rebuilt both levels to GDS and gave
SIGNOFF PASS at each, in both modes at every corner, with the outline goals of
the locked limits met. Every own check in it passed, and
`signoff run --release` passed at both levels on its layouts (run record
*Clean rebuild of both levels*). The RTL is frozen at commit b7622b8. Two
checks of the hand-off views stay open in `signoff/pending` (see Open items).

## Targets and results

Figures come from the clean rebuild on commit 0fc4755 unless another run is
named. SRAM timing, power and IR rest on a typical-only SRAM model, so those
figures are estimates.

| target | limit | measured | run |
|---|---|---|---|
| filter throughput (`filter_per_kcycle`) | 1,000 | 1,000 | top sign-off bench `workload` |
| ring throughput (`ring_per_khalf`) | 1,000 | 1,000 | top sign-off bench `workload` |
| pin to filter decision, uncontended | 18 core cycles | 13 | `make latency` |
| next-cycle visibility of a set's update | every decision | 0 errors | `make filter` |
| half and quarter rise on the assumed core edge | within 8 cycles of reset and scan exit | 6 and 8 edges after the port, 2 and 4 after scan exit | `make phase` |
| die area (outline goal) | 4,653.6 um2 partition, 66,438.2 um2 top | 4,653.6 (120.528 x 38.61 um) and 66,438.1 (192.24 x 345.6 um) | sign-off runs |
| partition utilization | 54% at start | 53.87% at floorplan, 64.5% final | `make check-floorplan-pipe`, partition sign-off |
| SLVT share | at most 25% | 0.73% partition, 2.71% top | `make check-slvt` |
| setup and hold, partition, both modes | 0 | func setup +106.6 ps SS, +167.0 ps FF; hold +27.7 ps SS, +8.8 ps FF; shift hold +9.4 ps FF | partition sign-off |
| setup and hold, top, functional | 0 | setup +43.1 ps SS, +252.8 ps FF; hold +25.6 ps SS, +7.3 ps FF | top sign-off |
| setup and hold, top, shift | 0 | setup +2.50 ns SS; hold +26.6 ps SS, +6.8 ps FF | top sign-off |
| flat timing across the hierarchy, both modes | 0 | func setup +40.8 ps SS; hold +24.1 ps SS and +8.8 ps FF (func), +14.2 and +8.8 ps (shift) | `make check-flat` |
| core insertion to any flop | 595 ps | 464.5 ps top, 451.8 ps partition flops | `make check-clocks-top` |
| divided clocks from the core pin | 714 ps | 484.7 ps half, 456.3 ps quarter, ring_clk 593.0 ps | `make check-clocks-top` |
| skew per clock and level | 80 ps | 37.1 ps top core, 35.3 ps top half, 10.7 ps partition core, 43.3 ps partition half | `make check-clocks-top` |
| core skew across the hierarchy | 100 ps | 37.1 ps SS, 25.2 ps FF | `make check-clocks-top` |
| crossing skew, every register pair between ratios | 80 ps | 22.9 ps SS, 17.5 ps FF over 49,361 pairs | `make check-crossings-top` |
| static IR drop, chip M8 every 10.8 um | 1.0% partition, 2.0% top | 0.29% partition; 1.61% VDD and 1.77% VSS top | sign-off runs |
| static IR drop of the top, chip M8 every 21.6 um | 2.0% | 2.69% VDD and 2.79% VSS, not met: the chip grid must be 10.8 um | `make ir-wide` |
| scan shift through every chain | all chains | 4 partition chains of 792, 8 top chains of up to 4,199 | `make check-scan-pipe check-scan-top` |
| bench, coverage, mutants | pass | pass at both levels: 100% lines and branches; 30 of 30 partition, 29 of 30 top mutants | sign-off runs |
| own checks fail on a damaged input | every own check | 16 faults, each caught (run record *Own checks on damaged inputs*); 9 and 7 planted and caught by the sign-off runs | `make faults`, sign-off `faults` |
| equivalence of the placed partition to its RTL | proved | proved | `make equiv-pipe` |
| placed cells (without fill and taps) | about 193,000 with taps | 15,387 partition, 59,627 top, 182,723 chip (196,026 with taps) | `make report-cells` |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, and with `--release` | sign-off runs |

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
    make handoff-check # the hand-off timed in a fresh session against the sign-off

`build/` holds every result; it is best made a link to a large scratch disk.
Stages rerun when the content of their inputs changes. `build/usage.log` takes
the wall time and peak memory of every stage and sign-off run. `make signoff`
runs on eight threads pinned to cores 0 to 7 (`THREADS`, `CPUS`); results
repeat exactly at a fixed thread count.

## Release 1.0

Release 1.0 is the hand-off of `dgm_top` with its eight `dgm_pipe` partitions
from the layouts of the clean rebuild on commit 0fc4755. `make handoff` builds
it into `build/handoff` (a folder a level and a manifest with checksums, the
commit and the sign-off run), and the release notes list the files, the
signed-off results and the known limitations. What is signed off is the
table above. What stays open is below.

## Open items

- The hand-off timed in a fresh session differs from sign-off in 2 of 8 cases
  by 5.3 and 9.1 ps of setup, from the check timer's CRPR between opposite
  edges and its reading of the clock ports' driving cell; the files themselves
  time as signed off in OpenROAD for the partition. The top timed by its LEF
  and Liberty differs from the routed top by 10 to 77 ps per port group, so the
  netlist with its parasitics is the reference for port timing. Both stand in
  `signoff/pending` (run record *Hand-off views and the new-user timing check*).
- The top's IR share needs the chip's M8 straps at least every 10.8 um. At
  21.6 um it drops 2.69% and 2.79%, on the batch SRAM column at the east edge
  under one M7 pair. Two more M7 pairs there met the share but failed flat
  setup through a new placement and tree, and were not taken (run record *M7
  straps over the batch SRAM column*, design review case L2).
- The ring reaches 1,000 digests per 1,000 half cycles when types arrive in
  batch-sized runs; with uniformly random types it gives about 98%, a limit of
  two batch buffers per type (see the design review table).
- The clock trunk's branch points stand on a column east of the partitions,
  not over the middle of the column, and the top's own gates branch off after
  the first repeater rather than at the taps' depth (the plan's *Clock tree*).
- Hold repair takes 1,261 cells in each partition, 599 of them on the pipe
  data inputs, and 12,293 at the top, 8,160 of them on the pipe data inputs
  (run record *Clean rebuild of both levels*). No change was made for them.
- SRAM timing, power and IR rest on typical-only SRAM models (estimates).
