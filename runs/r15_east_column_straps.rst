M7 straps over the batch SRAM column
====================================

The top meets its 2.0% share of static drop only with the chip's M8 straps
every 10.8 um. We measured both pitches again on the signed-off layout of
1b553a1, rebuilt unchanged from a clean checkout, with the sign-off command's
IR check alone and the feed points of each pitch. At 21.6 um the drop is over
the share at either phase of the chip grid::

    drop/VDD: 2.6949 % (at most 2), 18.9 mV at u_batch_builder.u_sram_g0_2.u_ram (187.2, 164.064)
    drop/VSS: 2.7873 % (at most 2), 19.5 mV at u_batch_builder.u_sram_g0_2.u_ram (187.2, 163.296)
    M8 lines from y = 16.2 um: 2.582 % and 2.8061 %, at u_batch_builder.u_sram_g1_0.u_ram

Cause
-----

The worst drop sits on the six batch SRAMs (``fakeregfile_32x46``, x = 184.16
to 190.24 um) and on the 2 um strip of cells between them and the east edge.
The drop maps (``make drop-maps``) put the rest of the top well below it.
Worst drop by region in mV, VDD / VSS (VDD alone for the trial at 21.6 um):

.. list-table::
   :header-rows: 1

   * - region
     - 10.8 um
     - 21.6 um
     - 10.8 um, trial
     - 21.6 um, trial
   * - batch SRAMs
     - 11.2 / 12.4
     - 18.9 / 19.5
     - 5.9 / 6.1
     - 9.5
   * - strip east of them
     - 9.5 / 10.6
     - 17.1 / 17.6
     - 1.3 / 1.5
     - 4.9
   * - filter and logic (x 120 to 168 um)
     - 6.3 / 5.9
     - 8.6 / 9.2
     - 5.6 / 5.9
     - 8.5
   * - partition supply pins
     - 6.6 / 5.6
     - 9.4 / 8.7
     - 6.6 / 5.6
     - 9.4

The column's current (2.9 mA an SRAM, six SRAMs in 106 um) has one M7 pair to
flow in, at x = 184.3 um over the column's west part, and M6 carries it on to
the strip, which has one M5 strap of its own. With the chip's M8 lines twice as
far apart, each M7 segment carries its current twice as far, and the drop in
the column grows by 7 to 8 mV while the rest of the top grows by 2 to 3 mV. So
the cause is the strap pitch over this column, not the SRAMs' via stacks or
the filter's current density.

Trial
-----

Two more M7 pairs, 2.7 um apart, were put over the column's east half and the
strip (VSS at 187.06 and 189.76 um, VDD at 187.80 and 190.50 um), as a core
grid stripe with a strap count in the top's settings (commit 123a454). A whole
``make signoff`` from a clean checkout of 123a454 gave SIGNOFF PASS at both
levels, and the IR check alone with M8 every 21.6 um read 1.36% and 1.34%:

.. list-table::
   :header-rows: 1

   * - figure
     - 1b553a1
     - 123a454
   * - drop, M8 every 10.8 um, VDD / VSS
     - 1.61% / 1.77%
     - 0.94% / 0.87%
   * - drop, M8 every 21.6 um from y = 5.4 um
     - 2.69% / 2.79%
     - 1.36% / 1.34%
   * - setup, func, SS (sign-off)
     - +43.1 ps
     - +36.3 ps
   * - hold, func, SS / FF (sign-off)
     - +25.6 / +7.3 ps
     - +17.2 / +5.8 ps
   * - flat setup, func, SS (``make check-flat``)
     - +40.8 ps
     - -1.8 ps, FAIL
   * - crossing skew, SS / FF
     - 22.9 / 17.5 ps
     - 41.7 / 20.5 ps
   * - hold repair cells, pipe port delay cells
     - 8,205 and 4,088
     - 10,951 and 3,928
   * - placed cells of the top
     - 59,627
     - 62,198

The power grid is read by placement, so the whole top was placed, its tree
built and its hold repaired afresh. The worst setup path is still the pipe
type bit into ``u_pipe5`` from the west edge, 150 um from the new straps, so
the loss is that new placement and tree rather than a detour around the
straps. It fails the flat timing check, and the change was taken back out
(commit 0fc4755). The integration notes keep the chip's M8 straps every
10.8 um with the final layout's figures and this cause.

The first IR runs of the trial read 0.86% and 0.87% at 10.8 um with the
partitions' power left out, because the partition's sign-off run in the trial's
build folder was of an older configuration. The figures above are from the
clean rebuild, which counts each partition at its own run's 18.9 mW.
