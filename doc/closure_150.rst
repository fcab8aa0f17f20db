Timing closure at 150 MHz
=========================

Release 1.5 is a new implementation of the block, with new base layers, closed at 150 MHz. The same
layout is signed off again at 140 MHz, so one set of masks serves the 150 MHz and the 140 MHz part.
Release 1.4's layout (release 1.3's with the metal-only ECO) stays the 140 MHz part of release 1.4
and is not signed off at 150 MHz. The clock period in ``func`` and ``bist`` is 6.666 ns, and
``shift`` stays at 20.0 ns. Uncertainty (0.21 ns setup, 0.05 ns hold), derates
(5%), port budgets in ns, cell ceilings, outlines and pins are unchanged. Every path inside a
level therefore loses 0.476 ns, and a port path loses the same amount from its inside share. A
memory pin must keep 5% of the period at the slow corner, which is 0.333 ns at 150 MHz against
0.357 ns at 140 MHz.

Trial
-----

The trial took release 1.4's RTL (STATUS.invalid_key in the sources) and floorplan through the
whole flow with the clock at 6.666 ns, scan, clock gates, derates and uncertainty in, with eight
threads. Figures are slow corner, ``func`` mode. At placement and global route the clocks are ideal
and the wires are estimated, and every endpoint under 0.6 ns was listed. After routing, the top and
the four partitions are timed flat on the parasitics that sign-off extracted, with propagated
clocks, and every endpoint under 0.8 ns was listed. The "expected" column subtracts 0.476 ns from
release 1.4's sign-off figures.

.. list-table::
   :header-rows: 1

   * - Path class
     - Expected from release 1.4
     - Global route (ideal clocks)
     - Routed, flat
   * - Top memory ``u_expand.u_sram_1``, input setup (``A_MEN``)
     - 0.046 ns
     - above 0.6 ns
     - 0.500 ns
   * - Top memory ``u_expand.u_sram_1``, read data into ``syn_q``
     - 0.155 ns
     - 0.464 ns
     - 0.418 ns
   * - Partition banks, input setup / read data
     - 0.349 / 0.701 ns
     - read 0.486 ns
     - 0.733 / 0.800 ns
   * - ``rst_n`` from the top's synchronizer into the partitions
     - 0.065 ns less 0.476 ns
     - -1.086 ns (top), -0.056 ns (partition)
     - 0.678 ns
   * - Accumulate loop (``p2_address_q`` to ``fwd1_q``)
     - 0.106 ns
     - 0.523 ns
     - 0.167 ns
   * - Crossbar ``level_q`` to ``head_q``
     - -0.238 ns
     - above 0.6 ns
     - 0.407 ns
   * - Crossbar from ``syn_q`` (``buffer_q``, ``lane_q``)
     - not listed
     - above 0.6 ns
     - 0.383 ns
   * - BIST compare (``syn_q`` to ``u_march_syn0.fail_q``)
     - not listed
     - above 0.6 ns
     - 0.273 ns
   * - BIST start from the crossbar (``lane_q`` to ``u_bist_ctrl.state_q``)
     - not listed
     - 0.186 ns
     - 0.579 ns
   * - Router input link (``rtin_valid`` to ``in_*_q``)
     - not listed
     - above 0.6 ns
     - 0.672 ns
   * - Output ports
     - not listed
     - above 0.6 ns
     - above 0.8 ns
   * - Hold, fast corner
     - not listed
     - not judged
     - 0.030 ns

Both levels passed sign-off's slack and clocks checks at 150 MHz on the trial, in ``func``,
``shift`` and ``bist`` at the slow and fast corners (57 items at the partition, 66 at the top), and
the memory path check passed at the 0.333 ns margin in every mode. The workload's power at 150 MHz
was 10.09 mW for the busiest partition copy and 23.87 mW for the top's own cells and memories, so
about 64.2 mW for the block and 124 pJ an event at 3.446 events a cycle.

Classes
-------

Top memories
   ``A_MEN`` of ``u_sram_1`` ends 18 cells after ``syn_valid_q`` (12 gates and 6 repair buffers
   and inverters), through the port arbiter's ``port_free`` and grant terms, which take the
   crossbar's ``word_accept``. The read path starts with the macro's access time (5.49 ns from
   ``A_CLK`` to ``A_DOUT``) into ``syn_q``, which has no logic in front of it, and the worst bit
   (``syn_q[87]``, 0.418 ns) is set by its wire, since the other bits of the same macro keep about
   0.70 ns. The clock tree stage sets each memory's clock offset between the two. On the trial the
   offsets are 0.277 ns (``u_sram_0``) and 0.199 ns (``u_sram_1``) before the registers around
   them, and both sides keep more than 0.333 ns. The two slacks of ``u_sram_1`` add up to
   0.918 ns, so 0.252 ns remain once both meet the margin. No RTL change is planned. If a layout
   loses that, the arbiter's grant can be taken from registers alone with a one-entry skid
   register behind ``syn_q`` (128 flip-flops and 128 multiplexers at the top, whose utilization
   after placement is 21%); its multiplexers would then sit on the paths from ``syn_q`` into the
   crossbar (0.383 ns).

``rst_n`` into the partitions
   Before timing repair the top's release net reaches ``u_ring_1`` through 22 buffers (4.97 ns
   with ideal clocks). Inside the partition, ``rst_n`` clears the partition's own synchronizer
   stage, whose clear and output are joined by gates into the local reset net, and that net
   enables the bank and march clock gates. The partition's timing view gives this as a setup arc
   of 2.58 ns from the ideal clock edge (1.80 ns after 0.77 ns of clock latency). The arc is the
   assertion of the reset, which is asynchronous, and it is timed as a synchronous path because
   the gates cannot tell the edges apart. Repair after the clock tree rebuilt the top's net. On
   the routed trial the release reaches the four partition pins at 3.67 to 5.21 ns after the
   clock source (the top's registers are clocked about 2.3 to 2.6 ns after it), the worst path
   through a pin keeps 0.678 ns (``u_ring_0``, into a bank register's clear) and the march clock
   gates keep 0.756 ns. No change is planned. A synchronizer for each partition at the top would
   shorten the top's share only if placed beside the partition's pin (8 registers).

Accumulate loop
   The loop stays one cycle. Its worst path is bank 2's address compare for forwarding
   (``p2_address_q`` against ``fwd1_address_q``) into the forwarded sum, 0.167 ns on the routed
   trial, against 0.523 ns at global route with ideal clocks. It is inside the partition, whose
   utilization stays at the 56% start.

Crossbar and BIST compare
   These read ``syn_q`` and ``level_q`` after the expansion and close at 0.27 to 0.41 ns with no
   change. Release 1.4's ``level_q`` figure was taken on a layout repaired for 7.142 ns; repaired
   for 6.666 ns the path got stronger cells. The BIST compare spends 1.19 ns on ``syn_q[38]``
   driving 0.197 pF and three small buffers, so it is the class most likely to move between
   layouts.

Ports
   The port budgets in ns are unchanged, so no port path needs a budget change. The router input
   link keeps 0.672 ns inside.

Partition budgets
-----------------

The top's share of each partition path was read on the trial at global route with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Partition pins
     - Top's share on the trial
     - Budget at 150 MHz
   * - ``ev_valid``, ``ev_data``, ``ev_tick``
     - 1.30 ns
     - 3.0 ns input (unchanged)
   * - ``bist_start``
     - 2.05 ns
     - 3.0 ns input (unchanged)
   * - ``rst_n``
     - 4.97 ns before repair, 0.678 ns of slack after routing
     - 3.0 ns input (unchanged)
   * - ``ev_credit``, ``bist_done``, ``bist_fail``
     - slack through the pin 3.29, 1.92 and 3.63 ns
     - 3.0 ns output (unchanged)
   * - ``dr_valid``, ``dr_word``, ``dr_data``
     - slack through the pin 0.56 ns (``dr_valid`` into ``u_timestep``)
     - 3.0 ns output (unchanged)
   * - ``scan_en``, ``test_mode``
     - ``scan_en`` 8.08 ns over two cycles in the layout mode, held by case analysis in ``func``
       and ``bist``
     - 3.0 ns input (unchanged)
   * - ``scan_in`` / ``scan_out``
     - into a lockup latch, which borrows (0.927 ns of borrowing left in the partition, 2.014 ns
       at the top)
     - 2.0 ns input / 4.5 ns output (6.5 of 6.666 ns)

Cost
----

The plan adds no RTL and no cell of its own; what the repair adds for the shorter period is counted
by cause with ``make cell-growth``. The trial placed 15,069 cells at the top and 16,463 in each
partition, spares and ties included (80,921), against release 1.1's 82,607 and release 1.4's
81,739 with spares (79,913 without). Hold repair placed 317 cells in each partition, against 290
in release 1.4. The partition keeps its 56% starting utilization and queue depth, and the
outlines stay frozen.

Rebuilds
--------

The flow gives the same layout for the same inputs whatever the thread count: the release's first
clean rebuild, with four threads, gave the trial's final DEF of both levels byte for byte, though
the trial ran eight. The spare cells and the partition's released pins then changed both layouts,
so every figure here was read again on the release run (runs/closure-1.5.rst, The release layout),
which passed every check at both grades. There the thin margins of the trial grew: flat hold at the
fast corner 0.036 ns, memory input hold 0.137 ns, the accumulate loop 0.799 ns, and the top's worst
functional path is the reset release into ``u_ring_1`` at 0.336 ns.
