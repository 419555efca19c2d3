Own clock trunk of the top
==========================

Until this run the tree builder built the top's whole clock tree, from the
core root mux through every gate, and the architecture's binary trunk was not
drawn as one of our own. The clock tree stage now places the trunk itself: two
repeaters from the root mux, a middle buffer, two quarter-point and four
eighth-point buffers, all BUFx16f on one column 2 um east of the partitions,
with legs of equal length to the eight partition taps. The tree builder builds
only the leaf trees below the top's gates and the APB tree.

Trials
------

Each trial was taken through the clock tree stage, and the last through
routing and the own checks, on the layout of 282133b otherwise.

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - top's gates on a fifth eighth-point buffer, at the partitions' depth
     - top core mean 573 ps at SS against about 436 ps at the partitions'
       registers (pins at 286 ps and 150 ps inside), setup -65 ps after the
       tree; equalizing would take the core insertion past 595 ps
   * - top's gates after the first repeater
     - top core mean 469 ps, partitions' registers about 445 ps; crossing
       skew 84.5 ps at SS against 80, since the top's half and quarter trees
       (421.7 and 374.3 ps) were not balanced against its core tree
   * - as above, with the half and quarter gates and the APB root padded to
       the core mean (2, 3 and 16 pad cells)
     - every own check passes; this is the committed trunk

The cause of the first failure is the size of the top's own trees: below its
gate the core tree has six levels for 5,019 registers, where a partition's tree
takes about 150 ps. The tree builder, given the whole tree, had found the same
answer, feeding the top's gates early, and with its trunk the partitions had
come out 15 ps apart from one another.

Figures
-------

``make check-clocks-top check-crossings-top check-flat`` on the routed top:

.. list-table::
   :header-rows: 1

   * - figure
     - tree builder's trunk (282133b)
     - own trunk
   * - core insertion, top and partitions, SS
     - 447.7 and 460.3 ps
     - 464.5 and 451.8 ps
   * - spread of the partitions' earliest core arrival, SS
     - 434.3 to 449.6 ps
     - 437.3 to 441.1 ps
   * - core skew across the hierarchy, SS and FF
     - 48.7 and 33.1 ps
     - 37.1 and 25.2 ps
   * - crossing skew between ratios, SS and FF
     - 50.9 and 33.6 ps
     - 22.9 and 17.5 ps
   * - flat hold, func FF and shift FF
     - +9.4 and +7.6 ps
     - +8.8 and +8.8 ps
   * - ring_clk at its pin, SS
     - 562.3 ps
     - 593.0 ps

The scan clock, which the tree builder had buffered while it built the whole
tree, met both root muxes with no buffer once the tree builder built only the
leaf trees, and the first whole sign-off of the trunk failed on that port
alone (electrical, port_buffers: scan_clk). The clock tree stage now gives it a
buffer at its pin, and the figures above are from that layout. Before that
fix, the stage scripts were run again from the placed database in a separate
build folder and gave the same routed DEF, byte for byte.

Sign-off
--------

The whole sign-off of the top on the layout of 1b553a1, with the partition's
passing run beside it, gives::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS dgm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - tree builder's trunk (282133b)
     - own trunk (1b553a1)
   * - setup, func, SS
     - +37.0 ps
     - +43.1 ps
   * - hold, func, SS / FF
     - +22.9 / +9.3 ps
     - +25.6 / +7.3 ps
   * - hold, shift, SS / FF
     - +8.8 / +9.3 ps
     - +26.6 / +6.8 ps
   * - static IR, VDD / VSS
     - 1.61% / 1.77%
     - 1.61% / 1.77%
   * - own cells, area
     - 8,007.2 um²
     - 7,919.5 um²

The worst hold at FF in both modes is now a pipe input type bit
(``pipe2_data[1]``), one of the inputs without setup room for a delay cell.
runs/signoff.csv takes the figures of this run.
