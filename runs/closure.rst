Closure of both levels
======================

This record covers the runs between the first whole sign-off (``so-top-3``, runs/signoff-first.rst)
and the clean sign-off run ``so-5006dde`` of release 1.0. A clean run is a ``make signoff`` from a
clean checkout of one commit with ``build/`` linked to an empty folder; four were made, at 5235c8e,
48aa372, f6b0c5f and 5006dde (section Clean runs). Trial routes ``rt-2`` to ``rt-5`` were run from
the clock tree database of the build that ``so-top-3`` judged, and ``rt-6`` was a full build, each
with its own output folder.

The pin edge of the turned memories
-----------------------------------

``so-top-3`` failed on three markers, all at the pin edge of ``u_expand.u_sram_1``. The earlier
records named it synapse memory 0, but the markers at y 1,034 to 1,046 um lie on
``u_expand.u_sram_1``, which spans y 648.51 to 1,432.99 um with its pin edge at x 128.86 um.

::

   Metal Spacing  net4739 / pin_buffer_net5373  (129.02, 1045.48) - (129.22, 1045.68) Metal2
   Metal Spacing  net4739 / pin_buffer_net5373  (129.50, 1045.53) - (129.70, 1045.70) Metal2
   M1.e edge pair (129.04, 1033.12; 129.04, 1034.96) / (128.86, 1035.09; 128.86, 1032.99)

Geometry read from the routed DEF and the memories' LEF:

- Each memory's LEF obstructs Metal1 and Metal3 over the whole macro, pins included
  (``RECT 0 0 784.48 118.78`` on both). A pin, a 0.26 um square of Metal2 at the edge, can
  therefore be reached only by a Metal2 stub across the edge. Metal2 runs upright, so in a turned
  memory every stub runs against the layer's direction.
- In the memories' control groups the pins stand 0.51 um apart. Metal1, Metal3 and Metal5 tracks
  are 0.42 um apart, so most pins lie off track, and each stub must jog on a Metal2 track to reach
  a track of the layer above or below.
- The first Metal2 track lies at x 129.12 um, 0.26 um outside the edge. ``net4739`` drives
  ``A_BIST_ADDR[2]`` (pin centre y 1,045.24 um) and ``net4750``, later ``pin_buffer_net5373``,
  drives ``A_BIST_ADDR[5]`` (y 1,045.75 um). The first jogged up 0.14 um to the track at
  1,045.38 um and the second stayed at 1,045.78 um, so their ends on the track at x 129.12 um came
  0.20 um apart, against 0.21 um (M2.b). The second marker is the Metal2 pad of the first net's
  Via1 at x 129.60 um, 0.175 um from the second net's stub.
- The pin pair has no track within reach at x 129.12 um. Either jog of ``A_BIST_ADDR[2]`` comes
  within 0.21 um of a neighbour's stub, so it has to turn behind the point where a neighbour has
  left the edge. In the route of ``so-top-3`` the router left 2 markers after each of its five
  rounds (seeds 0 to 4), and the report of the last round names this pair, as does that of
  ``rt-2``. Seeds, capacity cuts and pin buffers in the earlier tries did not change the geometry
  that forces it.
- The M1.e marker is the clock net ``_00769_`` (``A_CLK`` and ``A_BIST_CLK`` of the same memory),
  which the router led along a Metal1 segment at x 129.04 to 129.20 um, 0.18 um from the edge. The
  technology LEF has no ``USEMINSPACING`` statement, so the router keeps the minimum spacing of
  0.18 um from the memory's obstruction, while the memory's Metal1 at its edge is wide and M1.e
  asks 0.22 um beside it.

Fix. The route stage now draws each pin's way out before global routing. A script plans, for every
signal and clock pin on a turned memory's edge, a Metal2 stub at the pin's own height, a jog on a
Metal2 column to the nearest Metal3 track that keeps 0.22 um from every other escape, a ``Via2_XX``
and a Metal3 run on that track to x 131.52 um. It tries the first column (x 129.60 um, 0.74 um
from the edge) for every pin, taking each pin that has no plan yet as a stub that runs on past
every column, and then the next column for the pins that are left. On the three memories, 878
pins, it placed 794 in the first column, 42 in the second and 6 in the third. The plan depends only
on the pins and the tracks, so the ECO stage draws it again for any net whose wire it destroys. A
Metal1 obstruction 0.1 um wide round each memory keeps Metal1 0.28 um from the memory's edge. The
router treats the escapes as wires of their nets and routes on from the Metal3 ends. The same
settings serve the three memories, and the floorplan is unchanged.

.. list-table:: Trial routes from the clock tree of the ``so-top-3`` build (top level)
   :header-rows: 1

   * - Run
     - Change
     - Global-route overflow (tracks)
     - Router markers
     - Antenna faults after round 0
   * - so-top-3 route
     - none (pin-edge capacity cut, pin buffers)
     - 1,259
     - 2 after every round, this pair at the end
     - 0 to 1
   * - rt-2
     - Metal1 strip, off-track spreading in the router
     - 1,259
     - 2 after every round, this pair at the end
     - 2
   * - rt-3
     - Metal1 strip, escapes
     - 609
     - 0
     - 0
   * - rt-4
     - as rt-3, global-route margins lowered, pin-edge capacity cut dropped
     - 14
     - 0
     - 0
   * - rt-5
     - as rt-4, Metal2 margin 0.3, Metal4 0
     - 6
     - 0
     - 0

``rt-4`` was routed twice with 6 threads, and both routed DEFs had the SHA-256 5a2041c9...ab07.

Global-route overflow
---------------------

After the escapes, the overflow that was left lay under the TopMetal1 strap pairs in the top's
west strip (for example 1 track over capacity 3 in the gcell at x 259.2 to 266.4 um, y 1,368.0
um). Each rail met each 6 um strap through a via stack of 1 by 14 cuts, which left no upright
track under the strap at any rail. The stacks are now two cuts wide. The rails carry a few
microamperes each, far below the 0.4 mA that a cut takes. ``rt-6``, a full build of both levels
with the stacks, the escapes and margins of 0.3 (Metal2), 0.3 (Metal3), 0 (Metal4) and 0.1
(Metal5), had no overflow at the top before detailed routing, no router marker, no antenna fault
and no marker in the routed checks of the sign-off command (``routing``). A second build of the
same tree gave the same final DEF of both levels (SHA-256 311ce276... at the top, caf512aa... in the
partition).

Gate-level simulation at the top
--------------------------------

The first clean run of 5235c8e failed ``gatesim`` at the top on the final netlist, in 12 of 24
items, from two of the three random starts:

::

   FAIL  gatesim      12 of 24 items passed, 172 s
         fail final/test=bist,seed=8: fails from seed1, seed2: %Error: ring_queue.sv:121: Assertion
         failed in acamar_dls_tb.dut.u_u_ring_0.u_queue_1.no_overflow

At the top the partitions are simulated as their RTL. Each partition registers the top's
synchronized reset once more in ``dls_reset_sync``, whose stage was an inferred register with an
asynchronous clear. The top's own cells are cleared at power-on while ``rst_n`` is low, so the
partition's ``rst_n`` was low from time zero and never fell. The inferred register therefore kept
its random start value until the first clock edge, and where that value was 1, the queue
assertions, which are disabled only by that local reset, judged random state at the first edge
(4 ns). Silicon clears the stage as soon as ``rst_n`` is low. Earlier runs passed by the start
values that they drew. The stages of ``dls_reset_sync`` are now ``sg13g2_dfrbpq_1`` cells, the
cell that synthesis chose for them before, whose models clear at power-on as the top's cells do.
The logic is unchanged. With the new RTL and the same top netlist, ``gatesim`` passed 24 of 24
items.

Port buffers
------------

The same run failed ``electrical`` at the top on one item:

::

   FAIL  electrical   27 of 28 items passed, 96 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: fb_valid

``buffer_ports`` had put a buffer on ``fb_valid`` at placement, and the setup repair after the
clock tree removed it, since the port's 3.2 ns input budget leaves its path tight. The buffers of
every port are now marked ``dont_touch`` once the chains are stitched (641 at the top, 218 in the
partition). A trial build then passed ``electrical`` and ``slack`` at both levels.

Memory input margin at the top
------------------------------

The second clean run (48aa372) gave SIGNOFF PASS at both levels, and the memory path check
failed on one pin:

::

   FAIL u_expand.u_sram_1.u_macro: u_expand.u_sram_1.u_macro/A_MEN: setup slack 0.3179 ns, under 0.357 in func at slow

The path starts at ``u_expand.syn_q[24]``, behind the clock gate ``u_expand.u_capture_gate``,
whose branch reaches its registers at 2.115 ns, and ends at the memory, whose early branch
arrives at 1.559 ns: 0.556 ns apart, against the 0.3 ns that the flow aims at between a memory
and its neighbours. The flow repaired setup to its general margin of 0.05 ns, and nothing held
the paths into the memories to the specification's 5% of the period. Setup repair now raises the
setup uncertainty of the memories' clock pins for the repair alone, so that paths into a memory
are repaired to 0.4 ns (0.357 ns and 0.04 ns for the wires that follow). At the top this gave
0.670 ns at the same pin in a trial build. In the partition, whose bank inputs keep about 1 ns,
the raised uncertainty led the repair to put pairs of inverters on 36 read data paths, which the
memory path check refuses, so the partition keeps its general margin there.

Repeatable routing
------------------

With the thread count pinned by the Makefile (4), the clean run and a second ``make flow`` from a
clean checkout of the same commit, each in an empty build folder, gave the same files:

::

   a7177e04f109b250fbc8f5e7afb98dd4f898f2d4f567d7a32de08fa01c10b897  acamar_dls/final.def
   7785f6e11a0fcb9f7da975646519d4da4e672160b899e635cff95cf26e888214  dls_ring/final.def
   3b43614f8dd5577f430c670449456ec72844aa9208df36f200aae02e8826c415  acamar_dls/final.gds
   a4d480e576e4461dc3994ef5b593071438cad8621e7e3c975fae8cb8343353b5  dls_ring/final.gds

Trial builds with 6 threads gave the same DEF as with 4. The GDS is written without dates since
685332c; before, two merges of one DEF differed only in their date records. The top's global route
ended with no overflow and the router with no marker in every build of this commit.

Clean runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Partition
     - Top
     - Own checks
     - Next
   * - first clean run
     - 5235c8e
     - SIGNOFF PASS
     - FAIL: ``gatesim`` 12 of 24, ``electrical`` 27 of 28 (``fb_valid``)
     - pass
     - reset synchronizer of kit cells, port buffers kept
   * - second clean run
     - 48aa372
     - SIGNOFF PASS
     - SIGNOFF PASS
     - memory paths: 1 failure (``A_MEN``, 0.318 ns); hand-off stopped on an uncommitted script
     - memory input margin in repair; the script committed
   * - ``so-f6b0c5f``
     - f6b0c5f
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - pass, and ``make handoff`` passed
     - a test for a new surviving mutant (doc/testplan.rst)
   * - ``so-5006dde``
     - 5006dde
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - pass, and ``make handoff`` passed
     - release 1.0

``so-5006dde`` differs from ``so-f6b0c5f`` only in the testbench, so its layouts are the same files
(the four SHA-256 above), and its figures are the same but for the partition's mutants (90% of all
against 86.7%). In ``so-5006dde`` the own checks gave, among others:

::

   flat timing: func slow setup WNS -0.000, past the latches 0.301; hold 0.172 (slow), 0.013 (fast)
   memory paths: PASS (0 failures)
   PASS acamar_dls: static drop 0.418 % of the supply, share 1.50 %
   PASS bist_cycles 3091, limit 20000
   level timing: PASS (0 failures), every worst slack 0.0000 ns from sign-off's

Margins past the lockup latches are in the README and, for ``shift``, in the specification (section
Test). The lockup latches borrow, so the sign-off command reports 0.000 ns of setup everywhere; the
level timing reproduces its worst setup and hold in every mode and corner to 0.0000 ns and reports
the worst endpoint that is not a latch.

The sign-off command times cells with the flow platform's copy of the cell library, while the flow
and the own checks read the kit's later release. On single paths the two disagree: the partition's
``func`` hold at the slow corner read 0.148 ns with the kit's library and 0.198 ns with the
platform's, and one path at the top 0.294 ns against 0.428 ns. The level timing therefore reads
the platform's copy, as sign-off does, and the flat timing and memory path checks keep the kit's,
which was the stricter in every case seen. Release 1.1 moved sign-off onto the kit's library and
dropped the level timing's switch (runs/release-1.1.rst).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Before (run)
     - After (so-5006dde)
   * - routing markers at the top
     - 2 Metal2 spacing (so-top-3)
     - 0
   * - deck DRC at the top
     - M2.b 2, M1.e 1 (so-top-3)
     - 0
   * - global-route overflow at the top
     - 1,259 tracks (so-top-3 build), 177 (pl-2)
     - 0
   * - gate-level simulation at the top
     - 12 of 24 failed (first clean run)
     - 24 of 24
   * - port buffers
     - ``fb_valid`` without one (first clean run)
     - every port buffered
   * - memory input setup at the top
     - 0.318 ns (second clean run)
     - 0.770 ns
   * - worst hold, partition and top
     - +0.061 ns, +0.041 ns (so-ring-3, so-top-3)
     - +0.032 ns, +0.053 ns
   * - static IR drop, partition and top
     - 0.058%, 0.275%
     - 0.090%, 0.418%
   * - memory clock offset, partition, slow
     - 0.13 to 0.24 ns
     - 0.26 to 0.31 ns (stated as the design's in the specification)
   * - power on the workload
     - 15.5 mW, 89.2 mW
     - 16.7 mW, 95.3 mW
