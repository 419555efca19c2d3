=====================================
Oryx-DGM digest merger specification
=====================================

The digest merger takes one 256-bit digest record per core cycle from each of
the eight pipes of the switch. It drops every key that was already reported
inside an age window and sends the remaining unique digests to the host DMA in
batches of eight, sorted by timestamp, with one ring per digest type. The block
runs at 1.0625 GHz in ASAP7 and is built at two levels. The partition
``dgm_pipe`` is hardened once and placed eight times (``u_pipe0`` to
``u_pipe7``), and ``dgm_top`` holds the common units and the partitions.

What is seen at the ports and registers, including the exact repeat rule and
the host link, is given in *Oryx-DGM ports and registers*. This note fixes how
the block is built and how we will check it.


Data flow
=========

A record enters its partition at the west edge. The partition registers it,
extracts type, key and timestamp, hashes the key, and looks the key up in the
pipe's own recent-key cache. A record that passes the cache becomes a 128-bit
digest and is written into the partition's digest queue at core rate. The queue
is read at half rate into a two-entry output buffer (head and next), so the top
can take a digest from one partition on every half edge.

In the top, the allocator grants up to two heads per half edge, oldest first
and round robin among equals. The crossbar carries the two digests down the
column to the filter, and a gearbox feeds them to the duplicate filter one per
core cycle. The filter drops a digest whose key it holds inside the window and
inserts every other key. A second gearbox hands the unique digests back to half
rate, where the batch builder sorts each type into batches of eight. The
host-ring port sends each closed batch as 256-bit beats of two digests at the
quarter rate.

Partition units (about 13,000 cells with ``RKC_ENTRIES`` at 24):

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 46

   * - unit
     - module
     - clock
     - function
   * - input stage
     - ``dgm_pipe_input``
     - core
     - registers the record and drives ``pipe_pause``
   * - extractor
     - ``dgm_pipe_extract``
     - core
     - type from record bits [1:0], key and timestamp at the type's byte offsets
   * - hash
     - ``dgm_pipe_hash``
     - core
     - remainder of the key modulo the CRC-32C polynomial, split into index and signature
   * - recent-key cache
     - ``dgm_pipe_cache``
     - core
     - ``RKC_ENTRIES`` entries of key, epoch stamp and staleness counter, compared in parallel, replaced oldest first
   * - digest queue
     - ``dgm_pipe_queue``
     - core write, half read
     - 128 digests in two 128x64 SRAMs, head, next and one spare slot in flops, flop bypass while the queue is empty

Top units (about 28,000 cells):

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 46

   * - unit
     - module
     - clock
     - function
   * - clock and reset
     - ``dgm_clock_reset``
     - core, apb
     - root muxes, phase counter, gate enables, clock gates, reset synchronizers and stages
   * - registers
     - ``dgm_apb_regs``
     - apb, core
     - APB4 slave, handshake into the core domain, configuration and counters
   * - epoch
     - ``dgm_epoch``
     - core
     - 12-bit epoch counter and the staleness step
   * - allocator
     - ``dgm_allocator``
     - half
     - two grants per half edge, age first, tracks each input's head and next
   * - crossbar
     - ``dgm_crossbar``
     - half
     - 8-to-2 mux tree along the column, fills the pipe field
   * - gearboxes
     - ``dgm_gearbox_in``, ``dgm_gearbox_out``
     - half and core
     - two digests per half cycle into one per core cycle through a head register and seven entries, and back through the filter's 16-entry output FIFO
   * - duplicate filter
     - ``dgm_filter``
     - core
     - 128 sets of 8 ways, keys in eight 128x64 SRAMs, valid, pipe and stamp in two more
   * - batch builder
     - ``dgm_batch_builder``
     - half
     - four types, two buffers of eight per type, payload in six 32x46 SRAMs
   * - host-ring port
     - ``dgm_ring_port``
     - quarter
     - beats, per-ring credits, closing beat, ``DIGESTS_SENT``

The first synthesis, from the RTL of commit 7288aff at the slow corner with
every register kept, counted 12,924 cells in the partition with
``RKC_ENTRIES`` at 24 (11,353 at 20 and 9,919 at 16) and 27,605 in the top's
own logic. A cache entry costs about 390 cells, so no setting from 16 to 24
comes near the planned 22,000 cells. We keep 24, the nearest, and correct the
planned sizes to about 13,000 cells a partition and 28,000 in the top, without
adding or removing logic. The top grew mainly in the filter and its gearboxes
(about 12,200 cells before the output FIFO went from 4 to 16 entries and the
input gearbox from 5 to 7) and in the crossbar, batch builder and ring port
(11,250 cells). The chip holds about 8 x 13,000 + 28,000 = 132,000 cells and
8 x 2 + 10 + 6 = 32 SRAM macros. Every SRAM sits behind ``dgm_sram_128x64`` or ``dgm_sram_32x46``,
every clock gate behind ``dgm_clock_gate`` and every synchronizer behind
``dgm_sync``. Every SRAM input comes straight from a register.


Throughput
==========

The rates follow from the clocks, with the half period equal to two core
periods and the quarter period equal to four.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - point
     - rate
     - digests per second
   * - pipe inputs
     - one record per core cycle on each of eight pipes
     - 8.5 G offered
   * - crossbar
     - two digests per half cycle
     - 1.0625 G
   * - duplicate filter
     - one lookup per core cycle
     - 1.0625 G
   * - batch builder
     - one unique digest per half cycle
     - 531.25 M
   * - host-ring port
     - one beat of two digests per quarter cycle (68 Gb/s)
     - 531.25 M

The crossbar and the filter are matched, so the filter can take a digest in
every core cycle whenever the crossbar has two waiting. The batch builder and
the ring port are matched to each other at half the filter rate. When more than
half of the lookups are unique for long, the builder pushes back. The filter's
output FIFO then fills, the filter stops issuing lookups, the crossbar
stops granting, the partition queues fill and ``pipe_pause`` holds the pipes.
No record is lost on the way.

A single pipe can reach the full crossbar share because the head and next
buffer lets the allocator grant the same input on consecutive half edges.
The credits hold back no beat as long as the DMA returns them within the loop
stated in *Oryx-DGM ports and registers* (Credits).

Each partition pauses its pipe when the queue level (digests written less
digests moved into the output slots) reaches 123. Five records can still
arrive after the level is sampled: three in the partition's pipeline, one at
the pin and one that the pipe may send before it sees the pause. The queue
holds 128 digests in the SRAMs, which 123 + 5 fills exactly, and three in
flops (head, next and one spare). The spare is needed because the SRAM read
is requested half a cycle before the pop that makes room for it is known.

The bench prints these figures, all from the runs of the testbench on the RTL:

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - figure
     - result
     - run and condition
   * - ``filter_per_kcycle``
     - 1,000
     - ``workload``, lookups in 1,000 core cycles with digests waiting on both crossbar outputs
   * - ``ring_per_khalf``
     - 1,000
     - ``workload``, digests on the link in 1,000 half cycles of unique traffic with credits returned at once, pipes 0 to 3 each sending its own type (pipe p type p) in groups of eight with the timestamp order 10, 30, 20, 40, 50, 70, 60, 80
   * - ``one_pipe_per_khalf``, ``two_pipe_per_khalf``
     - 1,000
     - ``one_pipe_rate``, unique traffic on one and on two pipes, the four types in turn
   * - ``two_pipe_filter_per_kcycle``
     - 1,000
     - ``one_pipe_rate``, two pipes with shared keys
   * - ``link_latency_cycles``
     - 35
     - ``one_pipe_rate``, core cycles from the edge that takes the last record of a full batch to the ring_clk edge that launches the batch's first beat, bound 42. Over pipes, types and start phases the launch comes 35 to 38 core cycles after that edge, and the DMA takes the beat 39 to 42 core cycles after it, both within the bound.

Known weakness
--------------

The link reaches 1,000 digests per 1,000 half cycles with the types of the
workload and with the four types in turn. Other mixes of types give less, with
unique traffic and credits returned at once:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - types
     - digests per 1,000 half cycles
   * - uniformly random type per digest (a variant of the workload run)
     - 974 to 987
   * - eight pipes in step, each sending runs of eight of each type
     - 914
   * - a single type, from one pipe or from eight
     - 889 (8 beats in 9 ring_clk cycles)

Each type has two batch buffers. With random types at full load a type often
has both closed and waiting for the ring port, and its next digest then stops
the builder's single input for every type. There is no fix in this release,
because the figure holds for the specified workload. A third buffer per type
would remove the stall.


Latency
=======

We count from the core edge n at which the partition's input register takes a
record to the core edge at which the filter registers its hit or miss, with no
other traffic. The table is the pipeline as built.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - clock
     - core cycles
   * - extractor and hash, cache compare, cache decision register
     - core
     - 2
   * - queue write registers
     - core
     - 1
   * - flop bypass into the head register on the next half edge
     - half
     - 1 or 2
   * - allocation and registered grant
     - half
     - 2
   * - crossbar data down the column into the centre register
     - half
     - 2
   * - gearbox head register
     - core
     - 1
   * - filter lookup (SRAM read), compare, decision register
     - core
     - 3
   * - total
     -
     - 12 or 13
   * - limit
     -
     - 18

The head register is loaded at edge n+4 when that is a half edge and at n+5
otherwise. Two records back to back into an empty queue both reach head and
next by n+6. A digest that finds the queue not empty passes through the SRAM,
which adds 4 core cycles. The latency check (tests/latency) measured 12 or 13
core cycles on every pipe, worst 13, for unique and repeated keys alike. The
plan had 14, because it allowed two cycles for the head register step. Five
cycles remain against the limit, and the placement trial did not call for a
second wire stage on the crossbar. The filter's update bypass lets the next
core cycle's lookup of the same set see the update, so back-to-back lookups
add no stall.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 34

   * - clock
     - source
     - period (ps)
     - notes
   * - core_clk
     - port ``core_clk`` through the core root mux
     - 941.176
     - scan_clk replaces it in shift
   * - half_clk
     - half gates on core_clk
     - 1882.353
     - high for the core high phase (25% duty)
   * - quarter_clk
     - quarter gate on core_clk
     - 3764.706
     - high for the core high phase (12.5% duty)
   * - ring_clk
     - ring gate, to port ``ring_clk``
     - 3764.706
     - stops during core reset
   * - apb_clk
     - port ``apb_pclk`` through the APB root mux
     - 10000
     - asynchronous to the others
   * - scan_clk
     - port ``scan_clk``
     - 10000
     - shift only

Phase counter and gates
-----------------------

We divide by gating, not by toggle flops. A 2-bit phase counter on the core
root clock counts up by one at every core edge. It is cleared synchronously
while the staged core reset is asserted and while ``scan_mode`` is 1, and its
reset stage has the same depth as every unit's, so counter and units leave
reset on the same edge. Each gate has its own enable register, all at the same
depth from the counter, so every enable meets the gate's setup at the next
rising edge. An enable register acts one edge after it is loaded, so its input
looks two edges ahead: it is the counter's next value plus one, where the next
value is 0 while the counter's reset stage is asserted. It takes the reset
from the root stage, one flop ahead of the units, so the internal gates open on exactly the edges at which the
units are in reset, and the half and quarter pattern runs on without a break
at release.

.. list-table::
   :header-rows: 1
   :widths: 18 10 30 18 24

   * - gate
     - count
     - passes the core edge after which
     - during core reset
     - drives
   * - core driver
     - 9
     - always (enable tied 1, kept from optimization)
     - passes
     - ``pipe_core_clk[k]``, ``core_clk_top``
   * - half gate
     - 9
     - phase becomes 0 or 2
     - passes every edge
     - ``pipe_half_clk[k]``, ``half_clk_top``
   * - quarter gate
     - 1
     - phase becomes 0
     - passes every edge
     - ``quarter_clk_top``, which clocks the ring port's registers
   * - ring gate
     - 1
     - phase becomes 0
     - blocks
     - port ``ring_clk`` only

Every gate is the same ICG cell type behind ``dgm_clock_gate``, and every
test-enable pin is driven by ``scan_mode``, so in shift every gate passes
scan_clk. After the last reset edge the counter reads 1, 2, 3, 0 on the next
four edges, so the first half edge is the second core edge after the last
reset edge and the first quarter and ring edge is the fourth. Counted from the
first core edge that samples ``core_rst_n`` high, the last reset edge is edge 4,
the first half edge is edge 6 and the first quarter and ring edge is edge 8
(one later if the first sample is metastable). The phase check (tests/phase,
four-state) measured exactly these edges at power-up and after core resets in
mid-traffic started in each phase of the quarter period, and half and
quarter on the second and fourth core edge after scan exit. The smallest
ring_clk period it saw was 4 core cycles.

In the constraints the divided clocks are generated clocks on the gate outputs:
half_clk with ``-edges {1 2 5}`` and quarter_clk with ``-edges {1 2 9}`` of
core_clk. The ring gate's output belongs to quarter_clk too. ring_clk is
generated on the ``ring_clk`` port from core_clk at the ring gate's clock input,
with the quarter edges, so that the layout's and the sign-off's timers both
count the tree ahead of the gate; generated from the gate's output, where
quarter_clk is defined, it started at that pin in the sign-off's timer, about
233 ps early at the slow corner. Every quarter
edge is a half edge and every half edge a core edge, which is what the
constraints assume. Every path between core, half and quarter registers is a
timed one-core-period path without a multicycle exception. The sign-off limits
require each clock's own setup uncertainty wherever it captures, so a path into
a core register carries 30 ps, while a path into a half register carries 60 ps
and one into a quarter register 110 ps. On paths into half and quarter
registers this is stricter than the requirement's 30 ps between ratios. The two
ends of such a path hang off different gates, so tree skew lands on it in
full. We bound that skew at 80 ps per register pair.

While the core reset is asserted the internal half and quarter gates pass every
core edge, so every half and quarter register takes its reset. The first of
those edges can come one core period after the last functional edge, so every
register and SRAM pin that these edges reach is safe at one core period:

* The ring port's credit counters, open-batch flags and owed closing beats keep
  their state through a core reset. At the first reset edge each counter adds
  the credit return sampled at the last ring_clk edge and gives back the credit
  of a beat launched at the last quarter edge, which the DMA never takes, and
  the owed closing beats take the open batches. No beat is launched or debited
  during the reset. From that edge on the sampled return and the launched beat
  are in reset, so the counts hold. Every path into these registers is bounded
  to one core period in the functional constraints, and ``ring_credit``
  reaches them only through its sampling register, which takes the reset.
* Every other register with a reset takes a constant value through the last
  gate before D, and the reset path is timed as a one-core-period path.
* A register without a reset is loaded again before anything reads it after
  the reset.
* A half-rate SRAM port can still take an access at the first reset edge, from
  registers loaded one core period before. Its pins come straight from
  registers, and the core reset drops everything that the SRAM holds.

Ring gate and the ring port's quarter gate
------------------------------------------

The host DMA must never see a ring_clk edge faster than the quarter rate, so
ring_clk comes from a gate of its own that is closed during core reset. The
ring port's registers, however, must see edges during reset to take their reset
values. They are therefore clocked by the internal quarter gate, which is open
during reset, and only the ``ring_clk`` output comes from the ring gate. Outside
reset both gates pass exactly the same edges, and both sit at the same tap
depth. During a core reset the DMA sees no ring_clk edge, and on the first
ring_clk edge after any reset it samples ``ring_valid`` at 0.

Asynchronous crossings
----------------------

apb_clk is asynchronous to the core. Every APB access is carried into the core
domain by a four-phase request and acknowledge, each passing a ``dgm_sync``. The
address and data holding registers stay stable from the request until the
acknowledge returns, so the core side reads them as quasi-static signals. Their
paths get a datapath-only maximum delay of one core period in place of a clock
relation, because the core side samples them at least two core edges after
they settle. The same bound, with the hold check cut, applies in both
directions. Each reset pin feeds only its synchronizers, and its wire is
bounded to one period of that synchronizer's clock with no hold check.


Resets
======

Every flip-flop has a synchronous reset or none, because no ASAP7 scan flop has
an asynchronous reset. Each reset pin passes a two-flop synchronizer on its own
root clock and is forced inactive while ``scan_mode`` is 1. The APB pin also
passes one on the core root, for the link reset.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - reset
     - source
     - path
     - reaches
   * - core reset
     - ``core_rst_n``, low active
     - ``dgm_sync`` on the core root, one root stage, one stage per unit or partition
     - every core, half and quarter register, the phase counter and the gate enables, except the core side of the APB handshake and the ring port's credit counters, open-batch flags and owed closing beats
   * - APB reset
     - ``apb_presetn``, low active
     - ``dgm_sync`` on the APB root
     - the APB side of ``dgm_apb_regs``
   * - link reset
     - both pins low at the same core edge, each seen through a ``dgm_sync`` on the core root
     - one root stage and one stage at the depth of the unit stages
     - the ring port's credit counters, open-batch flags and owed closing beats

The core reset passes 2 synchronizer flops, 1 root stage and 1 unit stage.
Let edge 1 be the first core edge that samples ``core_rst_n`` at a new level.
The unit stages change at edge 4, so unit registers take their reset first at
edge 5 after the pin falls and last at edge 4 after it rises, one edge later if
the first sample is metastable. The APB reset passes 2 synchronizer flops and
1 stage on the APB root. Counted the same way in APB edges, the APB registers
take their reset first at edge 4 after ``apb_presetn`` falls and last at edge
3 after it rises. The link reset samples both pins on the core root at the
same depth, and its root stage needs both samples low at three edges in a row.
The ring port therefore takes it first at edge 7 after the later pin falls and
last at edge 4 after the earlier pin rises, always inside the core reset. The
two pins' wires to those synchronizers differ by less than a core period, so
pins that do not overlap read low together at two edges at most, and they form
no link reset, in either order and however short the gap.

During a core reset the core side's request synchronizer and acknowledge keep
running. The acknowledge falls when the request falls, and nothing is
performed while the core side is in reset. This is what clears the handshake
in a link reset and at power-up, where the APB reset drops the request.

What each reset does:

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - state
     - core reset alone
     - APB reset alone
     - both (link reset)
   * - partitions, crossbar, gearboxes, batch builder, ring data path
     - cleared, every record and digest inside is dropped
     - kept
     - cleared
   * - filter sets and cache entries
     - read as empty (staleness counters at 2)
     - kept
     - read as empty
   * - epoch counter
     - 0
     - kept
     - 0
   * - configuration registers and counters (core side)
     - defaults and 0
     - kept
     - defaults and 0
   * - APB handshake and holding registers
     - kept, an access performed before the reset completes with the result it read, any other waits and is carried out after the reset
     - request and response cleared, holding registers kept until the next access, an access under way may or may not take effect
     - as for the APB reset, and the acknowledge falls with the request
   * - ring credit counters and open-batch flags
     - kept, a cut batch owes a closing beat
     - kept
     - 16 credits, no open batch, nothing owed
   * - clocks
     - internal gates open, ring_clk stopped low
     - running
     - as for core reset

A core reset alone lets the host link continue where it stopped. The port
keeps its credits and ends each batch cut short by one closing beat after the
reset (*Oryx-DGM ports and registers*, Host link). At power-up both resets are
asserted, which is a link reset.

Minimum lengths
---------------

The synchronizer and stage depths delay assertion and release by the same
amount, so they set how late a reset acts but not how long it lasts inside.
Every register is reset synchronously, and while the core reset is asserted
every half and quarter register sees every core edge, so one edge of internal
reset clears every unit, pipeline and handshake behind it. What the pin length
must cover is the sampling of an asynchronous pin and, for the link reset, one
core edge at which the samples of both pins are low.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - reset
     - needed by the logic
     - specified minimum
   * - ``core_rst_n``
     - 2 core cycles
     - 16 core cycles
   * - ``apb_presetn``
     - 4 core cycles plus 2 APB cycles
     - 4 APB cycles and at least 8 core cycles
   * - link reset, both pins low together
     - 5 core cycles
     - 4 APB cycles plus 16 core cycles

The APB reset reaches only the APB side of the four-phase handshake. Within
the reset the core side must see the request fall and drop its acknowledge.
That takes up to 4 core cycles plus 2 APB cycles when the access cut by the
reset is set up just before the reset takes hold and the first sample of each
synchronizer is metastable. After a shorter reset the APB side can start the
next access while the core side can still raise the cut access's acknowledge,
and the next access then completes on it. At the rated clocks 4 APB cycles are
42 core cycles, so the 8 core cycles bind only with a slower core_clk.

The two core cycles of the core reset cover a sample lost to metastability.
The link reset needs both samples low at three edges in a row, one more cycle
for a metastable sample, and one more for the difference of the two wires. A
shorter overlap may or may not form a link reset. The specified minimums leave
margin over these needs.
Every core and APB reset in the bench is at least its specified minimum, and
most are exactly that long. The link resets of the bench overlap the pins by
45.1 to 55.1 ns, against the specified 55.06 ns and the 5 core cycles that the
logic needs. ``reset_minimum`` starts a core reset in each of 48 core cycles of an APB
write and link resets at random points in traffic, and ``reset_link`` starts
one from the random state that a scan shift leaves. Both clocks must run during a reset.


Modes and scan
==============

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - core, half, quarter, apb and ring_clk
   * - shift
     - 1
     - 1
     - scan_clk at both roots and through every gate, resets forced inactive

Only these two modes are timed. Each partition has four scan chains. At the
top, ``scan_in[k]`` enters ``u_pipe<k>.scan_in[0]``, the partition's chains
run in series through ``scan_out[j-1]`` to ``scan_in[j]``, and
``u_pipe<k>.scan_out[3]`` continues through one eighth of the top's own flops
to ``scan_out[k]``. The partition RTL ties its scan outputs to 0. The flow
swaps every flop for its scan twin and stitches the chains by location after
global placement, cutting each level's flops into equal groups along the
longer side of the die. Inside a chain the flops of one clock branch follow
one another, and where the chain passes to another branch a lockup latch
(DLLx1, open while its clock is low) on the launching branch holds the shifted
bit until the falling edge. Every partition chain also ends on such a latch,
so a partition's scan outputs change half a cycle after the edge and the
top's next stage may stand on any branch. A synchronizer's first stage never
ends a chain.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - lockup latches, routed layouts
     - between branches
     - at chain ends
   * - partition (core and half branches)
     - 1
     - 4
   * - top (core, half, quarter, APB and partition gates)
     - 15
     - 0

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - chains, routed layouts
     - chains
     - flops
   * - partition
     - 4
     - 792 each
   * - top's own flops
     - 8
     - 1,031 (1,032 on chains 3 and 7)
   * - top chain k, partition k's chains and the top's share
     - 8
     - up to 4,200

A load therefore takes 4,200 scan_clk cycles, 42.0 us at 100 MHz.

The root clock muxes are built from an inverter and an AND-OR cell, because
the library has no 2:1 multiplexer cell, and they are not glitch free.
``scan_mode`` may therefore change only while core_clk and scan_clk are both
low. The APB root can glitch at the change, which is harmless because the APB
side is reset at scan exit.

Entry:

#. Stop scan_clk low.
#. In a low phase of core_clk, set ``scan_mode`` and ``scan_en`` to 1.
#. Shift on scan_clk. Every chain shifts together.

Exit:

#. Stop scan_clk low, and pull ``core_rst_n`` and ``apb_presetn`` low.
#. In a low phase of core_clk, set ``scan_en`` and ``scan_mode`` to 0.
#. Keep both resets low, with core_clk and apb_pclk running, for at least the
   link reset overlap, then release them.

Shifting leaves every flop and SRAM with arbitrary contents, and SRAMs can be
written during shift. The phase counter and the gate enable registers leave
shift with shifted values, and the credit counters are arbitrary.
Scan exit therefore ends with a core reset held together with the APB reset (a
link reset), which restores the state of power-up. A single scan_clk pulse with
``scan_en`` at 0 and ``scan_mode`` at 1 would also set the enables, but not the
credits. ring_clk carries scan_clk in shift and can pulse irregularly until the
core reset reaches the gate enables after scan exit. The ``reset_link`` run
starts from random shifted data and leaves shift with both resets low.


Floorplan
=========

The die is a rectangle with north-south about 1.8 times east-west. The eight
partitions are stacked along the west edge in pipe order, pipe 0 at the south,
and the top's logic and SRAMs stand in a strip east of them. Sizes are in
whole placement rows (0.27 um) and sites (0.054 um). Utilization counts
standard cells and SRAMs over the core area.

Partition
---------

Data flows west to east, from the pipe pins to the two queue SRAMs at the east
end, and the head leaves by pins on the north edge. The partition routes on M2
to M5. The SRAM rules come from the review of the architecture (Design review
of the architecture, R7):

* Both SRAMs (8.36 x 33.6 um) stand unrotated (R0), pins facing west, flush
  with the partition's south edge, and the eastern one flush with the east
  edge.
* A 6.0 um channel without rows separates the two, and the eastern SRAM's
  wires leave through it and through the 5 um sliver above the SRAMs.
* The sliver is blocked for placement. Its rows stay, so that their rails join
  the straps over the SRAMs, and only the end caps at the east edge stand in
  it.
* Each SRAM's write mask is tied high by one tie cell on one net, kept from
  repair, so that no fan of tie nets crowds the sliver.
* Every pin to the top is on the north edge, west of the SRAMs, so no pin needs
  a wire past them.
* The M4 supply bars of an unrotated SRAM cross the M5 straps at right
  angles, which is why no rotated placement is allowed.

The outline follows from the first synthesis at 54% start utilization.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - partition outline
     - value
   * - ``RKC_ENTRIES``
     - 24
   * - cells, first synthesis
     - 12,924
   * - standard-cell area
     - 1,905 um²
   * - two SRAMs
     - 562 um²
   * - core area at 54%
     - 4,567 um²
   * - die height: SRAM and a 5 um sliver
     - 38.61 um (143 rows)
   * - core height, less a 0.54 um north margin
     - 38.07 um
   * - core width: area / core height, on the site grid
     - 119.988 um
   * - die width, plus a 0.54 um west margin
     - 120.528 um
   * - placement trial: cells and taps, utilization after placement
     - 13,514 and 498, 60.5%

The height is set by the SRAM and its sliver. The first floorplan, with a
lower sliver and a narrower gap, overflowed at 153% beside the SRAMs in a
trial global route (run record *Partition trial global route beside the queue
SRAMs*). With the height and channel above, the same trial reported 47
overflowing edges and its tightest region at 93%. The west pins (256 data bits,
valid and pause) need 37.2 um at three M4 tracks each, which fits the height.

The partition's pins:

* West edge: ``pipe_data``, ``pipe_valid`` and ``pipe_pause`` on M4, in bit
  order.
* North edge: ``core_clk`` and ``half_clk`` side by side at the middle, and
  every other pin (resets, head interface, ``cfg_*``, scan) on M5 west of the
  SRAMs.

Die
---

The partitions stand one every 43.2 um, which leaves a 4.59 um channel north of
each, against the 10 um allowed. The step is 160 rows and 900 M4 tracks, so
every copy's pins fall on the top's tracks. West of the column a strip of
4.32 um (80 sites) holds the buffers of the 2,064 pipe ports. Each port stands
at the die edge level with its partition pin, and its buffer in the same row,
so that the wire runs straight across the strip. This departs from the
architecture, which has the partitions at the west edge itself. The sign-off
command asks for a buffer at every switching port, and the partition's own
input buffers cannot serve the top.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - die
     - um
   * - height, 8 partitions of 38.61 and 8 channels of 4.59
     - 345.6
   * - width, 345.6 / 1.8 rounded up to a multiple of 0.432 (site and M5 pitch)
     - 192.24
   * - port buffer strip west of the partitions
     - 4.32
   * - top strip east of the partitions
     - 67.392

The aspect ratio is 1.798. A channel carries the north pins of the partition
south of it, about 206 nets, eastward to the top strip, and the top can also
run them on M6 over the neighbouring partition. Each channel also holds that
partition's clock tap (a core driver, a half gate and their enable registers),
its reset stage flops and its ``cfg_epoch`` register, at the middle of the
partition's north edge.

Top placement
-------------

* The ten filter SRAMs form two columns of five, 3.0 um apart, each column
  180 um tall and centred on the die's mid-height. The columns face a 20 um
  channel at the middle of the strip, the western one mirrored (MY) with pins
  east and the eastern one R0 with pins west, and the filter's compare logic
  is placed in that channel.
* The allocator and the last crossbar stage sit beside the filter. The
  crossbar's earlier mux stages run along the west side of the strip, north
  and south of the filter.
* The six batch builder SRAMs form one column, 1.0 um apart and 105.8 um tall,
  2.0 um from the east edge and centred on mid-height, pins facing west. The
  ring pins leave the east edge beside that column.
* The APB registers and the clock and reset unit sit at the south end of the
  strip, next to the south pins.
* Macros get a 1.0 um halo. SRAMs are never rotated by 90 degrees, so that
  their M4 bars always cross the M5 straps.
* The top routes on M2 to M7 and crosses the partitions on M6 and M7.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - edge
     - pins
     - placement
   * - west
     - ``pipe<k>_data``, ``pipe<k>_valid``, ``pipe<k>_pause`` (2,064)
     - level with partition k's own pins, M4, each through a buffer in the west strip
   * - east
     - ``ring_clk``, ``ring_data``, ``ring_valid``, ``ring_id``, ``ring_credit`` (264)
     - beside the batch SRAM column
   * - south
     - ``core_clk``, ``scan_clk``, APB, resets, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - below the top strip

In the placement trial (slow corner, 5% derate, the limits' uncertainty,
ideal clocks) the partition's worst setup slack is +99 ps, from the cache's
epoch register to its repeat decision, and +183 ps on the half clock. The
top's is +15 ps, from the filter's decision register into the APB hit
counter. Hold before the clock tree is -11.7 ps and -8.1 ps. The SRAMs have a
typical view only and carry twice the derate, so slack on paths through them
is an estimate.


Power grid
==========

The static IR limit of 3% per rail is split between the levels because their
drops add. The drop is analyzed at the typical corner, so the percentages are
of 0.70 V. A partition may drop 1.0% (7.0 mV) from its M5 supply pins, and the
top 2.0% (14.0 mV) from the chip grid's feed points to the partition pins and
its own cells. The chip grid on M8 and M9 is outside both. The sign-off's IR
analysis takes each SRAM's power from its typical view at the workload's
activity, 3.0 mW a batch SRAM and 5.85 mW a filter SRAM, and adds the 2 mW a
macro of the locked limits, so a batch SRAM draws 5.0 mW and a filter SRAM
7.85 mW. Each partition counts at its own run's 19.0 mW.

Partition:

* M1 and M2 rails on every row.
* M5 straps, 0.12 um wide, a VDD and VSS pair every 5.4 um, over the rows and
  the SRAMs, which they join through M4 to M5 vias on the SRAMs' M4 supply
  bars.
* The supply pins are the M5 straps, so the top's M6 straps can reach them
  anywhere over the partition.

Top:

* M1 and M2 rails and the same M5 straps over the top's own rows and SRAMs.
* M6 straps, 0.288 um wide, a pair every 5.4 um, over the whole die,
  partitions included. They take the partitions' M5 pins. Each pair stands
  at least 1.75 um clear of a partition's north edge, whose pins need the
  layer free.
* M7 straps, 0.544 um wide, a pair every 10.8 um over the whole die (VSS at
  x = 1.0 um and every 10.8 um, VDD 0.736 um east of each), and two more pairs
  over the batch SRAM column (VSS at 187.336 and 190.036 um). The M7 straps
  are the top's supply pins, 20 pairs. The M6 to M7 vias are spread out, as
  the kit's via spacing asks.
* Every SRAM has M5 straps of its own, a pair every 1.08 um over the macro,
  joined to its M4 bars and to the M6 straps. A batch SRAM (6.08 um wide)
  takes its current through thin M4 bars, and with the core's M5 pitch alone it
  met only one pair of straps.

Chip grid
---------

The chip grid feeds the top where its M8 straps cross the top's M7 straps,
with one feed point at the middle of each M7 strap under each M8 line. The
chip plans its M8 straps every 21.6 um, and the block does not know where they
fall: the lines may stand at y = 0, 5.4, 10.8 or 16.2 um above its south edge
and every 21.6 um from there. ``make feed-points`` writes the points of each
phase, 320 a rail, or 300 where a line falls on the south edge. A line on an
edge of the die may stand half outside the block, so it feeds nothing. The
top's sign-off configuration takes the phase whose worse rail drops most, with
lines from y = 0 um, and ``make signoff`` runs the sign-off's IR check
alone with each of the other three, each of which fails the run where either
rail is over the share, and then checks that no other phase drops more on
either rail. A run with M8 every 10.8 um (lines from y = 5.4 um) is for
information. Each run treats the feed points as ideal sources, so the drop in
the chip grid down to the M7 vias is not in these figures. The phases
halfway between these four read 1.29% to 1.37% in one run for information,
the highest (1.3749% on VDD, at a partition's supply pin) with lines from
y = 8.1 um (run record *Chip M8 straps every 21.6 um*).

The batch SRAM column
---------------------

Up to release 1.4 the worst drop of the top lay on the six batch SRAMs, which
stand in one column at x = 184.16 to 190.24 um and y = 119.9 to 225.7 um, and
on the strip of cells 2 um wide between them and the east edge, where the ring
link's 264 pins stand on M4. At 5.0 mW each they draw 43.0 mA a rail, 0.41 mA
for each um of the column. An SRAM takes its current through its M4 bars into
its own M5 straps, which join the core M6 pairs every 5.4 um. M6 carries it
west to the nearest M7 strap, and M7 carries it north or south to the nearest
M8 line.

In release 1.4 the only M7 pair over the column stood over its west part (VSS
at 184.6 um, VDD at 185.336 um). A strap fed at M8 lines L apart, which draws
i for each um, drops i r L²/8 midway between two lines, where r is its
resistance per um. In the sign-off's extraction M7 has 0.401 ohm a square,
0.737 ohm/um over 0.544 um. Had that strap carried the whole column, it would
have dropped 4.4 mV between lines 10.8 um apart and 17.4 mV between lines
21.6 um apart. The column's worst point grew by 7.6 mV (VDD, 11.2 to 18.8 mV)
and 7.1 mV (VSS, 12.4 to 19.5 mV) from the one pitch to the other, so the strap
carried a little over half of the column, and M6 took the rest west to the
pair 10.8 um away. That pair stands over the filter SRAMs and is already the
most loaded strap of the die. Elsewhere the top's straps carry far less
current each, and the same change of pitch added 2 to 3 mV there.

The candidates were weighed by the part of the drop that they act on:

* Wider M7 over the column. The kit draws M7 only 0.032, 0.16, 0.288, 0.416
  or 0.544 um wide, so a wider strap is two straps side by side, which is what
  another pair is.
* Denser M6 over the column or more vias between M6 and M7. These act on the
  path that the chip's pitch does not change. Each crossing of an M6 and an M7
  strap already holds 4 by 7 cuts at the deck's spacing (0.29 ohm) and carries
  at most 2.2 mA (over the filter SRAMs), so these vias drop under 0.7 mV.
* The SRAMs' own M5 straps, which already stand every 1.08 um.
* More M7 pairs over the column. Each takes a share of the column's current
  from the strap in the west and from the filter's strap, and shortens the M6
  path. The longest M6 run from the east edge to a VSS strap falls from
  7.6 um to 2.2 um with two more pairs.

We took two more pairs, 2.7 um apart, over the column's east half and over
the strip. With one more pair the column read 1.78% at the worst phase in a
trial, 1.5 mV inside the share, while the SRAMs' power rests on a typical-only
view. With two, each column strap carries 0.12 to 0.21 mA for each um and drops
5.3 to 6.5 mV along M7, and the worst phase reads 1.37%, 4.4 mV inside the
share (run record *Chip M8 straps every 21.6 um*). The drop is now nearly
even over the east of the die: at the worst phase 9.6 mV on a batch SRAM,
9.3 mV on the cells just west of the column, 9.1 mV on the filter SRAMs, and
up to 9.55 mV at the partitions' supply pins with the lines from y = 10.8 um
(release 1.5 figures).
The next limit is the M7 pair over the filter SRAMs (173.8 and 174.536 um),
which carries 36.5 mA and drops up to 7.35 mV along M7.

The M7 tracks over the column and the strip (x = 184 to 192.24 um) are 126 at
the 0.064 um pitch. The core pair takes 22 of them, and the two new pairs 44.
Over x = 184 to 192.24 um and y = 115 to 232 um, signal wire on M7 was 2,004 um
in release 1.4 and is 1,649 um now, about 14 tracks' worth, with no overflow
in global routing (a route that ends with overflow stops the flow) and no
routing fault. The new straps add no shape on M6, where the ring link crosses
the SRAMs westward.

The two pairs are built after global placement. The placer weighs each net by
a routing estimate that counts the grid's straps as blockages. With the pairs
built in the pdn stage the estimate changed in its fourth digit and the whole
top was placed anew: in that trial the crossing skew read 48.5 ps (target
40 ps), the top's core insertion 509.4 ps (target 500 ps) and the top took 894
hold cells. Built at the end of the placement stage, the grid is built again
whole, exactly as the pdn stage would build it with them, and the top's
placement is that of release 1.4 cell for cell.

Static drop at the worst point of each rail, in the release 1.6 run (``make
release`` on commit 395623b, run record *Resets of release 1.6*):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - level and chip grid
     - VDD
     - VSS
   * - partition, fed over its M5 pins
     - 0.28%
     - 0.29%
   * - top, M8 every 21.6 um from y = 0 um (sign-off)
     - 1.31%
     - 1.37%
   * - top, M8 every 21.6 um from y = 5.4 um
     - 1.36%
     - 1.33%
   * - top, M8 every 21.6 um from y = 10.8 um
     - 1.37%
     - 1.36%
   * - top, M8 every 21.6 um from y = 16.2 um
     - 1.32%
     - 1.34%
   * - top, M8 every 10.8 um from y = 5.4 um
     - 0.94%
     - 0.87%

At 21.6 um the worst point is a batch SRAM, but for VDD from y = 5.4 um (a
clock buffer beside the column, 9.51 mV), and at 10.8 um it is a partition's
supply pin. The phase from y = 0 um is the worst overall, on VSS, by 0.0001
points (1.3670% against 1.3669% on VDD from y = 10.8 um), so the sign-off
takes it. A cell inside a partition sees at most
1.37% + 0.29% = 1.66% below the feed points.

The figures rest on the SRAMs' typical-only view, so they are estimates.


Timing budgets
==============

Port budgets count from the mean clock arrival at the registers of the level
that is timed, midway between early and late, with the reference register
nearest that mean (the sign-off command's rule). The top's budgets are those
of *Oryx-DGM ports and registers*; the partition's are the project's own, in
its sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - minimum, maximum
     - against
   * - top ``pipe*``
     - 0, 420 ps
     - mean core_clk arrival at the top's registers
   * - top ``ring_*``
     - 0, 1.50 ns in, 1.70 ns out
     - ``ring_clk`` at its pin
   * - top ``apb_*``
     - 0, 5.0 ns
     - mean apb_clk arrival
   * - top, every data port in shift mode, the ring port's included
     - 0, 2.0 ns
     - mean scan_clk arrival
   * - partition ``pipe_data``, ``pipe_valid``, ``pipe_pause``
     - 0, 440 ps
     - mean core_clk arrival at the partition's registers
   * - partition ``head_*``
     - 0, 900 ps in, 1.50 ns out
     - mean half_clk arrival
   * - partition resets, ``cfg_*``, ``scan_in``
     - 0, 300 and 470 ps
     - mean core_clk arrival

Hold budget between the levels
------------------------------

A pipe input crosses the top (its port buffer and wire) and then the
partition (its port buffer and the input register). In release 1.2 both levels
timed it against a minimum of 0 ns, each against its own mean, and both
repaired it: two to three delay cells in the partition and four at the top for
each of the 2,048 data bits, 8,196 of the top's 13,497 hold cells. From
release 1.3 the partition alone repairs the pipe inputs' hold:

* The partition's constraints take the pipe inputs as arriving up to 30 ps
  before its mean clock arrival, in both modes (a minimum input delay of
  -30 ps, tighter than the 0 ns of the top's ports). Its sign-off
  configuration states the same minimum, so the partition's sign-off, its
  views and its hand-off constraints carry the budget, and the integration
  notes state it.
* The 30 ps cover what the top takes from the path. At the top the reference
  register of the mean shares only the root and the trunk's first legs with a
  partition's input register, so the derates act on the trunk's last legs, the
  partition's gate and its whole tree, about 250 ps at the fast corner.
  Timed flat in release 1.2, at the fast corner in both modes, the worst pipe
  input of the eight partitions had 22 ps less hold than the partition alone
  gave it, and the top's view-based timing read 5 ps lower again. With the
  partition repaired to its 10 ps margin against the -30 ps minimum, the top
  reads about 13 ps through the view, over its own 10 ps margin.
* The pipe inputs' port buffers in the partition are delay cells (HB4xp67),
  which give each input about 20 ps of the delay without a further cell. They
  are the one use of the delay cells outside hold repair, and the run record
  counts their area over a plain buffer with the hold cells.
* No repair puts a cell between a partition's signal port and its port
  buffer: the clock-tree stage sets those nets dont_touch once the buffers
  stand, as the top does for its pipe ports. A hold cell there in the first
  release run of 1.3 made the view read ``half_rst`` 5.7 ps lower than the
  layout; with the cell after the buffer the view reads it 4.5 ps lower, from
  the view writer's reading of the delay cell's arcs.
* The top adds no hold cell on a pipe input. Its repair sees the partition's
  delay through the view, and the 30 ps margin of release 1.2 on those inputs
  is gone. ``make signoff`` fails if any hold cell of the top stands on a net
  into a partition's pipe input, so a tree or placement that takes more than
  the budget shows as a failure and not as hidden cells. Flat timing checks the
  whole path of all eight partitions in both modes at both corners.
* The budget is not a bound for any tree. It holds while the partitions' input
  registers stay within the tree targets below, and the check above guards it.

The setup side is unchanged: the partition's repair keeps the pipe inputs
150 ps inside their 440 ps budget, which the top used in release 1.2 for its
delay cells and which now stays as setup room at the top.

Hold repair
-----------

* Both levels repair hold to a margin of 10 ps at the fast and slow corners in
  both modes, for the neighbours and wires that a flat run of the top adds.
* The repair takes the kit's delay cells (HB1xp67 to HB4xp67), which give the
  most delay for their area and which every other step is barred from. They
  drive weakly, so a delay cell that drives an SRAM or partition pin is made a
  plain buffer (BUFx2) before legalization.
* The repair pads no end that already meets the margin. In release 1.2 the
  repair on the top's global routes added 2,629 cells, and 2,064 of them were
  on paths that met the margin without them.
* The partition repairs hold after its tree on placement wires. At the top,
  hold waits for the global routes, because on placement wires the repair
  after the tree left 245 of the top's 1,133 hold cells on paths that met the
  margin without them once the layout was routed. Both levels repair on
  global routes, and again on the extracted routed layout, whose clock
  arrivals and short wires differ from the global routes' by up to 19 ps. The last repair takes plain
  buffers only and runs no design repair, which at the top resized the clock
  trunk's buffers.
* No hold fix sits on a clock path. The forwarded ring_clk is a clock in
  both modes, so the repair sees it only as the reference of the ring ports.
  Its pin comes about 220 ps ahead of the ring registers' clock at the slow
  corner and 135 ps at the fast one, so the ring outputs need no delay and the
  four credit inputs take it, 22 cells in release 1.4. Both timers read the
  credits alike since ring_clk is generated at the ring gate's clock input
  (*Phase counter and gates*), and the view then reads their hold at +11.6 ps
  at the fast corner in release 1.5 (+12.0 ps in release 1.4).
* The SRAM models ask 50 ps of hold at every corner. Each SRAM clock pin is fed
  one level above the register leaves (*Clock tree*), so that it is clocked
  about 20 ps ahead of the registers that write it. Its inputs keep over
  500 ps of setup and its outputs over 200 ps of hold.


Clock tree
==========

The core and APB root muxes stand at their clock pins on the south edge, with
the scan clock pin beside each, so that both clocks reach a mux alike. From
the core root mux a buffered trunk of our own runs north along the strip, 2 um
east of the partitions, to the middle of the partition taps, with two
repeaters on the way. From the middle, legs of equal length lead to two
quarter points, four eighth points and the eight partition taps, and each leg
to a tap runs west along its partition's channel. Every trunk buffer is a
BUFx16f, and the router keeps clock wires on M6 and M7, the only layers that
cross the partitions. The points stand at the trunk's column and not over the
middle of the partition column as the architecture drew them, because no cell
can stand over a partition. The tree builder then builds the leaf trees below
the top's gates and the APB tree, with a 20 ps skew bound, from LVT buffers
(BUFx4 to BUFx16f), with wires priced on M5. The crossing target below needs
each tree's registers within about 20 ps. With the 30 ps bound of the
partition, which the top had up to commit 0300521, the top's core and half
trees spread their registers over about 36 ps each at the slow corner, and the
crossings read 57.6 ps; with 20 ps they read 39.5 ps.

* The top's own gates branch off after the first repeater, level with their
  middle, and not at the eighth points. Below its gate the top's core tree
  has six levels for 5,019 registers, while a partition's own tree takes about
  150 ps, and at equal depth the top's registers came out 137 ps after the
  partitions' (run record *Own clock trunk of the top*).
* The trunk's first net, from the first repeater to the second and to the
  top's branch driver, takes the tree's double-spacing rule. It runs 94 um
  up the M7 corridor east of the partitions, where signal wires take the
  tracks beside it and move with any change of the layout. In the first
  layout with the column's M7 straps they pushed it aside over two more vias,
  and the top's core insertion rose by 1.8 ps to 501.2 ps. With the rule it
  reads 495.9 ps. Given to every trunk net, the rule brought the partitions'
  clocks 14 ps earlier and the top's 4 ps, and the core skew across the
  hierarchy rose to 63.3 ps, over the target below (run record *Chip M8
  straps every 21.6 um*).
* Each partition's core driver and half gate stand side by side in the channel
  1.35 um above the partition's clock pins, with the half gate's enable
  register beside them. Nothing else hangs on those gates. The top's flops in
  the channels (the enable registers, the reset stages, ``cfg_epoch``) and the
  phase counter hang on the top's core tree like every other top register, and
  the root net carries the twenty gates alone.
* Each of the top's own gates stands at the centre of the registers and SRAMs
  that it clocks, with its enable register beside it. The ring gate stands at
  the ``ring_clk`` pin and drives only that pin.
* SRAM clock pins leave their clock nets while the trees are built, and each
  then gets a twin of the nearest leaf buffer of its clock, fed from the net
  one level above that leaf's branch, so that it is clocked about 20 ps ahead
  of its registers (*Hold repair*).
* The tree builder balances no gated branch against another. The top's half
  and quarter gates therefore get pad cells ahead of their clock pins, and the
  APB root after its mux, until the mean arrival of each clock at the slow
  corner meets the core clock's. Both roots carry the scan clock in shift mode,
  where the chains join APB and core registers.
* The top's core tree comes out of the tree builder with six to eight levels,
  as its sink set moves, while the partitions' trees stay as their views give
  them. The partitions' pipe input registers must come no later than 15 ps
  after the top's core mean (targets below). So before the divided branches
  are padded, the top's branch gets pad cells ahead of its buffer, until the
  top's core mean at the fast corner, where that budget binds, stands at most
  15 ps before the latest partition register. That register is read as the
  partition clock pin's arrival plus the view's clock tree latency
  (``max_clock_tree_path``) at the pin's slew. The first release run of 1.4
  had a six-level tree, no such pad, and the pipe input registers 17.0 ps after
  the mean at the fast corner.
* ``ring_clk`` is a forwarded clock in both modes: the quarter edges of the
  core clock in functional mode and the scan clock in shift mode, each through
  the ring gate, since ring_clk clocks the host DMA's ring port in both and no
  tester pin reads it. Between the ring gate and the pin stand only the port
  buffer and the cells that drive the pin. The ring data and credits count
  from ring_clk at the pin in functional mode, and in shift mode, where the
  tester takes every data port on the scan clock, from the scan clock's mean
  like the other ports. The sign-off wants a budget for each of them in shift
  mode, and the lock admits a budget against a pin only in the locked limits,
  whose ring entry is for functional mode. Up to release 1.3 the shift mode read
  ring_clk as data against the scan clock's mean, and the ring gate took 18
  pad cells to meet that check. They put ring_clk at its pin about 215 ps
  after the ring registers' clock at the slow corner, and the ring outputs
  then took 641 hold cells against it in functional mode.
* Inside a partition both trees are built to one latency target, the same in
  all eight copies, and the partition's SRAMs hang on twin leaf buffers too.
* The top's spare flops join the output of their clock's gate, or of the APB
  root mux, in the spare stage, so the tree builder takes each into that
  clock's leaf tree like a register (*Spare cells*), and ``make
  check-clocks-top`` counts them among the registers. In the release 1.4
  run (``make release`` on commit 4dcfa1c) the top's core insertion reads
  499.4 ps at the slow corner, within the target below, with 52.5 ps of core
  skew (SRAM twins included). The tree builder's result moves with the sink set: with the spare
  flops of release 1.3 the top's core tree had seven levels and 483.7 ps, on
  the development build of commit 0f6f79a eight levels and 506.2 ps, in the
  first release run of 1.4 six levels and 464.6 ps. A trial that kept the
  spare flops off the trees and hung each on its clock's nearest leaf buffer
  afterwards gave five levels and 90.1 ps of core skew, over the 80 ps limit,
  so it was not kept.

Insertion delay and skew at the slow corner, from ``make check-clocks-top``
and ``make check-crossings-top`` on the routed top of the trunk's commit (run
record *Own clock trunk of the top*):

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - figure
     - measured
     - limit
   * - core_clk insertion, top registers and partition registers
     - 464.5 and 451.8 ps
     - 595 ps
   * - half_clk and quarter_clk insertion, from the core pin
     - 484.7 and 456.3 ps
     - 714 ps
   * - ring_clk at its pin, from the core pin
     - 593.0 ps
     - 714 ps
   * - core skew in the top, in a partition
     - 37.1 and 10.7 ps
     - 80 ps
   * - half, quarter and APB skew in the top
     - 35.3, 14.2 and 1.5 ps
     - 80 ps
   * - half skew in a partition, its SRAM read clock included
     - 43.3 ps
     - 80 ps
   * - core skew across the hierarchy, slow and fast corner
     - 37.1 and 25.2 ps
     - 100 ps
   * - launch-to-capture skew between ratios, 49,361 pairs, slow and fast
     - 22.9 and 17.5 ps
     - 80 ps

The constraints set no separate slew limit on clock paths. The pipe ports count
their 420 ps from the mean clock arrival at the port registers, so insertion
delay cancels, and those registers must stay within the port-skew window of
that mean. Their hold delay sits in the partition (*Timing budgets*).

Targets of the tree, which the figures above and the run records measure
against:

* core_clk insertion at most 500 ps at the slow corner at both levels, under
  the 595 ps limit, so that the derates on the tree stay within what the
  hold budget between the levels allows for;
* each partition's pipe input registers no later than 15 ps after the mean
  late arrival of the top's own core registers, at both corners, for the same
  reason (``make check-clocks-top``);
* skew at most 60 ps within each level, SRAM clock pins and spare flops
  included, and across the hierarchy, against the limits of 80 and 100 ps;
* port registers within 5% of the period of their clock's mean (47 ps for
  core_clk) at every corner;
* launch-to-capture skew between ratios at most 40 ps, against 80 ps, so that
  no crossing needs hold cells for skew alone;
* no hold fix on any clock path.


Vt and sizing
=============

* Flops, clock gates, clock buffers and the root muxes use LVT.
* Logic is synthesized on LVT. SLVT is allowed where timing needs it, at most
  25% of the cells of each level. The first synthesis used 0.8% in the
  partition and 1.5% in the top.
* Synthesis keeps every register (no merging of constant or equal registers)
  so that the netlist can be checked against the RTL register by register.
* The always-enabled core drivers are kept from optimization so that every
  branch passes through the same cell type.
* Hold is fixed with the kit's delay cells, which no other step uses but the
  partition's pipe input buffers (*Timing budgets*), and on no clock path
  (*Clock tree*).


Physical design
===============

Spare cells
-----------

Both levels carry spare cells for a late functional fix on metal alone. The
flow inserts them as a stage of its own after global placement and scan
stitching, before electrical repair, the clock tree and the timing repairs
(``flow/spares.tcl``), in clusters on a regular grid over each level's rows.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - dgm_pipe
     - dgm_top
   * - cluster
     - 2 INVx2, 1 BUFx2, 2 NAND2x1, 2 NOR2x1, 1 XOR2x1, 1 XNOR2x1, 1 AOI22x1, 1 OAI22x1, 1 AO22x1, 2 SDFHx1 and a TIELOx1 (15 cells, 7.7 um of row)
     - 1 INVx2, 1 BUFx2, 2 NAND2x1, 1 NOR2x1, 1 XOR2x1, 1 AOI22x1, 1 OAI22x1, 1 AO22x1, 1 SDFHx1 and a TIELOx1 (11 cells; 13 until release 1.2), or a second SDFHx1 in place of one NAND2x1 where two clocks need a flop, and a third SDFHx1 added where a third does
   * - grid
     - 7 columns by 3 rows over the rows west of the SRAMs (13.5 by 12.7 um), 21 clusters
     - 16 along the port buffers' strip (21.6 um), each one column of cells next to the partitions, 4 in each of the 8 channels north of the partitions (30.1 um), 4 columns by 24 rows east of the partitions (16.8 by 14.4 um), 144 clusters
   * - spares
     - 294, 1.86% of the placed cells (15,801 with the spares, release 1.2)
     - 1,441 (1,728 until release 1.2, 2.79% of 62,046, which became 3.44% once release 1.3's layout had 11,900 fewer hold cells)
   * - flop clocks
     - one flop on ``core_clk`` and one on ``half_clk``, at the ports, ahead of the tree
     - the output of the top's core, half or quarter gate or of the APB root mux, chosen per cluster from the placed registers

All cells are LVT. A grid point that falls on a macro, its halo or a placement
blockage moves sideways to the nearest free row position, and a point that
lands within 6 um of one already taken is dropped. The partition's grid ends
west of the SRAMs, so that no cluster stands in front of their pins. The cells
of a cluster are dropped in four short rows about the point, legalized with the
logic, and then held (FIRM), because in the top's crowded port strip later
legalization had scattered a cluster over 13 um. In that strip a cluster is one
column of cells next to the partitions, since clusters held in its middle
pushed the pipe ports' buffers and delay cells off their rows.

Every input of a spare is tied low through the cluster's own TIELOx1, and every
output is left open. The flops take D, SI and SE from the tie. They are of the
design's own type, a scan flop without reset (synchronous reset comes through
the logic ahead of D, as in every register of the design), and they stay off
the scan chains because the chains are stitched before the spares exist. The
gates, the ties and the tie nets are marked dont_touch, so that repair neither
removes, resizes nor buffers them. The flops are left free because the tree
builder must connect them to the tree (a dont_touch flop stops it). A spare
flop therefore runs from reset on its clock, with D low. The spares draw
leakage only and add about one point of utilization to the partition (44 um2),
after the floorplan, whose starting utilization stays as it was.

We take 20 um as the reach of a fix. Every logic cell of a level (taps, end
caps, fill and the spares left out) must lie within 20 um, Manhattan from its
center to the farthest member, of a cluster that holds every spare master of
the level and every class that late fixes take (inverter, buffer, NAND2, NOR2,
XOR or XNOR, AOI or OAI, an AO22 as the mux, scan flop). The grid leaves at
most 13.2 um in the partition and 17.1 um east of the top's partitions from a
cell to the nearest grid point, to which the cluster's extent (about 1.3 um)
and legalization add. The final layouts of release 1.2 read 16.85 um and
18.12 um. ``checks/spares.py`` measures coverage, share (1% to 3%
of the placed cells, taps and fill aside, spares included) and that every spare
is tied and open, with every spare flop clocked, on the released layouts in
``make signoff``, and writes the spare map of the hand-off.

A new register must also find a free spare flop on its own clock within the
same 20 um, center to center, because no metal-only change moves a clock pin
(*Metal-only ECO*). In the partition every cluster has a flop on each of its
two clocks. The top has four clocks, and on the layout of release 1.3 (the
release build of c2203db) its registers lie as follows. The partitions are
macros and are not counted, and the ring gate drives only the ``ring_clk`` pin.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 22 20

   * - clock
     - root
     - registers
     - extent, x and y (um)
     - nearest spare flop in release 1.3
   * - core_clk
     - ``u_core_top_gate``
     - 5,011 (4,771 east of the partitions, 240 in the channels)
     - 5.6 to 181.2, 7.7 to 309.8
     - 16.47 um at worst, 7.29 um median
   * - half_clk
     - ``u_half_top_gate``
     - 2,835 (2,765 east, 70 in the channels)
     - 46.0 to 191.5, 47.7 to 313.3
     - none on its clock (15.39 um to a core one)
   * - quarter_clk
     - ``u_quarter_top_gate``
     - 330, east
     - 136.8 to 191.3, 31.2 to 241.0
     - none on its clock (14.74 um)
   * - apb_clk
     - ``u_apb_mux``
     - 71, at the south edge
     - 127.3 to 137.9, 0.7 to 9.6
     - none on its clock (11.93 um)

Core and half registers fill the same area east of the partitions, so one
flop a cluster cannot serve both. Alone, the clocks need 58, 41, 11 and 1 grid
points for a greedy cover of their registers at 20 um, and a greedy split of
the 144 clusters, one flop each, left 479 core and 277 half registers out of
reach. The other way, a stated move of a spare flop's clock pin to a leaf net
of another clock, costs no cell. Each fix would then cut and route a clock net
on M1 to M5 beside a leaf of about 30 sinks that the tree builder balanced,
and the clock, crossing and flat timing checks would judge a tree that the
flow never built.
We therefore put spare flops on every tree of the top. The cost is one NAND2x1
in each cluster that serves two clocks. Clock power does not decide between
the two. From the typical Liberty we estimate about 0.9 fJ a cycle at a spare
flop's clock pin (0.63 fJ internal and 0.49 fF of pin), which is 1 uW on
core_clk, and about 0.13 mW for all spare flops of the top, in release 1.3 as
with this rule.

The spare stage chooses the flops' clocks from the registers' places after
global placement (``spare_flop_reach`` in the top's settings):

* The clocks choose in the order of their register count, fewest first, since
  fewer grid points can serve them.
* A clock takes a grid point at a time, the one within 17 um of the most of its
  registers that no point of that clock covers yet, until none is left. The 3 um
  below the reach leave room for legalization, timing repair and the cluster's
  extent.
* A point holds at most two flops, and its second flop takes the place of one
  of its two NAND2x1, so the cluster keeps ten spares. Where a clock's
  registers have no other point left within reach, a point takes a third flop,
  which is added, so that the cluster keeps a cell of every master. The top's
  ring port reset stage, a lone core register among quarter and half registers,
  needed one in release 1.6.
* A point that no clock takes gets its flop on the clock with the most
  registers within 17 um, or else on core_clk. Registers in the channels can
  move several microns after this stage, and such a flop gives them a second
  spare within reach.
* Global placement leaves some registers on a partition or on its halo, and
  legalization then moves them into the rows of the nearest channel. Such a
  register counts at the nearest free place instead. In the first release run
  of 1.4, which lacked this rule, one crossbar register ended 31.70 um from a
  half spare flop. On the next layout the rule moved 11 registers.
* Each flop's clock pin joins the output of its gate (the APB root mux for
  apb_clk), so the tree builder hangs it on that clock's leaf tree
  (*Clock tree*).

In the release 1.6 run (``make release`` on commit 395623b),
``make check-spares-top`` reads the top's spares as below. Of the 144
clusters, 30 hold two flops and one three. The top has 1,441 spares, 2.91% of
49,550 placed cells as the check counts them, and every logic cell lies within
18.04 um of a whole cluster.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - clock
     - spare flops
     - registers
     - worst distance
     - median distance
   * - core_clk
     - 107
     - 5,014
     - 17.39 um
     - 7.67 um
   * - half_clk
     - 52
     - 2,835
     - 16.79 um
     - 7.72 um
   * - quarter_clk
     - 14
     - 330
     - 17.20 um
     - 6.18 um
   * - apb_clk
     - 3
     - 71
     - 16.96 um
     - 5.67 um

``checks/spares.py`` traces the clock pin of every register and free spare flop
back through buffers to its root and fails when a register lies more than 20 um
from a free spare flop on its clock, or when a register or a spare flop reaches
none of the level's roots. ``make signoff`` runs it on both levels, where the
partition's roots are its two clock ports.

Metal-only ECO
--------------

A functional change after tape-out is made on the released routed database
without new base layers. The change is a patch to the RTL (and to the testbench
where the test changes) under ``eco/``, and the frozen RTL and flow stay as they
are. ``make eco-rehearsal`` runs these steps for each level, each saved as a
stage under ``build/eco/LEVEL``:

#. Apply the patches to a copy of ``rtl/``, ``tb/`` and ``model/``.
#. Synthesize the patched RTL with the level's own synthesis script. That
   netlist is the reference of the rehearsal's equivalence check.
#. Find the changed registers. Each register's next-state function in the
   patched netlist is compared with the D input of the same register in the
   released layout, by 65,536 random patterns on the register outputs, ports
   and macro outputs, a quarter of them with bits at odds of 1/16 and a
   quarter at 15/16, so that compares against sparse constants and between
   registers come true. A register that only the patched netlist has is new,
   and one that reads a new register has changed.
#. Cut each changed cone at nets that the layout already computes (equal
   signature, or its complement), and write what is left as a small patch
   module. A net that is 1, or 0, on fewer than 64 patterns (a wide compare)
   is told apart from others by too few patterns, so it is never matched and
   never taken as a constant, and a register whose D is such a net is listed
   as undecided. The patterns only propose the patch. The sign-off's
   equivalence checks of the rehearsed netlist against the patched netlist and
   the patched RTL decide, and a rehearsal that they do not prove is not used.
   Where a changed register's new next state only adds ones to its old D (or
   only removes some), and the difference is the AND of at most four nets that
   the layout has, the old D net is kept and that term is ORed in (or its
   complement ANDed). A read multiplexer that gains one source then costs two
   to four spare gates instead of its rebuilt cone.
#. Synthesize the patch onto the spare masters alone, every other master
   barred.
#. Give each register's cone a point of its own: a changed register's place,
   or for a new register the mean place of the drivers of the nets that its
   cone reads, because a new register of another clock sits with the logic
   that feeds it, far from the register block that reads it. A patch cell
   takes the mean point of the registers whose cones hold it. Each new
   register takes the nearest free spare flop whose clock comes from the same
   port or gate, and the patch cells of each master take their spares by a
   matching that keeps the farthest one as near its point as can be. An
   inverter that would lie beyond 40 um may take a left-over NAND2 or NOR2
   with both inputs on its net, and a NAND2 or NOR2 a left-over AOI22 or
   OAI22 with its B pair on the nets of its A pair, after the patch's own
   AOI22 and OAI22 have taken theirs. The spare flop takes the register's name, so that the equivalence check pairs
   the two. Of the nets that carry a patch input, the one driven nearest to
   the point of the cones that read it is taken. No cell is added, moved or
   removed, and the old cone of a changed register stays in place. The stage
   stops with the master named when a master runs out, with the clock named
   when no spare flop is left on it, and with the spare named when one lies
   more than 40 um from its point.
#. Where a change reads a port that has no minimum input delay past the hold
   cells that the base has on that path, the register's D takes spare buffers
   or XOR2 (B on the tie) in series, as many as the level's ``ECO_DELAY``
   setting names with its reason, the nearest to its flop. The flat timing
   check shows whether they are enough.
#. In the router's database, apply the edits.
#. In a session of its own read from that DEF, turn every other net's wiring
   into fixed special wiring of the same shapes, route only the changed nets
   on M1 to M5, and splice their wiring back into the patched DEF. Every other
   wire is held exactly. With M2 as the lowest layer three end-of-line faults
   were left between two patch nets at a spare's pins, which M1 cleared.
#. Write the database, netlist, GDS, parasitics and (for the partition) the
   timing views, one corner a session.

A metal-only change may touch M1 to M5 and V1 to V4. Every net whose pins
change is routed again whole, and a patch input that taps a long net (a reset
or a select tree) takes that net's M5 wiring with it, so M5 and V4 are among
the layers a change needs. Of the layout nets that carry a patch input, one
without wiring above M5 is taken where there is one. V0, M6 to M9, V5 to V9,
the cells and the fill stay as released, and the rehearsal's sign-off holds
them under ``[frozen]`` with ``base_layers``, ``pins``, ``pin_order`` and
``outline``. The run record lists, from a compare of the GDS layer by layer,
which of the allowed layers a change touched.

A spare flop that joins a fix runs on its clock from reset. It has no reset
pin, so the fix must give it its reset value through its D logic, like every
register of the design. A new register takes the nearest free spare flop whose
clock comes from the same port, gate or root mux, and no fix moves a clock
pin. In the partition every cluster holds a flop on each clock, and at the top
every register of each of the four clocks has a free spare flop of its clock
within 20 um (*Spare cells*). A fix that needs more flops on one clock than
stand near its change takes them from farther clusters, up to the 40 um at
which the stage stops. The rule covers each register once, so a clock with few
registers has few spare flops: apb_clk has three in the whole top and
quarter_clk fourteen. A fix that needs four new APB registers, or more quarter
registers than stand within 40 um of the ring port's change, cannot be made on
metal, and the stage stops and names the clock when none of its spare flops is
left.

Spare flops stay off the scan chains. The chains are stitched after global
placement, before the spares exist, and joining the spares would move the spare
stage ahead of stitching, put every spare flop's SE on the scan enable tree and
its QN on the next SI, and lengthen each top chain by about 22 flops. The block
delivers no test patterns (capture mode is not timed), so the gain would come
only with a later pattern set. A fix that uses a spare flop loses scan for that
register. Its SE and SI stay tied low, so in shift mode it keeps loading D, it
can be neither loaded nor read through the chains, and in capture it is an
unknown state that a later pattern set must mask. Scan coverage of the fixed
logic stays lost until the next base-layer revision. The chains of the base
stay as they are, so its patterns need no new chain order.

Each rehearsal change is at least ten gates and uses at least one spare flop.
The changes are stated in ``eco/README`` and are not part of the released
function. The partition's is that of release 1.2. The top's has grown from the
access fault flag of release 1.2 to a new register on each of the core, half,
quarter and APB clocks. The top's rehearsal reads the rehearsed partition's views
and GDS, so that both are signed off together, as a chip takes them. Each
rehearsal is signed off with a configuration of its own, which holds the
level's locked limits and ``[frozen]``, and the flat timing, clocks and
crossings checks run on the rehearsed top. The clocks check finds each new
register under the clocks of the root that its spare flop hangs on, and the
crossings check lists the pairs of each new register and requires at least
one for a register of a divided clock. ``checks/spares.py`` judges released
layouts only, since a rehearsal has used some of its spares.


Verification plan
=================

The specification and the reference model come first. The self-checking
top-level testbench is written from this specification by an engineer other
than the RTL's author, and it checks every digest on the host link, every
register read and every credit against the model. It has eleven runs, and four
checks of our own cover what the bench does not see at the ports. The cases
of *Oryx-DGM design review* name the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - run or check
     - covers
   * - ``workload``
     - shared keys on all pipes for the filter figure, then unique traffic on pipes 0 to 3, each sending its own type in groups of eight with timestamps 10, 30, 20, 40, 50, 70, 60, 80, for the link figure, and the activity for power analysis
   * - ``one_pipe_rate``
     - one and two pipes at full unique rate, two pipes with shared keys, one pipe at one unique record per 3 core cycles with the pin-to-link latency
   * - ``cache_window``
     - long-lived keys on a quiet pipe, re-reported once per window
   * - ``filter_stale_set``
     - sets idle for 1,000 to over 4,096 epochs, then new and old keys, and in every set a lookup decided at the edge of a staleness step, whose key must be dropped when another pipe sends it again
   * - ``reset_core``
     - core reset alone in mid-traffic with ring 2 out of credits, keys of just before the reset sent again, and 133 reads of WINDOW with a core reset falling 8 to 26 core cycles after the setup phase and 16 to 64 core cycles long, each returning the value held before the reset, and 20 reads set up after the core reset has taken hold, each waiting and returning the default
   * - ``reset_apb``
     - APB reset alone, cutting a write at each point of its handshake, and an access right after
   * - ``reset_link``
     - scan shift of random data left into a link reset, link resets in mid-traffic, each reset alone at random points, and an APB reset of 5 APB cycles followed 0.2 to 28.5 ns after its release by a core reset, with the DMA holding 8 beats a ring (30 gaps, the credits kept) and with ring 2 cut inside a batch (8 gaps, one closing beat), and 6 link resets with the APB pin released first and a write set up as it rises, which completes only after the core reset on its own acknowledge
   * - ``reset_minimum``
     - a core reset at its minimum length in each of 48 cycles of an APB write, link resets at the minimum overlap
   * - ``ring``
     - interleaved and wrapping timestamps, batch timeout, eighth digest at the timeout edge, timeout off, a ring out of credits
   * - ``apb_map``
     - reset values, field widths, byte strobes, slave errors, read-only registers, window 0, the hash examples, writes during traffic
   * - ``collisions``
     - directed cases where requests meet, each against the outcome that *Oryx-DGM ports and registers* states: one key from two pipes in one cycle (round-robin pointer and age), a digest at its batch's timeout edge and one a half edge later, the eighth digest at that edge, a timeout and a full batch closing at one half edge, a credit returned at the edge that takes a beat, a write of a type's offsets while records of that type arrive in every cycle, APB wait states after the APB reset and back to back, pause and the first record around a core reset, an APB write held over a core reset, the first epoch after a core reset
   * - tests/phase
     - four-state run of the clock and reset unit and the top: half, quarter and ring edges after every reset and after scan exit, smallest ring_clk period, no unknown ``pipe_pause``, ``ring_valid``, ``ring_id``, ``apb_pready`` or ``apb_pslverr`` after reset
   * - tests/latency
     - pin to filter decision on every pipe, against 18 core cycles
   * - tests/filter
     - the filter with its gearboxes against the repeat rule in lookup order, the same set in consecutive cycles, stale sets, window changes
   * - tests/pipe
     - the partition alone with ``RKC_ENTRIES`` at 16 and at 24, every digest at its head port in all 128 bits against the digest and cache rules, pipe and last at 0 (the top overwrites both), the pause after 131 records into an empty partition, back-to-back pops on ``next_valid``, repeats at distances 15 to 25, long epoch gaps and small windows, and ten core resets

Beside these, our own scripts on the final layouts cover the scan shift
through every chain (``make check-scan-pipe check-scan-top``), insertion
delay and skew (``make check-clocks-top``), launch-to-capture skew between
ratios (``make check-crossings-top``), flat timing across the hierarchy in both
modes at both corners (``make check-flat``), the SLVT share and utilization
(``make check-slvt``), and the floorplan and scan targets. Each of these
checks but the flat timing, which has failed on a real layout, and the phase,
latency, filter and partition runs must fail on a damaged input planted in a
copy of the checkout (``make faults``). The sign-off configurations plant ten
of these faults in the partition and eight in the top. The sign-off command runs the bench on the RTL and the
netlists, coverage and mutants. The runs and
their figures are in the run records.


RTL freeze
==========

The RTL is frozen at commit 06c1d82, the last one to change ``rtl/``, which
mended the resets of release 1.5. The outline was fixed at the first freeze,
commit b7622b8, and the mends left it as it was.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - outline
     - size
     - derivation
   * - partition ``dgm_pipe``
     - 120.528 x 38.61 um
     - 54% start utilization of the first synthesis, height from the SRAM and its sliver (53.87% at the floorplan, from the frozen RTL's slightly smaller netlist)
   * - die ``dgm_top``
     - 192.24 x 345.6 um
     - height from eight partitions one every 43.2 um, width from the 1.8 aspect ratio on the 0.432 um grid (1.798)
   * - die area
     - 66,438.1 um²
     -

The top's own cells and SRAMs take the strip east of the column, the channels
and the port buffer strip, 73% of the whole core with the partitions counted
as macros. After the freeze an RTL change needs a reason from a report, a
review or a failing test, and its commit names it.
