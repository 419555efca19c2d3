Denser M7 straps for a sparser chip grid
========================================

The top meets its 2.0% share of static drop only with the chip's M8 straps
every 10.8 um (review case L2). To see whether the top's own grid could carry
a chip grid half as dense, the M7 straps were set to a pair every 7.2 um
(26 pairs, from x = 7.2 um, the last over the batch SRAM column) in place of
every 10.8 um, with feed points every 21.6 um. The top was rebuilt from its
power grid on the layout of 22ba9b7 otherwise, and the sign-off command ran
its IR check alone::

    drop/VDD pass 1.9803 % (at most 2), 13.9 mV at u_batch_builder.u_sram_g0_0.u_ram (187.2, 128.448)
    drop/VSS pass 1.9937 % (at most 2), 14 mV at u_batch_builder.u_sram_g1_2.u_ram (187.2, 216.72)

.. list-table::
   :header-rows: 1

   * - figure
     - M7 every 10.8 um (1b553a1)
     - M7 every 7.2 um
   * - drop, feed points every 21.6 um
     - 2.68% / 2.77% (on 282133b's parent)
     - 1.98% / 1.99%
   * - flat setup, func, SS
     - +40.8 ps
     - -4.6 ps, 15 endpoints (pipe type bits into ``u_input``)
   * - flat hold, func, FF
     - +8.8 ps
     - +0.9 ps
   * - crossing skew, SS
     - 22.9 ps
     - 28.2 ps

The denser straps leave no margin at 21.6 um and take M7 tracks from the
crossbar and pipe wires, which cost the pipe inputs their flat setup. The
change was not taken, and the integration notes keep asking for the chip's M8
straps every 10.8 um. The DRC, LVS and the rest of the sign-off were not run
on this trial.
