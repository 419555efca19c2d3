============================
Oryx-DGM ports and registers
============================

The merger has eight pipe ports on its west edge, the host link on its east
edge, and APB4, clocks, resets and scan on its south edge. Every synchronous
port is sampled and launched on rising edges. Clocking and the resets inside
the block are in *Oryx-DGM digest merger specification* (sections Clocking and
Resets), and the minimum length of each reset in its section Minimum lengths.


Ports
=====

Budgets are the external share of the period. Pipe, APB and scan budgets count
from the mean clock arrival at the port registers, and host link budgets from
ring_clk at its pin. Every minimum (hold) delay is 0. In shift mode every
functional port is held to 2.0 ns against scan_clk.

West edge, for each pipe k from 0 (south) to 7:

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 16 32

   * - port
     - dir
     - bits
     - clock
     - budget
     - meaning
   * - ``pipe<k>_data``
     - in
     - 256
     - core_clk
     - 420 ps in
     - record
   * - ``pipe<k>_valid``
     - in
     - 1
     - core_clk
     - 420 ps in
     - record present
   * - ``pipe<k>_pause``
     - out
     - 1
     - core_clk
     - 420 ps out
     - registered, 1 asks the pipe to stop

East edge:

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 16 32

   * - port
     - dir
     - bits
     - clock
     - budget
     - meaning
   * - ``ring_clk``
     - out
     - 1
     -
     -
     - forwarded quarter clock, 3764.706 ps, high 470.588 ps
   * - ``ring_data``
     - out
     - 256
     - ring_clk
     - 1.70 ns out
     - beat, two digests
   * - ``ring_valid``
     - out
     - 1
     - ring_clk
     - 1.70 ns out
     - beat present
   * - ``ring_id``
     - out
     - 2
     - ring_clk
     - 1.70 ns out
     - ring of the beat, equal to the digest type
   * - ``ring_credit``
     - in
     - 4
     - ring_clk
     - 1.50 ns in
     - bit r returns one credit of ring r

South edge:

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 14 16 24

   * - port
     - dir
     - bits
     - clock
     - budget
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - 941.176 ps
   * - ``core_rst_n``
     - in
     - 1
     - none
     -
     - core reset, low active
   * - ``apb_pclk``
     - in
     - 1
     -
     -
     - 10 ns
   * - ``apb_presetn``
     - in
     - 1
     - none
     -
     - APB reset, low active
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb_clk
     - 5.0 ns in
     - APB4
   * - ``apb_paddr``
     - in
     - 12
     - apb_clk
     - 5.0 ns in
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - apb_clk
     - 5.0 ns in
     -
   * - ``apb_pstrb``
     - in
     - 4
     - apb_clk
     - 5.0 ns in
     - byte lanes of a write
   * - ``apb_pprot``
     - in
     - 3
     - apb_clk
     - 5.0 ns in
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - apb_clk
     - 5.0 ns out
     -
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - apb_clk
     - 5.0 ns out
     -
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - 10 ns, shift only
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - static
     -
     - 0 in func, 1 in shift
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - 2.0 ns in
     - chain k input, held in func
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - 2.0 ns out
     - chain k output

Partition ports
---------------

``dgm_pipe`` is hardened on its own, with ``RKC_ENTRIES`` fixed inside it at
24 (range 16 to 24, no override at instantiation). Its budgets leave the top
the long wires down the column. The clock pins are driven by an ICGx4 at the
tap, the pipe inputs by a BUFx4 and the other inputs by a BUFx2, and every
output carries 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 18 32

   * - port
     - dir
     - clock
     - budget
     - meaning
   * - ``core_clk``, ``half_clk``
     - in
     -
     -
     - from the partition's tap (core driver and half gate)
   * - ``core_rst``, ``half_rst``
     - in
     - core_clk
     - 300 ps in
     - high active, from stage flops at the tap
   * - ``pipe_data[255:0]``, ``pipe_valid``
     - in
     - core_clk
     - 440 ps in
     - as the die pins, plus the top's port buffer
   * - ``pipe_pause``
     - out
     - core_clk
     - 440 ps out
     - as the die pin, plus the top's port buffer
   * - ``head_valid``, ``next_valid``, ``head_digest[127:0]``
     - out
     - half_clk
     - 1500 ps out
     - registered output buffer state
   * - ``head_pop``
     - in
     - half_clk
     - 900 ps in
     - from the allocator's grant register
   * - ``cfg_key_offset[19:0]``, ``cfg_ts_offset[19:0]``, ``cfg_window[9:0]``
     - in
     - core_clk
     - 470 ps in
     - type t at bits [5t+4:5t], from the configuration registers
   * - ``cfg_epoch[11:0]``
     - in
     - core_clk
     - 470 ps in
     - epoch, registered per partition at its tap
   * - ``scan_en``
     - in
     - static
     -
     -
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - core_clk
     - 470 ps in and out
     - four chains, 2.0 ns against scan_clk in shift

``half_rst`` equals ``core_rst``. ``half_clk`` passes every core edge while
``half_rst`` is 1, and every second core edge after, from the second edge
after the last reset edge.

At a half edge with ``head_pop`` at 1 the head is consumed and the next entry,
or a new one, becomes the head at that edge. The allocator may grant one input
on consecutive half edges when ``next_valid`` was 1 at the grant decision.
The partition registers every ``cfg_*`` input, the offsets after a select by
the record's type. A record on ``pipe_data`` in the cycle that ends with edge n
uses the ``cfg_key_offset`` and ``cfg_ts_offset`` of that cycle, and the
``cfg_epoch`` and ``cfg_window`` of the cycle after edge n.


Pipe port
=========

A record is accepted at every core edge at which ``pipe<k>_valid`` is 1 and the
partition is not in reset, and ``pipe<k>_data`` is taken at the same edge.

``pipe<k>_pause`` comes from a register. The pipe must drive ``pipe<k>_valid``
to 0 in every cycle that begins with an edge at which it sampled
``pipe<k>_pause`` at 1. A record launched before the pipe saw the pause can
still arrive, so at most one record is accepted after ``pipe<k>_pause`` rises.

.. list-table::
   :header-rows: 1
   :widths: 14 24 28 34

   * - core edge
     - ``pipe_pause`` after it
     - pipe sampled at this edge
     - record accepted at this edge
   * - n
     - 1 (rises)
     - 0
     - allowed
   * - n+1
     - 1
     - 1
     - allowed, the last one
   * - n+2
     - 1
     - 1
     - none

The partition keeps room for that record. No accepted record is ever dropped
for lack of room, only by the repeat rule or by a core reset.

``pipe<k>_pause`` rises at the edge after the one at which the partition's
queue level (digests written less digests moved to its output buffer) reaches
123, which with no pops is the edge that takes the 130th record into an empty
partition. The queue holds 128 digests and three more in its output buffer, so
an empty partition without pops takes 131 records and loses none.

Let edge 1 be the first core edge that samples ``core_rst_n`` at a new level.
The partition is in reset from edge 5 after the pin falls through edge 4 after
it rises, one edge later if the first sample is metastable. ``pipe<k>_pause``
rises at edge 5 after the pin falls and falls at edge 5 after it rises. The
pipe samples it at 0 at edge 6, so the first record can be accepted at edge 7.


Input record
============

Byte j of the record is ``pipe_data[8j+7:8j]``, for j from 0 to 31. The type is
``pipe_data[1:0]``. Each type t has a key offset and a timestamp offset (5 bits
each, registers ``TYPE_OFFSETS[t]``).

* Key byte i, for i from 0 to 7, is record byte (key offset + i) mod 32, and
  goes to ``key[8i+7:8i]``.
* Timestamp byte i, for i from 0 to 3, is record byte (timestamp offset + i)
  mod 32, and goes to ``timestamp[8i+7:8i]``.

Examples:

.. list-table::
   :header-rows: 1
   :widths: 18 18 32 32

   * - key offset
     - ts offset
     - key
     - timestamp
   * - 8 (reset)
     - 4 (reset)
     - ``pipe_data[127:64]``
     - ``pipe_data[63:32]``
   * - 30
     - 28
     - ``{pipe_data[47:0], pipe_data[255:240]}``
     - ``pipe_data[255:224]``
   * - 0
     - 0
     - ``pipe_data[63:0]``, including the type bits
     - ``pipe_data[31:0]``


Hash
====

The key is a polynomial over GF(2), with ``key[i]`` the coefficient of x^i for
i from 0 to 63. Its remainder R modulo P(x) = x^32 + 0x1EDC6F41 (the CRC-32C
polynomial) is taken with no initial value, no reflection and no final
inversion. The filter index is ``R[6:0]`` and the signature is ``R[25:7]``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 30

   * - key
     - R
     - index
     - signature
   * - 0x0123456789ABCDEF
     - 0x9394C888
     - 8
     - 0x72991
   * - 0x0000000100000000
     - 0x1EDC6F41
     - 65
     - 0x5B8DE
   * - 0xFFFFFFFFFFFFFFFF
     - 0xE3D2E612
     - 18
     - 0x7A5CC
   * - 0x00000000DEADBEEF
     - 0xDEADBEEF
     - 111
     - 0x55B7D

A key with no bit above x^31 is its own remainder, as the last example shows.


Digest
======

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - bits
     - field
     - filled by
   * - [127:64]
     - key
     - partition
   * - [63:32]
     - timestamp
     - partition
   * - [31:13]
     - signature
     - partition
   * - [12:6]
     - index
     - partition
   * - [5:3]
     - pipe
     - crossbar, from its input number
   * - [2:1]
     - type
     - partition
   * - [0]
     - last
     - batch builder, 1 on the final digest of a batch

The partition leaves pipe and last at 0.


Repeat rule
===========

Epochs
------

The epoch E is a 12-bit counter in the core domain, with a cycle count beside
it. A core reset sets both to 0, and they stay 0 through the last reset edge
(edge 4 after the first edge that samples ``core_rst_n`` high). At every later
core edge the count goes up by one, unless it was already at or above
``EPOCH_CYCLES`` before the edge. In that case E advances by one (mod 4096) and
the count returns to 0. With a constant register this is one epoch every
``EPOCH_CYCLES`` + 1 core cycles, and the first record that sees E = 1 (now_c,
Epoch views) is the one taken at edge ``EPOCH_CYCLES`` + 6 in that count. A
staleness step happens in every core cycle in which E advances to a value
whose low 10 bits are 0, which is once every 1,024 epochs.

The window W is ``WINDOW`` (0 to 1,023 epochs). The age of a stamp s at epoch
now is (now - s) mod 4096, and the stamp is inside the window when that age is
less than W. With W at 0 nothing is inside the window and every record is
reported.

Cache
-----

Each pipe has its own cache of ``RKC_ENTRIES`` (24) entries, each holding a
key, a 12-bit stamp and a 2-bit staleness counter, replaced oldest first. The
cache decides with its own view of the epoch, now_c, and of the window (Epoch
views). Seen at the ports, the rule is:

* A record is a cache repeat when one of the last ``RKC_ENTRIES`` records of
  its pipe that passed the cache has the same key and now_c(record) -
  now_c(earlier) < W, counted on the unwrapped epoch line and with the W that
  the record sees. The record directly ahead counts too.
* A repeat is dropped and changes nothing. Every other record passes, and its
  key takes the oldest entry with stamp now_c.
* The cache is empty after a core reset.

The 12-bit stamps do not spoil the rule. An entry's counter steps, saturating
at 2, one edge after the cache's view takes a value whose low ten bits are 0,
and a write sets it to 0 and wins over a step at the same edge. An entry
therefore reads as empty from between 1,025 and 2,049 epochs after its write,
before its age can wrap, and W is at most 1,023. When a record passes, an older
entry with the same expired key is emptied, which cannot be seen at the ports.

Filter
------

The filter has 128 sets of 8 ways. A way holds a key, a valid bit, the pipe
and a 12-bit stamp. Each set has a 3-bit FIFO pointer and a 2-bit staleness
counter in flops, and the counter is 2 after reset. A counter steps, saturating
at 2, in every core cycle in which the epoch advances to a value whose low ten
bits are 0, and a lookup sets it to the number of such steps after its own
now_f, so a set is stale when two or more multiples of 1,024 have been reached
since the now_f of its last lookup. A lookup in the first cycle of an epoch
whose low ten bits are 0 also counts the step to its own now_f, which makes the
set stale 1,024 epochs earlier. The ports cannot see this, because every stamp
in the set is then at least 1,024 epochs old. A lookup of digest d uses set
d.index at the filter's view of the epoch, now_f.

* If the set's counter is 2, every way counts as invalid.
* A way is live when it is valid and its stamp is inside the window at now_f.
* The lookup hits when a live way holds d.key. A hit drops the digest.
* On a miss the digest is unique and goes on to the batch builder.
* Every lookup writes its set back. Ways that are not live are written invalid.
  On a miss, d.key, d.pipe and now_f go into the way named by the pointer, which
  is set valid, and the pointer advances. The set's counter is cleared.
* A hit does not renew the stamp of the way that hit.

There is one lookup per core cycle, and each lookup sees every earlier lookup's
write-back, including the one in the cycle before.

Reported records
----------------

A record is reported on the host link exactly when it passes its pipe's cache
and then misses in the filter. Because neither a repeat nor a hit renews a
stamp, a key that keeps arriving is reported once per window.

The 12-bit stamps and the staleness counters together make the filter's
window exact. A way is live exactly when fewer than W epochs have passed since
its stamp on the unwrapped time line. A set's counter reaches 2 between 1,024
and 2,048 epochs after the set's last lookup. By then every stamp in the set is
outside any window, and no age has wrapped yet.

Capacity limits what the rule can remember, and the model must keep the same
structures:

* A cache holds the keys of the last ``RKC_ENTRIES`` records of its pipe that
  passed. A key pushed out is no longer a cache repeat.
* A set holds 8 ways. A miss in a set whose 8 ways are all live replaces the
  oldest, whose key is then reported again on its next arrival.
* Ways found outside the window are cleared by the lookup, so a later increase
  of W does not bring them back, while ways not yet looked at do come back.

Epoch views
-----------

Both decisions read the top's epoch counter E, and the staleness steps follow
the same view.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - value
   * - now_c
     - E during the core cycle in which the record is on ``pipe<k>_data``,
       that is the cycle that ends with the edge that takes it. The record
       uses the ``TYPE_OFFSETS`` held in that same cycle and the ``WINDOW``
       held in the next one.
   * - now_f
     - E during the core cycle that ends with the edge at which the filter
       takes the digest from its input gearbox (the lookup edge), two core
       edges before the decision register. The filter uses the ``WINDOW``
       held in that same cycle.

Without contention the lookup edge comes 10 or 11 core edges after the edge
that takes the record, and any wait in a queue adds to that. If the epoch
advances in between, the two decisions see different epochs. A record can then
pass its cache at the end of a window and still hit the filter's way, which
was stamped a little later, so that key goes unreported until its next window.


Host link
=========

Batches
-------

Unique digests are sorted by type, and type r goes to ring r. Each type has two
batch buffers of eight digests. A batch opens with its first digest and closes
when it holds eight, or partial at the Nth half edge after the edge that took
its first digest, N being ``BATCH_TIMEOUT``. A digest of that type taken at the
closing edge joins the batch. With ``BATCH_TIMEOUT`` at 0 a batch closes only
when full. The builder takes at most one digest per half edge, from a single
input in filter order.

A digest whose type has no open batch and both buffers closed and not yet read
out of the payload memory waits at that input, and every type waits behind it.

Within a batch the digests are sent in order of the signed 32-bit difference
(ts - ts_first), where ts_first is the timestamp of the digest that arrived
first in the batch. Equal differences keep their arrival order. The order is
the true time order, also across the wrap of the 32-bit timestamp, whenever
the timestamps of one batch lie within 2^31 - 1 of each other on the unwrapped
time line. Beyond that spread the rule still fixes the order.

Example, in arrival order: 0xFFFFFFF0 (first), 0x00000010, 0xFFFFFFE0,
0x00000010. The differences are 0, +0x20, -0x10 and +0x20, so the batch is
sent as 0xFFFFFFE0, 0xFFFFFFF0, then the two 0x00000010 in arrival order.

Beats
-----

A beat is taken by the DMA at every ring_clk rising edge at which
``ring_valid`` is 1. For a batch of n digests d0 to d(n-1) in sorted order,
beat b carries d(2b) in ``ring_data[127:0]`` and d(2b+1) in
``ring_data[255:128]``, and ``ring_id`` is the type. When n is odd the upper
half of the last beat is all zeros. The last bit is 1 on d(n-1) only, so the
host finds the end of every batch, full or partial. ``ring_data`` and
``ring_id`` carry no meaning while ``ring_valid`` is 0.

Ordering
--------

* Closed batches are sent in the order in which they closed. Batches that close
  at the same half edge are sent in type order, lowest first.
* Between the first and the last beat of a batch no beat of another batch is
  sent. There can be idle edges inside a batch, for example while its ring
  waits for a credit, and every ring then waits.

Credits
-------

Each ring has a credit counter in the block, set to 16 by a link reset and by
nothing else. A beat on ring r needs a credit and takes one. ``ring_credit[r]``
at 1 at a ring_clk edge returns one credit of ring r. A beat and a credit
return on the same ring at the same edge both count.

Let B_r(e) be the number of beats on ring r that the DMA has taken up to and
including edge e, and C_r(e) the number of credits returned on ring r up to and
including edge e, both since the last link reset. The block keeps
B_r(e) <= 16 + C_r(e - 2) at every edge, so a credit returned at edge e can pay
for a beat taken at edge e + 2 at the earliest. When a beat is ready the block
sends it at the first edge that rule allows. The credits therefore hold back
no beat on a ring as long as the DMA returns each credit within 14 edges of
taking the beat. The DMA must never return more credits than it has taken
beats.

Closing beat
------------

A core reset alone keeps the credit counters. A beat counts as taken at the
first ring_clk edge after its launch. If the DMA had taken some beats of a
batch on ring r but not its last when a core reset came, ring r owes one
closing beat. An owed closing beat is sent at the first ring_clk edge at which
its ring has a credit, ahead of any data beat, lowest ring first when several
are ready, and a ring that owes one sends nothing else. While the owing ring
waits for a credit, the other rings go on sending. A closing beat that is
launched but not taken stays owed. The closing beat has ``ring_id`` = r, and its
``ring_data`` is zero except bit 0 (last of the first digest) at 1 and bits
[2:1] (type of the first digest) at the inverse of r. A real digest on ring r
always has type r, so the host can tell the two apart. The closing beat takes a
credit and is not counted in ``DIGESTS_SENT``. A link reset clears the record
of a cut batch, so no closing beat follows it.


Registers
=========

The registers are 32 bits wide on APB4, at word-aligned byte addresses in
``apb_paddr[11:0]``.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 16 42

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x44474D01
     -
   * - 0x010 + 4t
     - ``TYPE_OFFSETS[t]``, t = 0 to 3
     - RW
     - 0x00000408
     - key offset [4:0], timestamp offset [12:8]
   * - 0x020
     - ``WINDOW``
     - RW
     - 0x00000064
     - window in epochs [9:0]
   * - 0x024
     - ``EPOCH_CYCLES``
     - RW
     - 0x000003FF
     - core cycles per epoch less one [15:0]
   * - 0x028
     - ``BATCH_TIMEOUT``
     - RW
     - 0x00000100
     - half cycles from a batch's first digest to its partial close [15:0], 0 for never
   * - 0x030
     - ``FILTER_LOOKUPS``
     - RO
     - 0
     - filter lookups [31:0]
   * - 0x034
     - ``FILTER_HITS``
     - RO
     - 0
     - filter hits [31:0]
   * - 0x038
     - ``DIGESTS_SENT``
     - RO
     - 0
     - digests, not padding or closing beats, in beats taken by the DMA [31:0]

The reset column gives the value after a core reset. The APB reset alone
changes no register.

Access rules:

* Bits outside the fields read as 0 and ignore writes.
* ``apb_pstrb[i]`` enables byte lane i of a write. A field that spans two lanes
  changes only in the enabled lanes.
* A write to a RO register ends with ``apb_pslverr`` at 1 and no effect.
* An address not in the table, including one with ``apb_paddr[1:0]`` not 0,
  ends with ``apb_pslverr`` at 1, no effect and read data 0.
* ``apb_pprot`` is ignored.
* The counters wrap at 2^32 and are cleared by the core reset.
* ``apb_prdata`` carries no meaning on a write.
* Every access, reads and errors included, is carried into the core domain and
  back by a four-phase handshake, and ``apb_pready`` stays 0 until it returns.
  ``apb_pready`` comes from a register. ``apb_prdata`` and ``apb_pslverr`` come
  from registers that are loaded only at the edge that raises ``apb_pready``
  and are cleared by the APB reset, so they hold their values between
  accesses.
* With core_clk at least four times as fast as apb_pclk, an access has 3 wait
  states, or 4 when its setup phase directly follows the previous access,
  because a new access starts only after the previous acknowledge has fallen.
  After the APB reset no access starts before APB edge 4 counted from the
  first edge that samples ``apb_presetn`` high, so an access set up in the APB
  cycle in which ``apb_presetn`` rises has 6. A slower core_clk adds wait
  states.

When a write takes effect
-------------------------

The core side performs an access at the core edge at which it first sees the
request. A written register holds the new value from that edge on, and a read
returns the value held before that edge, so a counter read does not include an
event counted at that same edge.

* ``TYPE_OFFSETS[t]``: each record is extracted with one value of its type's
  register, both offsets from the same value. A record accepted after the
  write's ``apb_pready`` uses the new value, unless a core reset takes effect
  in between, and a record accepted before the write's setup phase uses the
  old one. A record in between may use either.
* ``WINDOW``: the cache and the filter each read the window at their decision.
  A record in flight may meet the old window at its cache and the new one at
  the filter. Records accepted after ``apb_pready`` meet the new window at
  both.
* ``EPOCH_CYCLES``: the counter compares its cycle count with the new value from
  the next core edge. A value at or below the current count advances the epoch
  at that edge.
* ``BATCH_TIMEOUT``: the batch builder samples the register at every half
  edge and compares at the next. An open batch meets the new value from the
  second half edge after the write takes effect, and closes there if it has
  already reached it.


Ports across resets
===================

The core reset is ``core_rst_n`` low and the APB reset ``apb_presetn`` low.
While both are asserted together, for at least the overlap that the
specification gives, they form a link reset. Pins that do not overlap form
none, in either order and however short the gap between them. Only a link
reset sets the host link's credit counters and clears its record of cut
batches. Power-up and scan exit end with a link reset.

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - port
     - while its reset is asserted
     - first transfer after the reset
   * - pipe
     - ``pipe_pause`` at 1, no record accepted, records inside dropped
     - at edge 7 after the first edge that samples ``core_rst_n`` high (Pipe port)
   * - APB, APB reset
     - ``apb_pready`` and ``apb_pslverr`` at 0, the access waits
     - an access held over the release is performed and completes normally
   * - APB, core reset
     - an access that the core side performed before the reset completes with the ``apb_prdata`` and ``apb_pslverr`` of that access, and any other access waits with ``apb_pready`` at 0
     - a waiting access is performed at edge 5 after the first edge that samples ``core_rst_n`` high, and an access performed before the reset is not performed again
   * - host link, core reset
     - ring_clk stopped low from edge 5 after the first edge that samples ``core_rst_n`` low, nothing sent, no credit counted
     - ring_clk restarts at edge 8 after the first edge that samples ``core_rst_n`` high, ``ring_valid`` is 0 at that edge and credits returned there count
   * - host link, APB reset alone
     - unaffected
     -

A transfer cut by the APB reset may or may not have taken effect. The edges
above are one later where the first sample of ``core_rst_n`` is metastable,
and an access is performed at edge 5 only if its request has reached the core
side by then.


Simultaneous requests
=====================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests
     - outcome
   * - two lookups of one filter set in consecutive core cycles
     - The second sees the first's write-back in full. After a miss that
       inserted key K, the second hits if its key is K, and on a miss of
       another key it inserts into the next way. After a hit, the second sees
       the ways that the first cleared and nothing inserted. After a lookup of
       a stale set, the second sees only the first's insert and a cleared
       counter.
   * - the same key from two pipes in one core cycle
     - Both pass their own caches. The allocator orders the two, and the first
       looked up misses and is reported with its pipe number. The second hits
       the way just inserted and is dropped. Without other traffic both reach
       their heads at the same half edge. The allocator grants up to two
       heads per half edge, the longest waiting first, by a count of half
       edges that a head has waited, which saturates at 15. Ties go to the
       input nearest at or after a round-robin pointer, which is 0 after a
       core reset, moves to one past the later-ranked grant, or past the only
       one, and stays when nothing is granted. The first-ranked grant takes
       crossbar output 0 and is looked up first, and a single grant always
       takes output 0. For example, with the pointer at
       0, pipes 5 and 2 give a report from pipe 2 and move the pointer to 6.
   * - two records of one pipe with the same key in consecutive core cycles
     - The second sees the entry of the first, so it is a cache repeat unless
       W is 0, or W is 1 and an epoch began between the two.
   * - APB write of an offset or of the window while records are in flight
     - Each record sees one whole old or new value at each decision, and
       records accepted after ``apb_pready`` see the new value (When a write
       takes effect).
   * - credit return at the edge at which a beat is taken
     - Both count, and the counter ends unchanged. The returned credit can pay
       for a beat two edges later.
   * - digest taken at the half edge at which its type's batch times out
     - It joins the batch, which closes at that edge, full with eight digests
       if it was the eighth. A digest one half edge later opens a new batch.
   * - a digest of a type whose two buffers are both closed and not yet read out
     - The digest waits at the builder's input until the older buffer has been
       read out of the payload memory, and the builder takes no digest of any
       type meanwhile. The wait goes back through the filter to ``pipe_pause``,
       and nothing is lost or reordered.
   * - batches of two types closing at the same half edge, by timeout or full
     - Sent in type order, lowest first, each whole.
   * - a closing beat owed and a data beat ready at one ring_clk edge
     - The closing beat goes first, lowest ring first among several (Closing
       beat).
   * - staleness step in the cycle a set is looked up
     - Either order. The ports cannot tell the difference because W is at
       most 1,023.
   * - APB write during a core reset
     - Performed before the reset and then overwritten by the default, or
       performed after the reset, never both. The register ends at its default or
       at the written value, so software repeats writes after a core reset. A
       write set up while ``core_rst_n`` is low, five or more core cycles
       after it fell, is performed after the reset and keeps its value.
   * - record at a pipe port in the cycle a core reset reaches the partition
     - Not accepted, and every record accepted before it and not yet reported
       is dropped.
   * - record at a pipe port at the first two core edges after the partition's reset
     - The pipe sampled ``pipe_pause`` at 1 at the edge before each and must not
       present one. The first record is accepted at the third edge, edge 7
       after the first edge that samples ``core_rst_n`` high.
   * - APB access under way when the APB reset starts
     - It may or may not have taken effect. The master starts it again after
       the reset.
   * - APB access in the first cycle after the APB reset ends
     - Performed and completes normally (Access rules).
   * - host link at the last ring_clk edge before a core reset
     - Beats and credits at that edge count. The beat launched at that edge is
       never taken, and its credit stays with the block.
   * - host link at the first ring_clk edge after a core reset
     - No beat. Credits returned at that edge count, and the first beat can be
       taken at the next edge.
