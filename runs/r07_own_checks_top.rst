Own clock, crossing and flat checks on the routed top
=====================================================

The project's own scripts ran on the top as routed from commit e7c8645, with
the partitions by instance and their parasitics read by path, one corner a
session::

    PASS clocks dgm_top func slow: 0 of 41 figures missed
    PASS clocks dgm_top func fast: 0 of 41 figures missed
    PASS crossings dgm_top func slow: 51179 pairs in 549 groups, worst skew 20.6 ps, limit 80 ps
    PASS crossings dgm_top func fast: 51179 pairs in 549 groups, worst skew 14.2 ps, limit 80 ps
    PASS flat dgm_top func slow: worst setup 53.8 ps, hold 9.7 ps
    FAIL flat dgm_top func fast: worst setup 264.6 ps, hold -8.6 ps
    FAIL flat dgm_top shift slow: worst setup 2583.1 ps, hold -132.6 ps
    FAIL flat dgm_top shift fast: worst setup 2653.9 ps, hold -71.8 ps

Core insertion is 504 ps in the top and 453 ps at the partitions' flops
(limit 595 ps); half reaches 511 ps and quarter 493 ps (limit 714 ps). Skew is
30.9 ps for core in the top and 10.4 ps in each partition, and 67.3 ps for core
across the hierarchy at SS (40.6 ps at FF, limit 100 ps).

The flat FF hold miss lies on 1,343 partition input registers
(``u_pipe6/u_input.record*``): the partition keeps 10 ps of hold margin at its
pins, and the top's wires and buffers in front of the pins take more than that.
The shift misses come from the APB root's shallow tree in shift mode, as in the
top's sign-off run. Both stay listed as open.
