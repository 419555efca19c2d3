Metal-only ECO rehearsal
========================

The two changes here rehearse the metal-only ECO flow of release 1.2 on its own
released layouts. They are not part of the released function: the released RTL
is the one under rtl/, frozen at b7622b8, and these patches are applied only to
a copy under build/eco. Each change is of the kind that comes late, needs at
least ten gates and a spare flop, and is made on metal alone from the spare
cells.

Partition (dgm_pipe.patch): startup pause
-----------------------------------------

After the partition's core reset (core_rst) is released, pipe_pause stays
asserted for eight more core cycles. Core edges are counted from the first edge
that samples core_rst_n high at the top, as in the port specification, where
the partitions' core reset falls at edge 4.

* While core_rst is high, pipe_pause is 1, as before.
* In the released function pipe_pause falls at edge 5 and a waiting pipe's
  first record is taken at edge 7. With the change pipe_pause falls at edge 12,
  whatever queue_almost_full is until then, and the first record is taken at
  edge 14. From edge 12 on pipe_pause is the registered queue_almost_full, as
  before.
* A new 3-bit down counter (startup_count) loads 7 in reset and counts to 0.
  It uses three spare flops.

A pipe that offers a record during those cycles is paused, as it is for any
pause, and loses nothing.

Top (dgm_top.patch): access fault flag
--------------------------------------

Bit 31 of the WINDOW register (0x020), which reads 0 in the released function,
becomes a read-only access fault flag.

* It is 0 after a core reset or a link reset, which reset the register block's
  core side. An APB reset alone leaves it, like every register of the block.
* An access that ends with PSLVERR (an unmapped address, or a write to a
  read-only register) sets it.
* A read of WINDOW that ends without an error returns the flag and clears it,
  so the next read of WINDOW returns 0 unless another access failed in
  between.
* Any other access leaves it as it is. Writes to WINDOW neither set nor clear
  it (the upper write data bits stay unread), and WINDOW bits 9 to 0 are
  unchanged.

The flag is one new register in the core domain of the register block
(access_fault), on a spare flop.

Bench (bench.patch)
-------------------

The patch adds the run +test=eco_rehearsal to the testbench. It checks both
changes at the ports and must fail on the released RTL and pass on the patched
RTL. With the patches applied, every earlier run of the testbench still passes.
The run collisions now expects the pause to fall at edge 12 and the first
record at edge 14 around a core reset, and the reference model keeps the flag,
so every WINDOW read of every run checks bit 31.
