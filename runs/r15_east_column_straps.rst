M7 straps over the batch SRAM column
====================================

The top met its 2.0% share of static drop only with the chip's M8 straps every
10.8 um. We measured both pitches again on the signed-off layout of 1b553a1
(rebuilt unchanged from a clean checkout), by the sign-off command's IR check
alone with the feed points of each pitch. At 21.6 um the drop was over the
share at either phase of the chip grid::

    drop/VDD: 2.6949 % (at most 2), 18.9 mV at u_batch_builder.u_sram_g0_2.u_ram (187.2, 164.064)
    drop/VSS: 2.7873 % (at most 2), 19.5 mV at u_batch_builder.u_sram_g0_2.u_ram (187.2, 163.296)
    (M8 lines from y = 16.2 um: 2.582 % and 2.8061 %, at u_batch_builder.u_sram_g1_0.u_ram)

Cause
-----

The worst drop sat on the six batch SRAMs (``fakeregfile_32x46``, x = 184.16
to 190.24 um) and on the 2 um strip of cells between them and the east edge.
The drop maps put the rest of the top well below it. Worst drop by region, mV:

.. list-table::
   :header-rows: 1

   * - region (worst pin)
     - 10.8 um, before
     - 21.6 um, before
     - 10.8 um, after
     - 21.6 um, after
   * - batch SRAMs
     - 11.2 / 12.4
     - 18.9 / 19.5
     - 5.9 / 6.1
     - 9.5 / 9.3
   * - strip east of them
     - 9.5 / 10.6
     - 17.1 / 17.6
     - 1.3 / 1.5
     - 4.9 / 5.0
   * - cells west of them (x 180 to 184 um)
     - 6.6 / 7.9
     - 12.3 / 13.3
     - 6.0 / 6.0
     - 9.1 / 8.7
   * - filter and logic (x 120 to 168 um)
     - 6.3 / 5.9
     - 8.6 / 9.2
     - 5.6 / 5.9
     - 8.3 / 8.9

The column's current (2.9 mA an SRAM, six SRAMs in 106 um) had one M7 pair
to flow in, at x = 184.3 um, and M6 carried it on to the strip, which has one
M5 strap of its own. With the chip's M8 lines twice as far apart, each M7
segment carries its current twice as far, and the drop in the column grew by
7 to 8 mV while the rest of the top grew by 2 to 3 mV. So the cause is the
strap pitch over this column, not the SRAMs' via stacks or the filter's
current density.

Fix
---

Two more M7 pairs, 2.7 um apart, stand over the column's east half and the
strip (VSS at 187.06 and 189.76 um, VDD at 187.80 and 190.50 um), as a core
grid stripe with a strap count in the top's settings. They add 64 feed points
a rail. The trial rebuilt the top from its power grid on 627e493 with the change
(committed as 123a454) and ran the IR check alone at both
pitches, then the timing check:

.. list-table::
   :header-rows: 1

   * - figure
     - before (1b553a1)
     - after (trial of 123a454)
   * - drop, M8 every 10.8 um, VDD / VSS
     - 1.61% / 1.77%
     - 0.86% / 0.87%
   * - drop, M8 every 21.6 um from y = 5.4 um
     - 2.69% / 2.79%
     - 1.36% / 1.34%
   * - setup, func, SS
     - +43.1 ps
     - +36.3 ps
   * - hold, func, SS / FF
     - +25.6 / +7.3 ps
     - +17.2 / +5.8 ps
   * - setup and hold, shift, SS / FF
     - +2.50 ns, +26.6 / +6.8 ps
     - +2.51 ns, +28.3 / +6.5 ps
   * - pipe port delay cells
     - 4,088
     - 3,928

The new straps stand 60 um east of the filter and 150 um east of the pipe
ports. The worst setup path is still the pipe type bit into ``u_pipe5``, from
the west edge. The power grid is read by placement, so the whole top was
placed, its tree built and its hold repaired afresh, and the 6.8 ps of setup
and 1.5 ps of fast hold that moved are that new result, not a detour around
the straps. Every figure still passes, so the change was taken, and the
integration notes now allow the chip's M8 straps every 21.6 um. The figures of
the clean rebuild on 123a454 are in *Clean rebuild of both levels*.

Not run on the trial: DRC, LVS and the rest of the sign-off, which the clean
rebuild ran. The 21.6 um case from y = 16.2 um was run on the trial too (see
*Clean rebuild of both levels*).
