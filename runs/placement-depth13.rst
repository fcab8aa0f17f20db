Placement at queue depth 13
===========================

Run ``pl-2``, commit 3c47a23: both levels through outline, floorplan, power grid, scan swap,
global placement, scan stitching, detailed placement and global route, the top on the partition's
placement-stage abstract and timing views. Slow corner, ideal clocks.

The outline comes from the netlist: 256,496 um2 of partition cells after scan swap at 55.97% of the
free core gives a partition of 1,119.84 by 797.58 um, and a die of 1,550.40 by 3,322.62 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dls_ring``
     - ``acamar_dls``
   * - cells after placement
     - 16,071 (8 lockup latches)
     - 14,702
   * - utilization at start of placement, after detailed placement
     - 55.97%, 59.94%
     - 19.67%, 22.35%
   * - worst setup slack after placement, inside and at ports
     - +0.380, +2.370 ns
     - +0.700, +1.090 ns
   * - the same at global route
     - +0.450, +2.290 ns
     - +0.660, +1.220 ns
   * - hold after placement
     - -0.527 ns, 143 endpoints, all SRAM inputs
     - -0.510 ns, 156 endpoints, all SRAM inputs
   * - global route overflow
     - 1 track (Metal2)
     - 177 tracks (Metal2 111, Metal4 65)
   * - scan chains
     - 307 and 7 x 308
     - 1,456 to 1,461 through all four partitions
   * - pin access at global route
     - each bank 372 of 372
     - synapse memories 346 of 346, key table 186 of 186

The placed total is 4 x 16,071 + 14,702 = 78,986 cells, against the plan's 77,000. Both levels are
within 5% of the period in ``func`` (WNS no worse than -0.36 ns): the partition has +0.38 ns inside
and its scan input latch keeps 0.19 ns of its borrow margin, and the top has +0.70 ns.

Every hold miss is at an SRAM input. The macros ask for up to 1.03 ns of hold at the slow corner,
and with ideal clocks nothing pays it yet. The clock tree's early macro branch and hold repair are
meant to close it.

Early sign-off (``signoff run --early``) on each level's detailed placement gave SIGNOFF PARTIAL
with lock, sdc, constrained and exceptions passing and nothing failing.

Open after this run: the top's overflow rose from 73 to 177 tracks, at (230, 1771) um in the strip
beside the memories. The partition's scan input has 0.19 ns of latch margin in ``func``.
