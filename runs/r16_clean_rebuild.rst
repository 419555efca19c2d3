Clean rebuild of both levels
============================

``make signoff SIGNOFF_FLAGS=--record`` ran once from a fresh clone of commit
0fc4755, with ``build/`` a link to a new, empty folder, on eight threads. It
synthesized and laid out both levels to GDS from committed files, ran the
sign-off command whole at each level (partition first), and then every own
check. The clone stood beside the main checkout, so the lock was compared.
Then ``signoff run --release`` ran at both levels on the same layouts. The
pending list holds only the two hand-off checks, which the command does not
judge.

Verdicts::

    SIGNOFF PASS dgm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS dgm_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

``signoff run --release``, from a clone of 02d4c98 (the renewed record and the
pending list) on the same build::

    SIGNOFF PASS dgm_pipe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dgm_top: 31 passed; not applicable: frozen, antenna, rebuilt

``record`` is not applicable with ``--record``, which renewed
``runs/signoff.csv`` from this run, and passed in the release runs against
it. The ``goals`` check held both outlines
(``die_area_um2`` 4,653.6 and 66,438.1 um2) and the ``faults`` check planted
9 and 7 faults of the own checks, each caught.

Excerpts of the top's report::

    PASS  slack        36 of 36 items passed, 366 s
    PASS  clocks       16 of 16 items passed, 1663 s
    PASS  ir           2 of 2 items passed, 966 s
      drop/VDD: 1.6064 % (at most 2), 11.2 mV at u_batch_builder.u_sram_g0_2.u_ram (187.2, 164.064)
      drop/VSS: 1.7731 % (at most 2), 12.4 mV at u_batch_builder.u_sram_g0_2.u_ram (187.2, 163.296)
    PASS  drc          3 of 3 items passed, 1374 s (258 rules)
    PASS  lvs          7 of 7 items passed, 430 s (0 shorts, 0 of 2441 ports without a label)
    PASS  mutants      2 of 2 items passed, 1368 s
      all: 96.667 % (at least 85), 29 of 30 caught; control: 100 %, 20 of 20
    PASS  goals        3 of 3 items passed
      die_area_um2: 66438 (at most 66438)
    PASS  faults       7 of 7 items passed, 43 s

Worst slack at SS and FF of each level and mode, from the sign-off reports,
with the die area and the worse rail's static drop (made by
``flow/run_summary.py`` from the build folder):

========  =======  =====  =============  =============  ============  ============  =========  ======
level     verdict  mode   setup SS (ps)  setup FF (ps)  hold SS (ps)  hold FF (ps)  die (um2)  IR (%)
========  =======  =====  =============  =============  ============  ============  =========  ======
dgm_pipe  PASS     func   +106.6         +167.0         +27.7         +8.8          4653.6     0.29  
dgm_pipe  PASS     shift  +2567.7        +2626.7        +27.7         +9.4          4653.6     0.29  
dgm_top   PASS     func   +43.1          +252.8         +25.6         +7.3          66438.1    1.77  
dgm_top   PASS     shift  +2501.5        +2620.3        +26.6         +6.8          66438.1    1.77  
========  =======  =====  =============  =============  ============  ============  =========  ======


Reproducibility
---------------

An earlier clean rebuild of 754c374, with the same RTL, constraints and flow,
gave the same layouts: every figure of both sign-off runs equals this one's,
and its ``record`` check passed against the record of the landed runs (20 of
20 and 21 of 21 items). The stages repeat exactly at a fixed thread count.
Two further clean rebuilds were of the M7 straps over the batch SRAM column:
123a454, in the run record of that name, and 426b026, which added the
``collisions`` run and was stopped when the straps were taken out.

Own checks
----------

Every own check passed::

    PHASE PASS (unit and top)
    LATENCY 1664 records, worst unique 13, worst repeat 13 core cycles
    FILTER 38061 lookups, 16270 hits, 21791 uniques taken, 68494 epochs; FILTER PASS
    placed layout of dgm_pipe and dgm_top clean in mode func and shift
    floorplan: every item PASS, utilization 53.87% at floorplan; scan chains 4 x 792 and 8 x 1,031 top flops
    equivalence of the placed partition: EQUIVALENT
    PASS clocks dgm_pipe and dgm_top, func slow and fast: 0 of 4 and 0 of 41 figures missed
    PASS crossings dgm_top func slow: 49361 pairs in 327 groups, worst skew 22.9 ps, limit 80 ps
    PASS crossings dgm_top func fast: 49361 pairs in 327 groups, worst skew 17.5 ps, limit 80 ps
    PASS flat dgm_top func slow: worst setup 40.8 ps, hold 24.1 ps
    PASS flat dgm_top func fast: worst setup 243.7 ps, hold 8.8 ps
    PASS flat dgm_top shift slow: worst setup 2437.5 ps, hold 14.2 ps
    PASS flat dgm_top shift fast: worst setup 2588.0 ps, hold 8.8 ps
    SCAN PASS 4 chains (792 flops each); SCAN PASS 8 chains (4,198 and 4,199 flops)
    PASS dgm_pipe: SLVT share 0.73%; PASS dgm_top: SLVT share 2.71%

``make ir-wide`` measured the top with the chip's M8 straps every 21.6 um and
failed the 2.0% share as expected (2.69% VDD, 2.79% VSS, on the batch SRAM
column), which ``make signoff`` records and does not count (run record *M7
straps over the batch SRAM column*).

Hold cells
----------

Counts and area of the final layouts (``make report-cells``):

.. list-table::
   :header-rows: 1

   * - level
     - hold repair cells
     - pipe port delay cells
     - area (um2)
     - share of placed cells
   * - ``dgm_pipe``, each
     - 1,261
     - 0
     - 104.4
     - 8.2%
   * - ``dgm_top``
     - 8,205
     - 4,088
     - 942.8
     - 20.6%
   * - chip (8 partitions)
     - 18,293
     - 4,088
     - 1,778.0
     - 12.2%

Cells by class, with the chip total that counts each partition eight times:

============  ========  ==========  =======  ==========  ===================
class         dgm_pipe  area (um2)  dgm_top  area (um2)  chip (8 partitions)
============  ========  ==========  =======  ==========  ===================
partition     0         0.0         8        37228.7     8                  
sram          2         561.8       16       3421.8      32                 
register      3173      1159.5      8282     3028.5      33666              
clock         100       28.8        496      105.0       1296               
logic         10853     1077.3      38556    3843.3      125380             
hold_repair   1261      104.4       8205     644.7       18293              
hold_port     0         0.0         4088     298.1       4088               
tap           498       14.5        9319     271.7       13303              
fill          46644     1300.2      478302   13713.5     851454             
placed_cells  15387                 59627                182723             
with_taps     15885                 68946                196026             
============  ========  ==========  =======  ==========  ===================


Most of them sit on the pipe data inputs. A pipe input's budget counts from
the mean clock arrival at the port registers, with a minimum of 0 ns, so new
data may arrive as that mean edge does. At the fast corner the capturing
register's clock comes up to 15 ps after the early mean through the 5% late
and early derates, and the check adds 8 ps of hold uncertainty and 3 to 7 ps
of library hold, while the path from the port through its buffer takes about
11 ps. Each of the 256 data bits of a partition therefore takes two delay
cells of about 14 ps. At the top the partition's port registers sit behind
about 280 ps of tree at the fast corner, so the derates weigh several times
as much, and the top keeps 30 ps of margin there for flat timing. Each of the 2,048 pipe data bits takes
two repair cells and two delay cells beside its port buffer. No change was
asked for or made.

Wall time and memory
--------------------

From ``build/usage.log``: wall time in seconds, and peak resident memory of
the largest process of each step.

========================================  ===================  ========  =========
target                                    step                 wall (s)  peak (MB)
========================================  ===================  ========  =========
build/dgm_pipe/synth/netlist.v            dgm_pipe             0.9       243      
build/dgm_pipe/floorplan/floorplan.odb    floorplan.tcl        0.5       181      
build/dgm_pipe/scan/scan.odb              scan.tcl             0.4       161      
build/dgm_pipe/pdn/pdn.odb                pdn.tcl              0.4       167      
build/dgm_pipe/place/place.odb            place.tcl            2.7       348      
build/dgm_pipe/cts/cts.odb                cts.tcl              6.5       607      
build/dgm_pipe/route/route.odb            route.tcl            8.9       953      
build/dgm_pipe/finish/finish.odb          finish.tcl           1.4       543      
build/dgm_pipe/finish/views/dgm_pipe.lef  final_views.tcl      1.9       360      
build/dgm_pipe/finish/views/dgm_pipe.lef  final_views.tcl      2.0       355      
build/dgm_pipe/finish/views/dgm_pipe.lef  final_views.tcl      2.1       355      
signoff-pipe                                                   468.9     3581     
build/dgm_top/synth/netlist.v             dgm_top              2.7       382      
build/dgm_top/floorplan/floorplan.odb     floorplan.tcl        1.7       237      
build/dgm_top/scan/scan.odb               scan.tcl             0.3       188      
build/dgm_top/pdn/pdn.odb                 pdn.tcl              0.6       227      
build/dgm_top/place/place.odb             place.tcl            6.8       682      
build/dgm_top/cts/cts.odb                 dgm_top.cts.tcl      177.2     4546     
build/dgm_top/route/route.odb             dgm_top.route.tcl    33.8      4396     
build/dgm_top/finish/finish.odb           dgm_top.finish.tcl   9.8       3424     
build/dgm_top/checks/feed.toml            feed_points.tcl      0.3       200      
signoff-top                                                    1723.0    10105    
build/dgm_pipe/place/place.noscan.v       netlist.tcl          0.4       158      
build/dgm_top/place/place.v               netlist.tcl          0.4       210      
build/dgm_pipe/finish/cells.rpt           cell_report.tcl      0.3       232      
build/dgm_top/finish/cells.rpt            cell_report.tcl      0.8       595      
build/dgm_top/checks/feed_wide.toml       feed_points.tcl      0.3       200      
ir-wide                                                        635.2     1988     
========================================  ===================  ========  =========

The whole run took 53.4 minutes (12:17 to 13:10). Synthesis and layout of
both levels took 4.4 minutes, the partition's sign-off 7.8, the top's 28.7 and
the IR check at the wider chip pitch 10.6. The GDS merges and the own checks
are not in the log and took the remaining 1.9 minutes. The largest process
took 10,105 MB, in the top's sign-off.

Not run in this rebuild: ``make handoff`` and ``make handoff-check``, which ran
afterwards on the same build (run record *Hand-off views and the new-user
timing check*), and the pictures and drop maps, which ``make pictures`` and
``make drop-maps`` drew from it.
