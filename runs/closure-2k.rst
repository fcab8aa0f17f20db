Closure of Acamar-DLS-2K
========================

Acamar-DLS-2K is the base block with 512-word synapse memories in the same outline (specification,
Acamar-DLS-2K). This record gives the trials that decided its floorplan, memory clock offsets and
repair, each change and what it gained, and what failed on the way. Every run was on the
incremental build ``b15`` with eight threads, unless a row says otherwise; the memory margins are
from a timing session of the project's own on each run's sign-off extraction (the ``slack`` group
of ``signoff run signoff/acamar_dls_2k_150.toml``), at 150 MHz, ``func``, slow corner, worst pin of
each memory. The release figures are in runs/release-1.6.rst.

First netlist: the base block's with the deeper memories
--------------------------------------------------------

Before the derivative's RTL existed, the floorplan was tried with release 1.5's top netlist with
the two 256x64 macros replaced by 512x64 ones (address bit 8 tied low), in the two arrangements
that the plan names: A, the base order (key table on top of synapse memories 0 and 1), and B,
synapse memory 0, the key table and synapse memory 1, with the key table's 221 um column at the
die's middle. The placement stage's global route runs with Metal2 0.5, Metal3 0.4, Metal4 0.2 and
Metal5 0.15 of capacity held back, more than the routing stage's 0.3, 0.3, 0.0 and 0.1, to leave
room for detailed routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - Release 1.5's top, same stage
   * - placement-stage global route
     - 4,880 tracks over on 4,149 edges, 1,413 edges short of tracks
     - 993 tracks over on 590 edges, none short
     - 2 tracks over on 2 edges, none short
   * - the same with the routing stage's adjustments
     - 2 tracks on 2 edges, none short
     - 19 tracks on 18 edges, none short
     - -
   * - worst setup at global route, ideal clocks
     - -1.054 ns, 170 ends (``valid_q`` to ``u_bist_ctrl.state_q``)
     - -0.873 ns, 268 ends (``syn_q[53]`` to ``level_q``, a 1 x flip-flop driving 0.232 pF)
     - -1.086 ns, 2 ends (the reset release into ``u_ring_1``)
   * - after the clock tree and repair
     - -0.105 ns (one end), 43 hold cells
     - 0.000 ns, 849 hold cells

The congestion of B sat where the key table's column meets synapse memory 0's (y 1,800 to
2,000 um) and along the die's west edge, where the link pins' wires ran down to the key table. B
was taken (commit 03dc50b).

The derivative's RTL in arrangement B
-------------------------------------

With the derivative's RTL (commit 17fc1d5: held read word, registered port grant, wider
addresses) synthesis gave 9,840 cells and a worst slack of -0.582 ns at ideal clocks, on the read
into ``syn_q``, which the memory clock offset closes. Placement's global route left 1,956 tracks
over on 1,879 edges, 1,256 short, beside synapse memory 1 (y 1,000 to 1,400 um: the crossbar's
``lane_q`` and ``buffer_q`` nets, ``syn_q``, the scan chains to the partitions); the routing stage
left 3 tracks on 3 edges, none short, and routed clean. Sign-off's slack check passed at 150 MHz
(setup 0.000 ns at the lockup latches, hold 0.039 ns), but synapse memory 1 did not keep 5%:

.. list-table::
   :header-rows: 1

   * - Memory
     - Input setup
     - Read setup
   * - synapse memory 0
     - 1.581 ns
     - 0.401 ns
   * - synapse memory 1
     - 0.344 ns (``A_MEN``)
     - 0.224 ns
   * - key table
     - 1.298 ns
     - 0.562 ns

Synapse memory 1's ``A_MEN`` came from ``u_feedback.state_q`` through 3.96 ns, of which about
1.5 ns was wire: with the key table between the synapse memories their control pins lie 1,240 um
apart (y about 1,040 and 2,280 um), and the port and feedback logic sat near the link, 1,370 um
from synapse memory 1's pins. Its input and read margins together came to 0.568 ns, below the
0.666 ns that two margins of 0.333 ns need, so no clock offset could close it.

The derivative's RTL in arrangement A
-------------------------------------

The same netlist in the base order (trial build, aim 1.05 ns):

* placement-stage global route 4,203 tracks over on 3,461 edges, 785 short; routing stage 1 track
  on 1 edge, none short; routed clean;
* memory margins: synapse memory 0 input 1.180 ns, read 0.276 ns; synapse memory 1 input
  0.741 ns, read 0.316 ns; key table 2.373 and 0.564 ns. The sums, 1.456 and 1.057 ns, leave room
  for both margins, so the reads needed only a larger offset;
* worst functional setup 0.032 ns (``syn_q`` into crossbar 1's ``level_q``), ``u_ring_0/rst_n``
  0.084 ns.

Arrangement A was taken back, and the synapse memories' aim raised to 1.2 ns. That run (commit
dd9ca6e without the slew bound) reached offsets of 1.194 and 1.251 ns and reads of 0.387 and
0.420 ns, but missed setup by 0.062 ns from ``syn_hold_select_q[6]`` into crossbar 3's ``lane_q``
and kept only 0.249 ns on synapse memory 1's ``A_ADDR[7]``. Both paths ran through single-drive
cells on long nets: a chain of 1 x buffers carrying the held word's multiplexer output to the four
crossbar parts (0.143 pF, 0.906 ns slew), and a 1 x inverter driving 0.117 pF (0.774 ns) on the
address select. Repair had worked to the cells' own slew limit of 2.5 ns less its margin.

Repair now bounds the derivative's slews at 0.75 ns (``repair_max_transition`` in
flow/acamar_dls_2k/backend.tcl; the base levels keep the cells' limit). With it (commit dd9ca6e):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - sign-off slack at 150 MHz
     - setup 0.000 ns (lockup latches), hold 0.035 ns
   * - worst functional setup
     - 0.102 ns (``syn_q`` into crossbar 0's ``lane_q``)
   * - synapse memory 0
     - offset 1.222 ns (aim 1.2), input 1.036 ns, read 0.431 ns
   * - synapse memory 1
     - offset 1.232 ns (aim 1.2), input 0.475 ns, read 0.409 ns
   * - key table
     - offset 0.313 ns (aim 0.3), input 2.554 ns, read 0.728 ns
   * - routing-stage global route
     - 1 track on 1 edge, none short; detailed route and antennas clean
   * - hold cells, cells of the flow's count
     - 55, 15,031

What the trials taught
----------------------

* The first netlist decided the floorplan the wrong way. It kept the base block's port control,
  whose loop through the crossbar's accept hid the cost of long control wires, and B's lower
  congestion with it did not survive the derivative's RTL. The decision was made again on the
  routed derivative in both arrangements.
* At the placement stage's heavier adjustments both arrangements overflow with the derivative's
  RTL, while the base top does not; the routing stage's global route has no edge short of tracks
  in either. The derivative has less routing margin than the base block in the column beside the
  synapse memories, and the release's detailed route is the proof that it suffices.
