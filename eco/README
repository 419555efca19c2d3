Metal-only ECO rehearsal
========================

The changes here rehearse the metal-only ECO flow on the released layouts. They
are not part of the released function: the released RTL is the one under rtl/,
frozen at 06c1d82, and these patches are applied only to a copy under
build/eco. Each change is of the kind that comes late, needs at least ten gates
and a spare flop, and is made on metal alone from the spare cells. The top's
change has grown since release 1.2, so that it also puts a new register on each
of the half, quarter and APB clocks.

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

Top (dgm_top.patch)
-------------------

The top's change is four requests that a host team could make of the register
block and the link: an access fault flag (release 1.2), writes refused to a
non-secure master, and two status bits for a stalled link. They share the
upper bits of the WINDOW register (0x020), which read 0 in the released
function.

.. list-table::
   :header-rows: 1

   * - WINDOW bit
     - name
     - access
     - new register
     - clock
   * - 31
     - access fault
     - read, cleared by its read
     - ``u_apb_regs.access_fault``
     - core
   * - 30
     - ring credit wait
     - read
     - ``u_ring_port.credit_wait``
     - quarter
   * - 29
     - builder input blocked
     - read
     - ``u_batch_builder.input_blocked``
     - half
   * - none
     - refused write (held with the request)
     - none
     - ``u_apb_regs.hold_refused``
     - APB

Access fault flag
~~~~~~~~~~~~~~~~~

Bit 31 of the WINDOW register (0x020), which reads 0 in the released function,
becomes a read-only access fault flag.

* It is 0 after a core reset or a link reset, which reset the register block's
  core side. An APB reset alone leaves it, like every register of the block.
* An access that ends with PSLVERR (an unmapped address, a write to a
  read-only register, or a refused non-secure write) sets it.
* A read of WINDOW that ends without an error returns the flag and clears it,
  so the next read of WINDOW returns 0 unless another access failed in
  between.
* Any other access leaves it as it is. Writes to WINDOW neither set nor clear
  it (the upper write data bits stay unread), and WINDOW bits 9 to 0 are
  unchanged.

The flag is one new register in the core domain of the register block
(access_fault), on a spare flop.

Non-secure writes refused
~~~~~~~~~~~~~~~~~~~~~~~~~

A write with PPROT[1] at 1 (a non-secure access) is refused, whatever its
address.

* It ends with PSLVERR, with the same wait states as any other access.
* It changes no register. The core side carries it out as a read of its
  address, and the read data of the response are those of that read.
* It sets the access fault flag, also when it is addressed to WINDOW, whose
  flag a read would clear.
* A non-secure read is served as before, and PPROT[0] and PPROT[2] stay
  unread.

The APB side keeps one new register (hold_refused), loaded at the start of
each transfer with PWRITE and PPROT[1] like the other request registers, and
read by the core side only while the request is up. hold_write now takes
PWRITE only when PPROT[1] is 0, and PSLVERR is also set from hold_refused.

Link status bits
~~~~~~~~~~~~~~~~

Two read-only bits show why the link stalls. They follow the state of the
link and are not sticky. A read returns their value at the core edge that
carries the read out.

* Ring credit wait (bit 30) is 1 while the ring port holds a beat from the
  batch builder and the beat's ring has no credit (its counter at 0 and no
  credit returned at the last ring edge). It is one quarter-clock register
  in the ring port (credit_wait), cleared by a core reset.
* Builder input blocked (bit 29) is 1 while a unique digest waits at the
  batch builder's input because both batch buffers of its type are closed
  and unread. It is one half-clock register in the batch builder
  (input_blocked), cleared by a core reset.

With a ring's credits held by the host, a beat of that ring waits once its
16 credits are spent (32 digests of one type), and a digest waits at the
builder once both of its buffers are closed as well (the 49th).

Bench (bench.patch)
-------------------

The patch adds the run +test=eco_rehearsal to the testbench. It checks every
change at the ports and must fail on the released RTL and pass on the patched
RTL. With the patches applied, every earlier run of the testbench still passes.
The run collisions now expects the pause to fall at edge 12 and the first
record at edge 14 around a core reset, and the reference model keeps the flag,
so every WINDOW read of every run checks bit 31.

The bench drives PPROT[1] at 0 unless a check asks for a non-secure access,
and the model takes a refused write as an error that changes nothing. The
status bits follow traffic that the model does not time, so the general read
check leaves WINDOW bits 30 and 29 out and only eco_rehearsal checks them, at
rest and with ring 1's credits held (40 and then 56 digests of type 1). The
run ends with one line of errors for each behaviour of the top's new registers
(non-secure write refused, ring credit wait, builder input blocked), and
``make eco-bench`` requires errors in each of them on the released RTL and none
on the patched RTL.
