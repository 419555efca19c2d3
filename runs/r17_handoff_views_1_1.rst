Hand-off views of release 1.1
=============================

Release 1.0 handed off the top's LEF and Liberty with two own checks open:
the top timed by its views in a wrapper differed from the routed top by 10 to
77 ps per port group (436 ps on a reset), and a fresh timing session on the
hand-off differed from the sign-off in 2 of 8 cases. We traced every port
group to the stage where the view and the layout part, fixed each cause where
the views are made, and moved both checks into the sign-off's timer. One fix
changed the partition's views, which the top's stages read, so the top was
laid out again and signed off again. The figures of this record come from the
clean ``make release`` run at the end unless another run is named.

Where the views parted from the layouts
---------------------------------------

The trace put the worst path of each port group in the routed top beside the
same group in the wrapper, from ``checks/trace_ports.tcl`` and
``checks/trace_table.py`` on the clean rebuild of 0fc4755 (the layouts of
release 1.0), at SS and FF. In the tables a difference is the wrapper's slack
less the routed top's, so a positive figure is optimistic. The 1.0 column is
the wrapper as release 1.0 ran it (derates dropped, the ring multicycles in
the check's own script), the 1.1 column the wrapper of the release run.

Five causes explain every difference.

#. **Parasitics of the view session.** The views were written on the
   place-and-route tool's own extraction, which gives the top's clock trunk
   less latency than the sign-off's parasitics. ``u_pipe6/core_clk`` is reached
   258.5 ps after the core_clk pin in the view's session and 274.1 ps in the
   routed top at SS, about 1 to 3 ps less at each of the six trunk buffers. Every
   arc that counts the trunk's latency moved by that much.
#. **Derates.** The view writer puts the session's derates into the setup and
   hold arcs but not into the clock-to-output arcs, which stay nominal. The 1.0
   wrapper dropped the derates, so each output arc was read 5% short in setup
   and 5% long in hold. ``apb_prdata[9]`` reaches its pin 698.4 ps after the
   clock edge in the routed top and 667.9 ps in the view, a ratio of 1.046.
#. **The quarter clock's uncertainty.** ``ring_credit`` is captured by quarter
   clock registers with 110 ps of setup uncertainty, and the 1.0 wrapper
   captured it on core_clk with 30 ps.
#. **The shared ring clock path.** In the routed top ring_clk and the ring
   registers share the clock path from the core_clk pin to the ring gates, and
   the sign-off removes 27.6 ps of reconvergence pessimism on it at SS. The
   view holds ring_clk and the ring data as separate arcs from core_clk, so
   the wrapper derates the common path twice.
#. **Latency in the reset arcs.** The resets are bounded by a maximum delay of
   one period with ``-ignore_clock_latency``. A setup arc of the view counts
   the synchronizer's clock latency (387.1 ps for core_rst_n and 436.3 ps for
   apb_presetn at SS), which the bound leaves out, so the wrapper read each
   reset that much better.

The fixes, each where the views are made:

* Both levels' views are written on parasitics extracted as the sign-off
  extracts them (``$(level).max.spef`` and ``.min.spef`` of the finished
  layout), and the hand-off delivers the same files.
* The views keep nominal delay arcs. The header of each Liberty file says so,
  the integration notes tell the parent to derate them as any cell, and the
  wrapper keeps the hand-off constraints' derates.
* The lines that a parent adds for the ring clock, with the quarter clock's
  multicycles and uncertainty, stand in ``constraints/dgm_top.parent.sdc``,
  which the hand-off delivers and the wrapper check reads.
* The resets' arcs come from a second view of the same session with ideal
  clocks, which ``flow/view_header.py`` puts into the view.
* Where a view still cannot be exact, ``constraints/dgm_top.view_margins.tsv``
  and ``constraints/dgm_pipe.view_margins.tsv`` state by how much it is
  pessimistic, the header of every view repeats them, and the wrapper check
  fails a group that is optimistic by more than 5 ps or pessimistic by more
  than its margin and 5 ps.

*Pipe data in*. The worst path runs from ``pipe6_data[1]`` through its port
buffer and two hold buffers (67.0 ps) into ``u_pipe6``, whose clock pin the
trunk reaches 274.1 ps after the core_clk pin in the routed top and 258.5 ps
in the view's session. The view's setup arc was 15.6 ps larger and its hold
arc as much smaller (cause 1).

=====  ========  =======  ========  =======
view   setup SS  hold SS  setup FF  hold FF
=====  ========  =======  ========  =======
1.0    -14.3     +15.6    -10.9     +11.9
1.1    +0.1      -0.0     -0.0      +0.1
=====  ========  =======  ========  =======

*Pipe valid in*. The same trunk as the data, into ``u_pipe5/pipe_valid``
(cause 1).

=====  ========  =======  ========  =======
view   setup SS  hold SS  setup FF  hold FF
=====  ========  =======  ========  =======
1.0    -15.1     +15.9    -11.6     +12.0
1.1    +0.1      -0.0     -0.0      +0.1
=====  ========  =======  ========  =======

*Pipe pause out*. Launched inside a partition on the trunk's clock and passed
through the top's port buffer. The 1.0 view's arc to ``pipe3_pause`` is
692.7 ps nominal, where the routed top reaches the pin 741.8 ps after the edge: 5% of
derate and the trunk's 15 ps (causes 1 and 2).

=====  ========  =======  ========  =======
view   setup SS  hold SS  setup FF  hold FF
=====  ========  =======  ========  =======
1.0    +49.2     +18.7    +31.3     +8.1
1.1    -0.8      -0.1     -0.3      -0.2
=====  ========  =======  ========  =======

*Ring data, valid and ID out*. Launched by the quarter clock's ring registers
and timed against ring_clk at its pin. The 1.0 view was optimistic by the
derate of its nominal arcs, less the 27.6 ps of shared clock path that the
routed top credits and the view cannot (causes 2 and 4). The 1.1 view keeps
the derate and stays pessimistic by the shared path.

=====  ========  =======  ========  =======
view   setup SS  hold SS  setup FF  hold FF
=====  ========  =======  ========  =======
1.0    +36.1     +35.5    +19.2     +18.4
1.1    -27.9     -27.6    -17.1     -17.1
=====  ========  =======  ========  =======

*Ring credit in*. Captured by ``u_ring_port.credit_return`` on the quarter
clock. The 1.0 wrapper captured it on core_clk with 30 ps of setup uncertainty
where the block has 110 ps, and lost the shared path's credit (causes 3 and
4). The parent's lines put back the 110 ps.

=====  ========  =======  ========  =======
view   setup SS  hold SS  setup FF  hold FF
=====  ========  =======  ========  =======
1.0    +77.2     +2.5     +77.4     -0.3
1.1    -27.5     -27.3    -16.9     -16.7
=====  ========  =======  ========  =======

*APB inputs*. The APB tree does not pass the core trunk, so the view's session
and the routed top agree within 2 ps on every APB input.

=====  ========  =======  ========  =======
view   setup SS  hold SS  setup FF  hold FF
=====  ========  =======  ========  =======
1.0    -1.9      -0.4     -0.9      -0.1
1.1    -0.3      +0.2     -0.2      +0.1
=====  ========  =======  ========  =======

*APB outputs*. ``apb_prdata[9]`` reaches its pin 698.4 ps after the APB edge
in the routed top and 667.9 ps in the view, whose arc is nominal (cause 2).

=====  ========  =======  ========  =======
view   setup SS  hold SS  setup FF  hold FF
=====  ========  =======  ========  =======
1.0    +30.2     +35.1    +17.2     +19.6
1.1    -0.3      -0.0     -0.3      -0.1
=====  ========  =======  ========  =======

*Scan in*. ``scan_in[7]`` enters ``u_pipe7`` through the top's buffers,
against the trunk's latency at the partition (cause 1).

=====  ========  =======  ========  =======
view   setup SS  hold SS  setup FF  hold FF
=====  ========  =======  ========  =======
1.0    -13.3     +17.8    -8.5      +13.5
1.1    +0.1      +0.2     +0.0      +0.3
=====  ========  =======  ========  =======

*Scan out*. The worst ``scan_out`` path starts at a ring register on the
trunk's quarter clock (causes 1 and 2).

=====  ========  =======  ========  =======
view   setup SS  hold SS  setup FF  hold FF
=====  ========  =======  ========  =======
1.0    +53.7     +20.1    +32.2     +9.5
1.1    -0.4      -0.2     +0.1      -0.2
=====  ========  =======  ========  =======

*core_rst_n*. The bound is 941.2 ps from the pin to ``u_core_rst_sync.meta``,
latency ignored. The 1.0 view's arc took off the synchronizer's 387.1 ps of
clock latency (cause 5). The 1.1 arc, with ideal clocks, reads the setup time
at a sharp clock edge, about 5.5 ps more than at the tree's 21.7 ps slew
(``SDFHx1`` setup table). Hold is
not timed, as the constraints state.

=====  ========  =======  ========  =======
view   setup SS  hold SS  setup FF  hold FF
=====  ========  =======  ========  =======
1.0    +375.3    n/a      +229.4    n/a
1.1    -5.7      n/a      -2.5      n/a
=====  ========  =======  ========  =======

*apb_presetn*. As core_rst_n, with 436.3 ps of APB clock latency in the 1.0
arc (cause 5).

=====  ========  =======  ========  =======
view   setup SS  hold SS  setup FF  hold FF
=====  ========  =======  ========  =======
1.0    +436.3    n/a      +255.3    n/a
1.1    -3.4      n/a      -1.4      n/a
=====  ========  =======  ========  =======


Checks in the sign-off's timer
------------------------------

The new-user check of release 1.0 ran in the place-and-route tool's timer,
which credits less reconvergence pessimism between opposite edges and takes
the extremes of the clock ports' driving cell, and the sign-off's timer could
not time the top from the hand-off files: it passed no edge through the top's
always-open clock gates. The sign-off's own session reads copies of the kit's
sequential libraries without the gates' ``when : "(ENA) + (!ENA * SE)"`` on
CLK to GCLK (its ``liberty/`` folder holds them, and its session script names
them). The check now runs in the sign-off's timer and reads copies made by the
same edit, as the hand-off constraints' sessions do. Both of those sessions now
run in that timer too: the second one, which gives each bus the tree credit
that its numbers lost, ran in the place-and-route tool in 1.0, and its timer's
reading of a cell with several arcs gave the partition's ``head_pop`` 13.2 ps
of hold credit and 5.4 ps of setup credit that were only the difference of the
timers. It is 0 now. Typical-corner constraints are written like the others.

Worst slack of the hand-off in a fresh session against the sign-off (ps),
tolerance 2 ps. The 1.0 figures are from run record *Hand-off views and the
new-user timing check*, on the layouts of release 1.0, and the 1.1 figures
from the release run:

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - 1.0: setup, hold, hand-off / sign-off
     - 1.1: setup, hand-off / sign-off
     - 1.1: hold, hand-off / sign-off
     - 1.1 verdict
   * - dgm_top func SS
     - 43.1 / 43.1, 25.6 / 25.6
     - 38.1 / 38.1
     - 26.6 / 26.6
     - pass
   * - dgm_top func TT
     - not run
     - 173.9 / 173.9
     - 15.0 / 15.0
     - pass
   * - dgm_top func FF
     - 243.7 / 252.8, 7.3 / 7.3 (FAIL)
     - 247.4 / 247.4
     - 7.5 / 7.5
     - pass
   * - dgm_top shift SS
     - 2501.5 / 2501.5, 26.6 / 26.6
     - 2516.5 / 2516.5
     - 22.1 / 22.1
     - pass
   * - dgm_top shift TT
     - not run
     - 2590.3 / 2590.3
     - 15.0 / 15.0
     - pass
   * - dgm_top shift FF
     - 2620.3 / 2620.3, 6.8 / 6.8
     - 2629.3 / 2629.3
     - 7.5 / 7.5
     - pass
   * - dgm_pipe func SS
     - 101.3 / 106.6, 27.7 / 27.7 (FAIL)
     - 106.6 / 106.6
     - 27.7 / 27.7
     - pass
   * - dgm_pipe func TT
     - not run
     - 145.4 / 145.4
     - 15.7 / 15.7
     - pass
   * - dgm_pipe func FF
     - 167.0 / 167.0, 8.8 / 8.8
     - 167.0 / 167.0
     - 8.8 / 8.8
     - pass
   * - dgm_pipe shift SS
     - 2567.7 / 2567.7, 27.7 / 27.7
     - 2567.7 / 2567.7
     - 27.7 / 27.7
     - pass
   * - dgm_pipe shift TT
     - not run
     - 2605.7 / 2605.7
     - 15.7 / 15.7
     - pass
   * - dgm_pipe shift FF
     - 2626.7 / 2626.7, 9.3 / 9.4
     - 2626.7 / 2626.7
     - 9.4 / 9.4
     - pass

Every check was seen to fail on a damaged input: the fresh session in release
1.0 (one period changed), and the wrapper and the supply netlist check on the
build of the rebuilt top with ``make handoff-wrapper-faults
handoff-supply-faults``::

    PASS fault wrapper-margins: the wrapper check fails on the damaged input
    PASS fault wrapper-uncertainty: the wrapper check fails on the damaged input
    PASS fault pg-unconnected: handoff-supply fails on the damaged input
    PASS fault pg-open: handoff-supply fails on the damaged input
    PASS fault pg-tied: handoff-supply fails on the damaged input
    PASS fault pg-deleted: handoff-supply fails on the damaged input
    PASS fault pg-stray: handoff-supply fails on the damaged input
    PASS fault pg-renamed: handoff-supply fails on the damaged input

Without the parent's ring uncertainty the wrapper read ``ring_credit`` 52.5 ps
optimistic, and without the stated margins it failed the ring groups, which
are 27.9 ps pessimistic.

Supply netlist
--------------

``checks/handoff_supply.py`` reads each level's ``.pg.v`` with its own
reader of structural Verilog and the kit's LEFs. Every power pin that a LEF
marks ``USE POWER`` must be on VDD and every ``USE GROUND`` pin on VSS, fill
and taps included. With the supply pins set aside, the netlist must equal the
sign-off's ``layout/final.v`` (the netlist against which the sign-off traced
the GDS's metal) and the hand-off ``.v``, instance by instance and pin by pin,
with the physical-only cells counted apart. The kit has no LVS deck, so the
GDS is tied to these netlists only through the sign-off's tracing. In the
release run:

::

    PASS supply netlist dgm_pipe: 62531 instances, 125062 supply pins on VDD/VSS, 47142 physical cells, equal to build/signoff/dgm_pipe/layout/final.v and build/handoff/dgm_pipe/dgm_pipe.v (3 s)
    PASS supply netlist dgm_top: 541732 instances, 1083464 supply pins on VDD/VSS, 481766 physical cells, equal to build/signoff/dgm_top/layout/final.v and build/handoff/dgm_top/dgm_top.v (21 s)

The partition's views and the rebuilt top
-----------------------------------------

The partition's views had the same fault as the top's. Written on the place-and-route
tool's extraction, the partition's view read ``pipe_pause`` hold 8.3 ps
optimistic at SS (3.8 ps at FF) and ``pipe_data`` setup 4.0 ps pessimistic
against the partition's own netlist and parasitics. On the sign-off's
parasitics every group is within 1.3 ps but ``head_pop``, which reads 13.3 ps
pessimistic in hold and 5.4 ps in setup at SS. That one comes from the view
writer's timer, which takes the fastest of a cell's several arcs from one
input where the sign-off's timer takes one of them: on the pop path
``_14309_`` (``OA331x1``) takes 19.1 ps in the view's session and 32.3 ps in
the sign-off's. The view states a margin of 15 ps there.

The same difference of timers gave ``head_pop`` 13.2 ps of hold credit and
5.4 ps of setup credit in the hand-off constraints of 1.0, since their second
session ran in the place-and-route tool. Both sessions now run in the
sign-off's timer, and the credit on ``head_pop`` is 0.

The top's stages read the partition's views, so the top was laid out again
from synthesis (about 4 minutes on 8 threads) and its sign-off run again with
``--record`` on that layout, which renewed the top's rows of
``runs/signoff.csv``. The partition's layout and its record are those of
release 1.0. Rebuilding in the working build folder also showed a fault of the
Makefile: when a top target asks for the partition's GDS, the top's list of
block GDS files reached the partition's merge, which then took the
partition's previous GDS in as well and doubled every shape of its top cell
(320,314 shapes against 160,157). The partition's list is now set empty. A top
sign-off that had started on the doubled file was stopped and its results
were not used.

Own checks on the rebuilt top, from the release run:

========================================  ==========================  ==========================
check (``make``)                          release 1.0                 release 1.1
========================================  ==========================  ==========================
core insertion, top and partition flops   464.5 and 451.8 ps          455.7 and 450.7 ps
half, quarter, ring_clk from core pin     484.7, 456.3, 593.0 ps      483.6, 447.6, 577.4 ps
core skew, top and partition              37.1 and 10.7 ps            27.1 and 10.6 ps
core skew across the hierarchy, SS / FF   37.1 / 25.2 ps              27.1 / 23.2 ps
crossing skew, SS / FF (49,361 pairs)     22.9 / 17.5 ps              21.4 / 14.7 ps
flat func setup SS, hold SS / FF          +40.8, +24.1 / +8.8 ps      +30.2, +26.2 / +8.5 ps
flat shift hold SS / FF                   +14.2 / +8.8 ps             +16.3 / +8.5 ps
SLVT share of the top                     2.71%                       0.80%
top cells (no fill, taps)                 59,627                      59,942
top hold cells, repair and pipe ports     8,205 and 4,088             8,661 and 4,078
top drop at M8 every 10.8 / 21.6 um, VSS  1.77% / 2.79%               1.77% / 2.79%
========================================  ==========================  ==========================

Release run
-----------

``make release`` ran once from a fresh clone of 822838f beside the main
checkout, with ``build/`` a link to a new, empty folder, on eight threads
pinned to cores 0 to 7. It exited 0 after 3,852 s (64.2 minutes) with a peak
of 10.2 GB: ``make signoff SIGNOFF_FLAGS=--release`` took 47.8 minutes
(stages 4.8, partition sign-off 7.9, top sign-off 24.8, IR at 21.6 um 8.5),
``make handoff`` 14.2 and ``make handoff-check`` 2.2. Every own check passed.

Verdicts, with the release bars and the record check against
``runs/signoff.csv``, whose partition rows are those of release 1.0 and whose
top rows the rebuilt top's run renewed::

    SIGNOFF PASS dgm_pipe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dgm_top: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS  record       20 of 20 items passed
    PASS  record       21 of 21 items passed

The top's sign-off gave func setup +38.1 ps SS and +247.4 ps FF, hold +26.6 ps
SS and +7.5 ps FF, shift setup +2.516 ns SS, hold +22.1 ps SS and +7.5 ps FF,
the same figures as its run on the rebuilt top before. The manifest opens::

    Oryx-DGM hand-off, release 1.1

    commit 822838f004ee507b9369be852954c2b2ab64c88c clean
    sign-off dgm_pipe: PASS, signoff 1.6d, report.json written 2026-12-25 16:44 UTC, sha256 ...
    sign-off dgm_top: PASS, signoff 1.6d, report.json written 2026-12-25 17:13 UTC, sha256 ...

Not checked: the wrapper at TT is compared with the routed top's port slacks
at TT, but the trace tables above cover SS and FF only. The GDS still holds the
time it was written, so another merge gives another checksum. The views'
margins cover the differences measured on these layouts; a new layout needs
the wrapper run again, as ``make handoff-check`` does.
