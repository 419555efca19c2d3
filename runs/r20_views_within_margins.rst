Timing views within their stated margins
========================================

In release 1.3 two ports passed the wrapper check only through its 5 ps
tolerance: the top's ``core_rst_n`` read 12.0 ps pessimistic at TT against a
stated 10 ps, and the partition's ``half_rst`` 4.5 ps at SS with no margin
stated. We traced both path by path, removed both causes in the view script,
and made the check hold every port group to a stated margin with no tolerance
on top. The layouts are those of release 1.3 (build of c2203db, no stage
laid out again); only the views, the hand-off constraints and the wrappers
were made again.

Cause of the half_rst figure
----------------------------

The wrapper's worst ``half_rst`` setup is a rising edge at the port, where the
view's table gives 27.0 ps. In the layout the worst rising path goes to
``u_queue.read_count[5]`` and gives the equivalent of 21.3 ps. The path
through the hold delay cell ``hold1384`` is a falling one, and the view's
falling table gives it within about 0.5 ps. The view writer's worst rising path goes to
``u_queue.read_count[7]`` through ``_14289_`` (INVx3) and ``_20171_``
(AO33x2). Every arc on it reads the same in the view writer and in the
sign-off's timer except one::

    sign-off timer   _20171_/Y (AO33x2_ASAP7_75t_L)   49.879 in   54.887 ps
    view writer      _20171_/Y (AO33x2_ASAP7_75t_L)   49.790 in   62.113 ps

Synthesis tied A1 and B1 of that AO33x2 to the same net, the inverted reset.
The view writer times the inputs of a gate that carry one signal as switching
together, the sign-off's timer one at a time, so the view writer reads the gate
7.2 ps slower at SS. With the inputs taken one at a time in the view writer the
path reads 424.6 ps of slack against 417.1 ps, and the layout's figures come
back. The delay cell named in the release 1.3 record reads 57.38 ps in both
timers and is not the cause.

The same reading caused the 15 ps margin of ``head_pop``. Its hold path runs
through ``_14309_`` (OA331x1), whose A1 and B1 share a net as well.

Cause of the core_rst_n figure
------------------------------

The reset ports' setup arcs come from a second view with ideal clocks, since
their bounds ignore clock latency. The data path to the synchronizer's first
flop (``u_clock_reset.u_core_rst_sync.meta``, SDFHx2) reads 130.6 ps in both
timers at TT. An ideal clock reaches that flop with no slew, and its setup
time then reads 23.06 ps, against 11.12 ps behind the routed tree, whose early
slew at the flop is 18.2 ps. That gives 12.0 ps at TT, 5.5 ps at SS and
10.1 ps at FF (over the stated 10 ps at FF too). ``apb_presetn`` lost 3.9 ps
at TT in the same way.

Fix
---

* The view script calls a hook that has the view writer take the inputs of a
  gate one at a time, as the sign-off does (commits 75d6899, 54cbb9b). The
  hook stands in a file of its own, so that it redoes the views and no layout
  stage.
* Before the ideal-clock view is written, each clock of the registers that the
  latency-free ports reach takes the early slew of the routed tree at their
  clock pins, the sharpest where there are several. The view log gives them,
  for example ``ideal clock core_clk: transition 18.18 ps rising`` at TT.
* The top's hand-off constraints now depend on the partition's views, which
  their sessions read.
* The wrapper check has no tolerance (commit b0ad60e). Each group may be
  pessimistic by its own margin or else by the margin stated for every other
  port (2.5 ps). No group may be optimistic by more than that figure. A margin
  row that names no port group fails. The 2.5 ps stand for the drive at the
  clock ports: in the view a clock port's driving cell sees the pin's
  capacitance, in the layout the routed net behind it, and the clock arrives
  up to 1.7 ps apart (``dgm_pipe`` ``scan_out`` setup at FF, core_clk at the
  partition's pin 4.65 ps in the wrapper against 6.34 ps in the layout). The
  same effect makes inputs read up to 0.8 ps optimistic in setup and 1.2 ps
  pessimistic in hold.
* The margins of ``core_rst_n``, ``apb_presetn``, ``apb_psel`` and ``head_pop``
  are dropped, since their causes are gone. The ring ports keep 30 ps.

Figures
-------

View less layout, worst of setup and hold, in ps (negative is pessimistic),
from the wrappers of ``make handoff-check``'s cases on this build. Before is
the views of release 1.3 with the 5 ps tolerance, after the views of b0ad60e.

.. list-table::
   :header-rows: 1

   * - port group
     - margin before / after
     - before SS, TT, FF
     - after SS, TT, FF
   * - ``dgm_top`` ``core_rst_n`` (setup)
     - 10 / 2.5
     - -5.5, -12.0, -10.1
     - -0.1, -0.1, -0.1
   * - ``dgm_top`` ``apb_presetn`` (setup)
     - 10 / 2.5
     - -3.2, -3.9, -1.7
     - -0.1, -0.1, -0.0
   * - ``dgm_top`` ring ports
     - 30 / 30
     - -27.9, -21.7, -17.4
     - -27.9, -21.7, -17.4
   * - ``dgm_top`` every other group
     - 5 / 2.5
     - -0.7 to +0.3
     - -0.7 to +0.3
   * - ``dgm_pipe`` ``half_rst``
     - 5 / 2.5
     - -4.5, -3.8, -3.0
     - -0.0, -0.1, -0.0
   * - ``dgm_pipe`` ``head_pop``
     - 15 / 2.5
     - -13.2, -9.4, -7.2
     - -0.5, -0.4, -0.4
   * - ``dgm_pipe`` every other group
     - 5 / 2.5
     - -1.7 to +0.8
     - -1.7 to +0.8

All six wrappers pass with the new rule. Four damaged inputs of the top at SS
fail it (``make fault-wrapper-lowered fault-wrapper-margins
fault-wrapper-stale fault-wrapper-uncertainty``)::

    ring_data      output   1685.244     -3.258   1712.371     24.568    -27.1    -27.8  PESSIMISTIC beyond 20 ps
    ring_data      output   1685.244     -3.258   1712.371     24.568    -27.1    -27.8  PESSIMISTIC beyond 2.5 ps
    margin row head_pop input names no port group of the view
    ring_credit    input    1825.993    199.439   1773.376    226.388     52.6    -26.9  OPTIMISTIC beyond 2.5 ps

By hand, the partition's list with the 2.5 ps lowered to 1 ps failed ten
groups at SS (``PESSIMISTIC beyond 1 ps``), and a list without the row for
every other port stopped both the check and the header script.

Room in the margins
-------------------

* Every other port, 2.5 ps: 0.8 ps over the largest figure (1.7 ps). The
  figure follows the clock ports' wires and first tree buffers, which the
  floorplan places, so a new layout should move it little.
* Ring ports, 30 ps: 2.1 ps over 27.9 ps at SS. The figure is the derate of
  the clock path that ring_clk and the ring registers share, so a change to
  the ring clock at the top moves it, and it must be measured again then.

Not run or not checked
----------------------

* The build copy holds no sign-off run. The twelve fresh-session cases and the
  manifest therefore failed on the missing sign-off figures, and their
  comparison with the sign-off was not made here. Their port-group listings,
  which the wrappers read, were written.
* No layout was made again, and the figures hold for the 1.3 layouts only.
* The placed partition's views, which serve its early checks alone, still take
  the view writer's default reading. The ECO's partition views take the new
  script but were not built.
* The sign-off's timer reads a gate with two inputs on one signal as if one
  input switched, which the view writer found 7.2 ps faster than both
  switching on ``_20171_`` at SS. Both levels' setup slack is far larger, but
  the sign-off does not cover that reading.
