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

The picture is the top after placement (run *Placement trial of both levels*),
made by `make pictures`.
The specification, the port and register specification, the design review
table and the integration notes are in `doc/`; the run records are in `runs/`.

**Status: not signed off.** Both levels reach GDS. The partition `dgm_pipe`
gives SIGNOFF PASS; the top's whole run fails on the open items below, which
`signoff/pending` lists with their figures and causes.

## Targets and results

Figures come from the runs named, on the commit given. SRAM timing, power and
IR rest on a typical-only SRAM model, so those figures are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| filter throughput (`filter_per_kcycle`) | 1,000 | 1,000 | bench `workload`, 2277407 |
| ring throughput (`ring_per_khalf`) | 1,000 | 1,000 | bench `workload`, 2277407 |
| pin to filter decision, uncontended | 18 core cycles | 13 | `make latency`, ee8e2ef |
| next-cycle visibility of a set's update | every decision | 38,061 lookups, 0 errors | `make filter`, ee8e2ef |
| half and quarter rise on the assumed core edge | within 8 cycles of reset and scan exit | 6 and 8 edges after the port, 2 and 4 after scan exit | `make phase`, 0d9076d |
| partition and top size | about 22,000 and 17,000 cells | 12,924 (`RKC_ENTRIES` 24) and 27,605; plan corrected | first synthesis, 7288aff |
| SLVT share | at most 25% | 0.63% partition, 1.1% top (placed) | `make check-slvt`, 8b96f94 |
| partition utilization | 54% at start | 53.9% at floorplan, 64.6% final | `make check-floorplan-pipe check-slvt`, 8b96f94 |
| setup and hold, partition, SS and FF, both modes | 0 | setup +114 ps SS, hold +9.1 ps FF | partition sign-off, 192f4f9 |
| setup and hold, top, functional | 0 | setup +37.1 ps SS, hold +7.4 ps FF | top sign-off, e7c8645 |
| hold, top, shift mode | 0 | -99 ps SS on 64 endpoints, output hold -14 ps (open) | top sign-off, e7c8645 |
| flat timing across the hierarchy | 0 | func SS met (+53.8 / +9.7 ps); func FF hold -8.6 ps and shift hold -132.6 ps missed (open) | `make check-flat`, e7c8645 |
| core insertion to any flop | 595 ps | 504 ps top, 453 ps partition flops | `make check-clocks-top`, e7c8645 |
| divided clocks from the core pin | 714 ps | 511 ps half, 493 ps quarter | `make check-clocks-top`, e7c8645 |
| skew per clock and level | 80 ps | 30.9 ps top core, 10.4 ps partition core | `make check-clocks-top`, e7c8645 |
| core skew across the hierarchy | 100 ps | 67.3 ps SS, 40.6 ps FF | `make check-clocks-top`, e7c8645 |
| crossing skew, every register pair between ratios | 80 ps | 20.6 ps SS, 14.2 ps FF over 51,179 pairs | `make check-crossings-top`, e7c8645 |
| static IR drop | 1.0% partition, 2.0% top | 0.30% partition; 4.20% VDD and 4.37% VSS top (open) | sign-off runs, 192f4f9 and d84b295 |
| scan shift through every chain | all chains | 4 partition chains of 792, 8 top chains of 4,199 | `make check-scan-pipe check-scan-top`, 8b96f94 |
| bench, coverage, mutants | pass | pass at both levels: 100% lines and branches; 30 of 30 partition, 29 of 30 top mutants | `signoff run --only ...`, 2277407 |
| equivalence of the placed partition to its RTL | proved | proved | `make equiv-pipe`, 1ad2426 |
| sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS; top: FAIL on the listed items; levels, DRC and LVS pass | partition run of 2277407, top run of e7c8645 |

## Building and testing

The tools needed are the sign-off command `signoff`, the open tools OpenROAD,
Yosys, Verilator and KLayout, and the synthesis, place-and-route, simulation
and equivalence tools that `tools/README.rst` lists with their versions. Only
`tools/` names them.

    make ci            # the test command: what CI runs
    make place-pipe    # the partition through placement
    make finish-top    # both levels to GDS, partition first
    make signoff       # the sign-off command at both levels, then the own checks
    make handoff       # GDS, netlist, SPEF and SDC of each level, partition LEF and Liberty

`build/` holds every result; it is best made a link to a large scratch disk.
Stages rerun when the content of their inputs changes.

## Open items

Open items that the sign-off command judges stand in `signoff/pending`.

- Top: port buffers and parasitics on the 2,064 pipe ports, which lie on the
  partitions' pins at the west edge and need a buffer column west of the
  partitions.
- Top: shift-mode hold (-99 ps), which needs hold repair in a shift scene.
- Top: static IR drop of 4.2% against 2.0%, with no chip feed points given yet.
- Top: unread APB inputs to list with reasons, and the drivers on `scan_out[0]`.
- Flat timing at FF: hold -8.6 ps into the partitions' input registers, under
  the 10 ps margin the partition keeps.
- The ring reaches 1,000 digests per 1,000 half cycles when types arrive in
  batch-sized runs; with uniformly random types it gives about 98%, a limit of
  two batch buffers per type (see the design review table).
- Hand-off: the top's own LEF and Liberty are not written yet.
- RTL freeze is not declared yet: the open items above may still move the
  outline (the port buffer column).
