Closure at 150 MHz
==================

Release 1.5 closes the block at 150 MHz at the slow corner and signs the same layout off at
140 MHz (Timing closure at 150 MHz). This record gives the trial's paths by class, what was changed
and what each change gained, and what failed on the way. The trial ran on the incremental build
``b15`` with eight threads. A first clean run, ``so-60c0cb2`` with four threads, rebuilt the
trial's layout byte for byte (final DEF SHA-256 ``a9e0bb76...`` for ``dls_ring`` and
``503d51fc...`` for ``acamar_dls``) and passed the four sign-off configurations and every own
check at both grades but the ECO proof; the spare cells then needed the changes below, which
changed the layout, and with the partition's pins held at their released positions the release
run ``so-eb3b0a5`` rebuilt it.

Trial
-----

The RTL was release 1.4's (STATUS.invalid_key taken into rtl/, tb/ and model/), with release 1.3's
floorplan and flow scripts, and the constraints at 6.666 ns in ``func``, ``bist`` and the layout
mode. Synthesis gave a worst slack of 0.177 ns in the partition and 0.068 ns at the top with ideal
clocks, and its estimate of the layout put the top 0.08 ns short, on ``rst_n`` into
``u_ring_0/rst_n``.

The first placement stopped at the spare planner::

   Error: detail_place.tcl, 11 2 registers lie farther than 140.0 um from every spare cluster

Global placement at the shorter period had left two partition registers over bank 1's halo, at
(873.5, 389.9) and (882.9, 394.1) um, more than 140 um from any row piece that a cluster can take.
The planner now counts each register at the free row site nearest to it, where legalisation puts
it (commit b5538bd). The partition then reached 20 clusters, worst register 141.8 um from a
centre, utilization 60.69% after placement without spares.

Placement and global route, slow corner, ``func``, ideal clocks (the flow's stage reports):

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Hold (ns), ideal clocks
   * - ``dls_ring``
     - placement
     - -0.179
     - -0.179
     - 1 (``rst_n`` into ``u_bist.u_march_1``'s clock gate)
     - -0.500 (155 ends at macro pins, before the tree)
   * - ``dls_ring``
     - global route
     - -0.056
     - -0.056
     - 1 (the same)
     - -0.482
   * - ``acamar_dls``
     - placement
     - -1.108
     - -1.841
     - 2 (the reset release into ``u_ring_1`` and ``u_ring_0``)
     - -0.538
   * - ``acamar_dls``
     - global route
     - -1.086
     - -1.743
     - 2 (the same)
     - -0.504

The top's release net reached ``u_ring_1/rst_n`` through 22 cells at 4.967 ns, against a required
3.881 ns set by the partition view's 1.801 ns setup arc::

   u_reset_sync.g_stage[1].u_cell/Q (sg13g2_dfrbpq_1)     0.256
   _09573_/X (sg13g2_mux2_2)                              0.464
   rebuffer3298/X ... rebuffer3322/X (20 buffers)         4.964
   u_ring_1/rst_n (dls_ring)                              4.967
   library setup time                                    -1.801
   slack (VIOLATED)                                      -1.086

Every other endpoint under 0.6 ns at global route, by class: the lockup latches (0.000 ns, they
borrow), ``lane_q`` into ``u_bist_ctrl.state_q`` 0.186 ns, ``u_sram_1``'s read data into ``syn_q``
0.464 ns, ``u_sram_0``'s 0.496 ns, ``dr_valid`` into ``u_timestep.pending_q`` 0.564 ns; in the
partition, the banks' read data into ``rd_q`` 0.486 to 0.590 ns and the accumulate loop's address
compare 0.523 ns.

The routed trial
----------------

The back end was run through on the trial, since both levels were within reach. Repair after the
clock tree rebuilt the release net (the routed flat path through ``u_ring_0/rst_n`` keeps
0.678 ns), and both levels passed sign-off's slack and clocks checks at 150 MHz. The flat timing of
the top and four partitions on sign-off's extraction, ``func`` slow, worst endpoint of each class:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.4 at 140 MHz
     - Trial at 150 MHz
   * - Accumulate loop, ``p2_address_q`` to ``fwd1_q`` (bank 2)
     - 0.582 ns (selects)
     - 0.167 ns
   * - BIST compare, ``syn_q`` to ``u_march_syn0.fail_q``
     - not among the worst
     - 0.273 ns
   * - ``syn_q`` into the crossbar (``buffer_q``, ``lane_q``)
     - not among the worst
     - 0.383 ns
   * - ``level_q`` to ``head_q``
     - 0.238 ns
     - 0.407 ns
   * - ``u_sram_1`` read data into ``syn_q``
     - 0.631 ns
     - 0.418 ns
   * - ``u_sram_1/A_MEN`` from ``syn_valid_q``
     - 0.518 ns
     - 0.500 ns
   * - ``lane_q`` to ``u_bist_ctrl.state_q``
     - not among the worst
     - 0.579 ns
   * - ``rtin_valid`` to ``u_link_in.in_*_q``
     - not among the worst
     - 0.672 ns
   * - reset release through ``u_ring_0/rst_n``
     - 0.065 ns (partition alone)
     - 0.678 ns
   * - Hold, fast corner
     - 0.035 ns
     - 0.030 ns (``u_ring_0/u_queue_2.owed_q[3]``, scan data)

The memory path check at 0.333 ns passed in every mode: input setup 0.499 ns at ``u_sram_1/A_MEN``,
read data 0.418 ns at ``u_sram_1/A_DOUT[23]`` into ``syn_q[87]``, input hold 0.058 ns at
``u_ring_0/u_bank_3``'s ``B_ADDR[2]`` in ``shift`` at the fast corner. The top's memory clocks
ended 0.199 ns (``u_sram_1``), 0.277 ns (``u_sram_0``) and 0.312 ns (key table) ahead of their
registers at slow, and the partition's 0.286 to 0.337 ns.

Why the expected misses did not happen
--------------------------------------

Release 1.4's margins were read on a layout repaired for 7.142 ns. Repaired for 6.666 ns, the same
RTL got stronger cells and buffers on the paths that release 1.4 had left with little slack:
``level_q`` gained 0.645 ns over the expected -0.238 ns, and the ``A_MEN`` path 0.454 ns over the
expected 0.046 ns. The read path of ``u_sram_1`` lost 0.213 ns rather than 0.476 ns, because the
tree stage placed its clock 0.154 ns later than release 1.4's (0.199 ns ahead against 0.353 ns) and the
input side could pay for it.
The cost shows in the cell counts: 15,069 placed at the top (spares and ties included) against
15,283 in release 1.4, and 16,463 in each partition against 16,614.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Called for by
     - Gained
   * - Spare planner counts registers at their nearest free row site
     - the placement error above
     - the partition placed; clusters cover every register (worst 141.8 um at placement, 142.0 um
       final)
   * - None in the RTL, the floorplan or the flow settings
     - the routed trial's paths (above)
     - the plan's fallbacks (a skid register behind ``syn_q``, a reset synchronizer for each
       partition) were not needed
   * - The ECO proof's shadow register takes its data through a spare buffer and two inverters
     - ``make eco-proof``: hold -0.018 ns at the fast corner from ``u_bist.fail_q[3]`` to
       ``spare_1_dfrbp_1``, whose clock leaf came 0.12 ns after the flag's
     - the proof's sign-off passes; hold 0.008 ns after the ECO, on a scan path beside the
       rerouted nets (0.030 ns before it)

Spare cells on the new layout
-----------------------------

The first clean run's layouts missed two spare targets that the spare check did not yet measure:
the partition's 240 spares were 1.49% of its 16,143 placed cells and the top's 312 were 2.13% of
14,640 (the target is 1.5% to 2%), and the top's nearest spare buffer lay 151.2 um from
``u_key_table.kt_q[28]`` (every function within 150 um of every register). Two causes showed in
the detailed-placement logs and the DEF:

- Legalisation had scattered the cells of a cluster up to 33 um (partition) and 22 um (top) from
  its centre, because the spares were placed before the logic was legalised and moved with it.
- The top's clusters along the drain edge stood 300 um apart, two reaches, so the drain registers
  40 um inside the edge and midway between two of them were out of reach, and the planner added a
  second column of 13 clusters for 2 to 5 registers each.

The spares are now placed on free sites beside one another and locked, so that legalisation moves
the logic round them (cluster centres moved at most 3.2 um in the partition and 5.6 um at the
top, against 11.6 and 12.5 um), and the edge clusters are spaced so that they alone reach every
register within the edge's depth (the partition's east strip of 100 um, the top's east margin of
40 um). The top went from 39 clusters to 28 and the partition from 20 to 22. The top's final share
then came out at 1.502%, since the cell count grows by about a tenth after placement, so the
planner also adds clusters, where they lie farthest from the others, until the spares reach 1.75%
of the cells at placement (one more at the top). The spare check now fails on any function's spare
beyond the reach and on a share outside 1.5% to 2%; on the first clean run's layouts it fails both
as it should.

With the spares locked, the tree stage moved one drain lane's clock gate, whose enable comes from
the west, 1,043 um along the east margin in one build and 1,200 um west in another, out of every
cluster's reach (222 um). The repairs and the placement's improvement after the tree weigh no clock
net. The clock gates are now locked from the tree build to the end of the stage's placement, and
the gate stays within 15 um. The same rebuild also stopped the tree stage once: moving
``u_ring_2``'s clock pin removed a tree buffer that the walk over every instance reached later
(``dbInst_getMaster: the object was destroyed``); the partitions are now named before their pins
are moved.

The release layout
------------------

The spare changes and the partition's released pins changed both layouts. The release run
``so-eb3b0a5`` against the trial's layout (as rebuilt by ``so-60c0cb2``), ``func`` at 150 MHz:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial layout
     - Release layout
   * - flat setup past the latches, slow
     - 0.167 ns (bank 2's forwarding compare)
     - 0.522 ns (``u_slot_xbar`` ``level_q``)
   * - flat hold, fast
     - 0.030 ns
     - 0.036 ns
   * - partition alone, setup past the latches, slow
     - 0.167 ns
     - 0.309 ns
   * - top alone, worst functional setup, slow
     - 0.273 ns (BIST compare)
     - 0.336 ns (``u_ring_1/rst_n``)
   * - accumulate loop, selects and read data, slow
     - 0.167 and 0.734 ns
     - 0.799 and 1.210 ns
   * - memory input setup, read data, input hold
     - 0.499, 0.418, 0.058 ns
     - 0.769, 0.728, 0.137 ns
   * - spares, partition and top
     - 240 (1.49%) and 312 (2.13%)
     - 276 (1.70%) and 232 (1.59%)
   * - worst register to a spare of each function
     - 151.2 um (top, buffer)
     - 147.0 um
   * - power at 150 MHz, block and energy
     - 64.22 mW, 124.2 pJ
     - 62.90 mW, 121.7 pJ
   * - placed cells without spares
     - 79,212
     - 79,617

The class that the plan expected to bind at the top, the reset release into the partitions, is the
top's worst functional path on the release layout, with 0.336 ns to spare.

What failed on the way
----------------------

The first 150 MHz sign-off of the trial failed ``power``: the workload ran at the testbench's
7.142 ns while ``func`` signs off at 6.666 ns. The 150 MHz configurations now give the workload
``+period_ns=6.666`` (``[power] workload``); written as a run name with plusargs it was refused,
and as plusargs alone it passed (partition 10.09 mW, top 64.22 mW with the partitions). The top's
LVS of that run failed on ``inside/dls_ring`` because the partition's run had not yet passed; in
``make signoff`` the partition runs first.

The own checks read the sign-off run of their grade. On the incremental build the IR share and
level timing first failed because the top's 150 MHz run had not finished; they were not the
design's. CI's layout check cases failed once after the grade was added: a case with its own top
had no limits file for the memory margin, and the IR case's reports had no grade suffix. The BIST
sequence check failed on STATUS bit 14, which its source did not yet name.
