Partition trial global route beside the queue SRAMs
===================================================

A trial global route of the placed partition (outside the flow, to judge the
floorplan) overflowed at 153% in the region of the two queue SRAMs with the
first floorplan, the case that the design review of the architecture raises
for wires past the SRAMs.

The cause was twofold. The synthesis and repair steps split each SRAM's
tied-high write mask into many nets, so that 64 tie nets a macro crossed the
sliver beside the SRAMs, and the sliver left too few tracks for the pins of the
eastern SRAM.

Fixes, all in the floorplan: one held tie net for each SRAM's write mask; the
partition height raised to 38.61 um, so that the sliver above the SRAMs is
5 um wide, with a 6 um channel between the two SRAMs; the sliver's rows kept
blocked for placement, with their rails joining the straps over the SRAMs.

After the fixes the trial route reported 47 overflowing edges and the tightest
region at 93% of its capacity. The flow's own global route stage, which is not
written yet, must show no overflow before detailed routing; the congestion map
is to be committed with it.
