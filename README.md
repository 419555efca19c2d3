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

**Status: not signed off.** The design has been taken through placement at both
levels. Clock trees, routing, GDS and a whole sign-off run are open.

## Targets and results

Figures come from the runs named, on the commit given. SRAM timing rests on a typical-only model, so timing figures
are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| filter throughput (`filter_per_kcycle`) | 1,000 | 1,000 | bench `workload`, b7622b8 |
| ring throughput (`ring_per_khalf`) | 1,000 | 1,000 | bench `workload`, b7622b8 |
| pin to filter decision, uncontended | 18 core cycles | 13 | `make latency`, ee8e2ef |
| next-cycle visibility of a set's update | every decision | 38,061 lookups, 0 errors | `make filter`, ee8e2ef |
| half and quarter rise on the assumed core edge | within 8 cycles of reset and scan exit | 6 and 8 edges after the port, 4 after the unit release; 2 and 4 after scan exit | `make phase`, 0d9076d |
| partition size | about 22,000 cells | 12,924 (`RKC_ENTRIES` 24) | first synthesis, 7288aff |
| top size | about 17,000 cells | 27,605 | first synthesis, 7288aff |
| SLVT share | at most 25% | 0.8% partition, 1.5% top | first synthesis, 7288aff |
| partition start utilization | 54% | 54% at floorplan, 60.5% placed | placement trial |
| setup at SS, placed | 0 | +99 ps partition, +15 ps top (ideal clocks) | placement trial |
| setup and hold at SS and FF, routed, both modes | 0 | not run | |
| core insertion delay | 595 ps | not run | |
| skew per clock and level / core across levels | 80 ps / 100 ps | not run | |
| crossing skew between ratios | 80 ps | not run | |
| static IR drop | 1.0% partition, 2.0% top | not run | |
| bench, coverage, mutants | pass | bench passes at both levels; top: coverage and mutants pass; partition: 23 of 30 mutants caught (26 needed, open) | `signoff run --only lock,design,bench,coverage,mutants`, 1ad2426 |
| equivalence of the placed partition to its RTL | proved | proved | `make equiv-pipe`, 1ad2426 |
| sign-off | SIGNOFF PASS at both levels | not run whole yet | |

## Building and testing

The tools needed are the sign-off command `signoff`, the open tools OpenROAD,
Yosys, Verilator and KLayout, and the synthesis, place-and-route, simulation
and equivalence tools that `tools/README.rst` lists with their versions. Only
`tools/` names them.

    make ci            # the test command: what CI runs
    make place-pipe    # the partition through placement
    make place-top     # the top through placement, on the partition's views
    make phase latency filter

`build/` holds every result; it is best made a link to a large scratch disk.
Stages rerun when the content of their inputs changes.

## Open items

Open items that the sign-off command judges stand in `signoff/pending`.

- Clock trees, routing, GDS and the whole sign-off run at both levels.
- Directed tests for the partition's surviving mutants (cache staleness and
  window compare, queue idle term).
- The own scripts that measure insertion delay, skew, crossing skew and IR on
  the final layout.
- The ring reaches 1,000 digests per 1,000 half cycles when types arrive in
  batch-sized runs; with uniformly random types it gives about 98%, a limit of
  two batch buffers per type (see the design review table).
