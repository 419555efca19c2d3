===========================
Oryx-DGM integration notes
===========================

The merger is one hard block of 192.24 um east-west by 345.6 um north-south,
with the pipe ports on its west edge, the host link on its east edge, and APB,
clocks, resets and scan on its south edge. It routes on M1 to M7
and leaves M8 and M9 to the chip grid. Port timing and protocols are in
*Oryx-DGM ports and registers*.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - clock
     - pin
     - must run
   * - core_clk
     - ``core_clk``, south
     - whenever ``core_rst_n`` or ``apb_presetn`` is low, and in func
   * - apb_pclk
     - ``apb_pclk``, south
     - whenever ``apb_presetn`` is low, and in func
   * - scan_clk
     - ``scan_clk``, south
     - in shift only, held low otherwise

Every reset in the block is synchronous, so a reset does nothing while its
clock is stopped. The core clock must also run during an APB reset, because the
link reset is formed in the core domain. The clock pins connect to root muxes
selected by ``scan_mode``, built from an AND-OR cell, which are not glitch
free. Change ``scan_mode`` only while core_clk and scan_clk are both low.

ring_clk
--------

``ring_clk`` is the quarter clock forwarded from a gate in the block, with the
host link's data, valid, ring ID and credits timed against it at the pin.

* Period 3764.706 ps, high for 470.588 ps (one core high phase). The DMA's
  input flops must accept that pulse width.
* The DMA takes ``ring_data``, ``ring_valid`` and ``ring_id`` on the rising
  edge. The block launches them on the previous rising edge and they settle at
  the pin no later than 1.70 ns before the edge, and hold for 0 ns after it.
* The DMA launches ``ring_credit`` on a rising edge, and it must reach the
  block's pin within 1.50 ns.
* Route ring_clk beside the bus to the DMA with matched delay, since both
  budgets count at the block's pins.
* ring_clk stops low during a core reset and restarts at the eighth core edge
  after the first one that samples ``core_rst_n`` high. It never runs faster
  than the quarter rate in func.
* In shift it carries scan_clk, and after scan exit it can pulse irregularly
  until the core reset takes hold. Keep the DMA's ring port in reset across
  scan.


Resets
======

Both reset pins are asynchronous, low active, and synchronized inside. The
minimum lengths are derived in *Oryx-DGM digest merger specification* (Resets).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - sequence
     - what to do
   * - power-up
     - Start core_clk and apb_pclk with both resets low. Hold both low together
       for at least 4 APB cycles plus 16 core cycles, then release in either
       order. The credit counters start at 16 per ring.
   * - core reset alone
     - Hold ``core_rst_n`` low for at least 16 core cycles with core_clk
       running. Configuration returns to its defaults, so rewrite it after the
       release. The host link keeps its credits.
   * - APB reset alone
     - Hold ``apb_presetn`` low for at least 4 APB cycles with apb_pclk
       running. Configuration, counters and traffic are untouched. An access
       cut by the reset must be repeated.
   * - link reset
     - Both resets low together, as at power-up. Reset the DMA's ring port in
       the same window, because the link has no reset of its own.
   * - after scan
     - Follow the exit sequence of the specification (Modes and scan), which
       ends in a link reset.

After the core reset is released, ``pipe_pause`` falls at the fifth core edge
after the first one that samples ``core_rst_n`` high, and the pipes may start
sending on the next edge. APB accesses made while the core side is in reset
wait, with ``apb_pready`` low, until it leaves reset. An access normally has 3
wait states, or 4 when it follows the previous one directly.


Host DMA
========

The DMA's side of the credit link:

* After a link reset the block holds 16 credits per ring, so the DMA needs
  buffer space for 16 beats on each ring.
* It returns one credit of ring r by driving ``ring_credit[r]`` at 1 for one
  ring_clk edge, once for every beat of ring r that it has freed. It never
  returns more credits than it has taken beats.
* For one beat per ring_clk cycle on a ring, each credit must come back within
  14 edges of the beat.
* Batches leave in the order they closed, and a ring without credits stalls
  every ring. Return credits on each ring independently.
* The last bit (bit 0 of a digest) marks the end of each batch. A partial batch
  with an odd count pads the upper half of its last beat with zeros.
* After a core reset alone the block keeps its credits and may send one closing
  beat on the ring whose batch was cut short. It has ``ring_id`` r, the last
  bit of the first digest at 1 and that digest's type field at the inverse of
  r. The DMA ends the cut batch there and discards the beat.
* A beat that the block had launched when ring_clk stopped is never taken, and
  its credit stays with the block. The DMA counts only the beats it took.


Scan
====

Scan has one timed mode, shift (``scan_mode`` and ``scan_en`` both 1), at
100 MHz. There are eight chains, ``scan_in[k]`` to ``scan_out[k]``. Hold
``scan_mode`` and ``scan_en`` at 0 and ``scan_in`` steady in func.

* Each partition has four chains. Chain k of the top enters partition k at
  ``u_pipe<k>.scan_in[0]``, runs through that partition's four chains in series
  and then through one eighth of the top's own flops to ``scan_out[k]``.
* Every chain is clocked by scan_clk through the root mux and through each
  clock gate's test-enable pin, so all chains shift together.
* ``scan_in`` and ``scan_out`` have 2.0 ns budgets against scan_clk, as
  every other port has in shift.
* Lockup latches join a chain's clock branches, and every partition chain ends
  on one, so a partition's ``scan_out`` changes on the falling edge. The top's
  own ``scan_out`` ports come straight from flops.
* ``ring_clk`` carries scan_clk in shift, delayed so that it changes after the
  registers' mean clock arrival. It is a data output to the tester then.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - chains, routed layouts
     - value
   * - flops per partition
     - 3,168 in four chains of 792
   * - top's own flops
     - 8,247 in eight shares of 1,031 (1,030 on chain 7)
   * - longest chain, scan_clk cycles per load
     - 4,199 (42.0 us)

Contents of flops and SRAMs are arbitrary after shifting, so a link reset must
follow every scan session.


Hand-off views
==============

``make handoff`` builds these for each level (``dgm_top`` and ``dgm_pipe``)
from a clean checkout into ``build/handoff``. The LEF and Liberty of each
level come from its routed database, one corner a session, from the
functional constraints without their port drivers.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - view
     - content
   * - GDS
     - final layout, partitions merged into the top
   * - LEF
     - abstract with pins and routing blockages up to M7 (M5 for the partition)
   * - Liberty
     - timing views at the slow, typical and fast corners
   * - netlist
     - routed Verilog netlist with scan chains stitched
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - constraints for func and shift
   * - crossing-skew report
     - launch to capture skew of every register pair between ratios, at both corners
   * - phase simulation
     - half and quarter edges after reset release and after scan exit


Power
=====

The block takes its supply from the chip grid's M8 through the top's M7
straps at fixed feed points. The static IR limit of 3% per rail is split, with
2.0% inside the top from the feed points down and 1.0% inside each partition.
The chip grid's own drop to the feed points is outside both.

The top's analysis assumes chip M8 straps every 10.8 um, starting 5.4 um
above the south edge, each with a via stack onto every M7 strap of the top it
crosses. That gives 576 feed points a rail. A sparser chip grid raises the
top's drop: with M8 every 21.6 um the same layout read 2.68% on VDD and 2.77% on
VSS, over the top's share. The chip grid must therefore give this block at
least the assumed density, or the top's straps must be revisited.

For IR analysis every SRAM macro counts 2 mW, 64 mW for the 32 macros, and the
standard-cell power comes from the activity of the testbench's workload run.
The top's worst drop is 1.61% on VDD and 1.77% on VSS, at a batch SRAM by the
east edge, and a partition's is 0.29%. Both rest on the SRAMs' typical-only
models, so they are estimates.
