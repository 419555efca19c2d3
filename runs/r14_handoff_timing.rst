Hand-off views and the new-user timing check
============================================

``make handoff`` now builds every view that chip integration takes from the
finished databases, and ``make handoff-check`` times them in a fresh session
with the hand-off folder and the kit alone. The figures below are from the
build of the clean rebuild on 0fc4755 (run record *Clean rebuild of both
levels*), whose manifest gives that commit, clean, and both sign-off runs
PASS with every input as signed off. A first run on a copied build of
1b553a1's layouts gave the same figures. The top is read by its netlist, its parasitics and the
hand-off constraints, with each partition by its Liberty view as the sign-off
reads it. The partition is read by its own netlist and parasitics. A wrapper
netlist then times the top by its LEF and Liberty.

Constraints and parasitics
--------------------------

The committed constraints count port budgets from a reference register that
the sign-off helper picks nearest the mean clock arrival. Resolved in the
place-and-route tool, the helper picked another register than the sign-off
(``u_gearbox_out.fifo[6][58]`` against ``u_filter.written_meta[91]`` for
core_clk at SS, about 10 ps apart), and that tool's extraction gave 11% more
wire capacitance than the sign-off's. The hand-off parasitics and the first
constraint session therefore run in OpenROAD, which gives the sign-off's
reference registers in all twelve cases (two levels, two modes, slow and fast,
and core, half, APB or scan clock) and SPEF equal to the sign-off's but for
the date line. OpenROAD could not resolve the budgets with the kit's clock gate
models (``at_mean_arrival: core_clk reaches every register inverted``), so that
session reads copies of the register libraries without the gates' enable
condition on CLK to GCLK.

Numbers alone lost the CRPR credit that the reference pin gave. In the first
build the outputs timed worse than signed off by up to 65.8 ps (top, shift,
SS)::

    apb_prdata     output   7392.106    129.225   7457.537    195.015  pessimistic by 65.8
    FAIL hand-off dgm_top shift slow: setup 2435.7 ps (sign-off 2501.5), hold 26.6 ps (sign-off 26.6)

A second session on the numbers now moves each bus's delays by the credit that
its worst path lost: 58.5 ps on the APB outputs, 63.2 to 63.5 ps on the pause
and scan outputs of the top at SS, 13.2 ps (hold) and 5.4 ps (setup) on the
partition's ``head_pop``, and under 1 ps on every other bus.

New-user check
--------------

Worst slack of the hand-off against the sign-off (ps), tolerance 2 ps:

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - setup, hand-off / sign-off
     - hold, hand-off / sign-off
     - verdict
   * - dgm_top func SS
     - 43.1 / 43.1
     - 25.6 / 25.6
     - pass
   * - dgm_top func FF
     - 243.7 / 252.8
     - 7.3 / 7.3
     - FAIL (setup)
   * - dgm_top shift SS
     - 2501.5 / 2501.5
     - 26.6 / 26.6
     - pass
   * - dgm_top shift FF
     - 2620.3 / 2620.3
     - 6.8 / 6.8
     - pass
   * - dgm_pipe func SS
     - 101.3 / 106.6
     - 27.7 / 27.7
     - FAIL (setup)
   * - dgm_pipe func FF
     - 167.0 / 167.0
     - 8.8 / 8.8
     - pass
   * - dgm_pipe shift SS
     - 2567.7 / 2567.7
     - 27.7 / 27.7
     - pass
   * - dgm_pipe shift FF
     - 2626.7 / 2626.7
     - 9.3 / 9.4
     - pass

In both failing cases every port group times within 2 ps of the committed
constraints, so the difference lies on a path inside the level. Both come from
the timer that the check runs in, the place-and-route tool's, and not from the
hand-off files:

* ``dgm_top`` func FF. The worst path is the same in both, ``u_pipe4``
  ``scan_out[0]`` to ``scan_in[1]``, launched on the falling core edge and
  captured on the rising one. Sign-off removes 28.0 ps of clock reconvergence
  pessimism on the shared trunk, the check's timer 18.9 ps, which is the
  9.1 ps difference. That timer has no setting for the CRPR of paths between
  opposite edges.
* ``dgm_pipe`` func SS. The clock ports are driven by ``ICGx4`` from CLK to
  GCLK, a cell with several arcs there. The check's timer takes the extremes
  of them, the sign-off the last (the log warns of it). Timed in OpenROAD, the
  same hand-off files give 106.6 ps, as signed off, and come within 0.1 ps of
  the sign-off at every other corner and mode of the partition. OpenROAD cannot time the
  top the same way, since it passes no edge through the always-open gates
  whose enable is tied to 1.

Both cases stay open in the pending list, with the figures of the clean
rebuild (run record *Clean rebuild of both levels*).

With one period changed in the hand-off SDC (core_clk 941.176 to 900 ps in
``dgm_top.func.slow.sdc``), the check fails as it should::

    FAIL hand-off dgm_top func slow: setup 1.9 ps (sign-off 43.1), hold 25.6 ps (sign-off 25.6)

Wrapper on the top's views
--------------------------

The wrapper instantiates ``dgm_top`` with every port passed through and reads
the hand-off constraints without the inner pins, the divided clocks and the
derates, with ring_clk generated on its port from core_clk and multicycles of
4 and 3 between core_clk and ring_clk. Worst slack per port group against the
routed top (ps), tolerance 5 ps:

.. list-table::
   :header-rows: 1

   * - port group
     - SS setup, wrapper / top
     - SS hold, wrapper / top
     - FF setup, wrapper / top
     - FF hold, wrapper / top
   * - pipe data in
     - 28.8 / 43.1
     - 72.6 / 57.1
     - 242.0 / 252.9
     - 19.2 / 7.3
   * - pipe pause out
     - 252.6 / 203.4
     - 256.4 / 237.7
     - 368.0 / 336.7
     - 132.8 / 124.7
   * - ring data out
     - 1720.4 / 1684.3
     - 56.3 / 25.6
     - 1834.1 / 1815.0
     - 33.2 / 17.0
   * - ring credit in
     - 1891.0 / 1813.8
     - 212.9 / 210.4
     - 2055.5 / 1978.0
     - 99.1 / 99.4
   * - APB read data out
     - 4527.3 / 4497.1
     - 185.4 / 151.8
     - 4612.0 / 4594.8
     - 97.3 / 78.3
   * - APB write data in
     - 4380.8 / 4380.2
     - 75.2 / 75.4
     - 4532.6 / 4532.6
     - 30.2 / 30.3

The APB inputs agree. Every other group differs by 10 to 77 ps, and the
maximum delays from the resets by 375 and 436 ps, so both wrapper runs fail.
The view's hold is up to 31 ps optimistic at the outputs and 15 ps at the pipe
inputs. A trial of the wrapper with the hand-off constraints' 5% derates kept
(on the clean rebuild's views, SS, not committed) brought the APB outputs
within 3.4 ps of the routed top, but left the pipe, scan and credit inputs
15 to 25 ps off and put the ring outputs 26 to 29 ps pessimistic, so the
derates explain the APB outputs alone. The rest was not traced, and the
integration notes name the netlist with its parasitics as the reference for
port timing until the view is mended.

Not checked
-----------

* A GDS holds the time it was written, so a merge that runs again gives a file
  with another checksum. In the clean rebuild the hand-off took the GDS that
  the sign-off read. Two merges of the partition's DEF gave the same file with
  the times masked.
* Typical-corner constraints are not written, and the LVS of the netlist with
  supplies was not run.
