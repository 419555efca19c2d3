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

The picture is the top after placement (run *Both levels signed off*), made by
`make pictures`, which also draws the routed top (`doc/images/dgm_top_routed.png`).
The specification, the port and register specification, the design review
table and the integration notes are in `doc/`; the run records are in `runs/`.

**Status: signed off.** Both levels reach GDS, and the sign-off command gives
SIGNOFF PASS on each in both modes at every corner (run records *Both levels
signed off* and *Own clock trunk of the top*, layouts of commit 1b553a1). The RTL is frozen at commit b7622b8;
the plan's section *RTL freeze* gives the outline. `signoff/pending` is empty.

## Targets and results

Figures come from the runs named, on the commit given. SRAM timing, power and
IR rest on a typical-only SRAM model, so those figures are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| filter throughput (`filter_per_kcycle`) | 1,000 | 1,000 | top sign-off bench `workload`, 1b553a1 |
| ring throughput (`ring_per_khalf`) | 1,000 | 1,000 | top sign-off bench `workload`, 1b553a1 |
| pin to filter decision, uncontended | 18 core cycles | 13 | `make latency`, ee8e2ef |
| next-cycle visibility of a set's update | every decision | 38,061 lookups, 0 errors | `make filter`, ee8e2ef |
| half and quarter rise on the assumed core edge | within 8 cycles of reset and scan exit | 6 and 8 edges after the port, 2 and 4 after scan exit | `make phase`, 0d9076d |
| partition and top size | about 22,000 and 17,000 cells | 12,924 (`RKC_ENTRIES` 24) and 27,605; plan corrected | first synthesis, 7288aff |
| SLVT share | at most 25% | 0.73% partition, 2.71% top | `make check-slvt`, 1b553a1 |
| partition utilization | 54% at start | 53.87% at floorplan, 64.2% final | `make check-slvt`, 282133b |
| setup and hold, partition, SS and FF, both modes | 0 | setup +106.6 ps SS, hold +8.8 ps FF (+27.7 ps SS) | partition sign-off, 282133b |
| setup and hold, top, functional | 0 | setup +43.1 ps SS, hold +25.6 ps SS and +7.3 ps FF | top sign-off, 1b553a1 |
| setup and hold, top, shift | 0 | setup +2.50 ns SS, hold +26.6 ps SS and +6.8 ps FF | top sign-off, 1b553a1 |
| flat timing across the hierarchy, both modes | 0 | setup +40.8 ps SS; hold +24.1 ps SS and +8.8 ps FF (func), +14.2 and +8.8 ps (shift) | `make check-flat`, 1b553a1 |
| core insertion to any flop | 595 ps | 464.5 ps top, 451.8 ps partition flops | `make check-clocks-top`, 1b553a1 |
| divided clocks from the core pin | 714 ps | 484.7 ps half, 456.3 ps quarter, ring_clk 593.0 ps | `make check-clocks-top`, 1b553a1 |
| skew per clock and level | 80 ps | 37.1 ps top core, 35.3 ps top half, 10.7 ps partition core, 43.3 ps partition half | `make check-clocks-top`, 1b553a1 |
| core skew across the hierarchy | 100 ps | 37.1 ps SS, 25.2 ps FF | `make check-clocks-top`, 1b553a1 |
| crossing skew, every register pair between ratios | 80 ps | 22.9 ps SS, 17.5 ps FF over 49,361 pairs | `make check-crossings-top`, 1b553a1 |
| static IR drop | 1.0% partition, 2.0% top | 0.29% partition; 1.61% VDD and 1.77% VSS top, feed points every 10.8 um | sign-off runs, 1b553a1 |
| scan shift through every chain | all chains | 4 partition chains of 792, 8 top chains of up to 4,199 | `make check-scan-pipe check-scan-top`, 1b553a1 |
| bench, coverage, mutants | pass | pass at both levels: 100% lines and branches; 30 of 30 partition, 29 of 30 top mutants | sign-off runs, 1b553a1 |
| equivalence of the placed partition to its RTL | proved | proved | `make equiv-pipe`, 282133b |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | sign-off runs, 1b553a1 |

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
    make signoff       # the sign-off command at both levels, then the own checks
    make handoff       # GDS, netlists, SPEF, SDC, LEF, Liberty, crossing and phase reports, manifest
    make handoff-check # the hand-off timed in a fresh session against the sign-off

`build/` holds every result; it is best made a link to a large scratch disk.
Stages rerun when the content of their inputs changes.

## Open items

- The top's IR figure needs the chip's M8 straps at least every 10.8 um. With
  straps every 21.6 um the same top drops 2.68% on VDD and 2.77% on VSS, over
  its 2.0% share (see the integration notes and the design review, case L2).
- The ring reaches 1,000 digests per 1,000 half cycles when types arrive in
  batch-sized runs; with uniformly random types it gives about 98%, a limit of
  two batch buffers per type (see the design review table).
- The clock trunk's branch points stand on a column east of the partitions,
  not over the middle of the column, and the top's own gates branch off after
  the first repeater rather than at the taps' depth (the plan's *Clock tree*).
- The outline belongs in the locked limits from RTL freeze on; the locked
  files are kept outside this checkout and carry no outline yet.
- SRAM timing, power and IR rest on typical-only SRAM models (estimates).
