Power recovery of release 1.2
=============================

Release 1.2 gates the clocks of the registers that hold on most cycles. Each event queue entry (15
per queue, 4 queues per partition), each lane of the partition's bus input register, the partition's
drain register, each crossbar buffer place at the top (16) and each of the top's 4 drain lanes now
has its own ``dls_clock_gate`` (``sg13g2_slgcp_1``), and the hold multiplexers of those registers
are gone. ``EVENT_QUEUE_DEPTH`` went from 13 to 15 to keep the partition's 56% starting utilization.
The top's 650 pins are held at their release 1.1 positions. The flow now gives the 0.1 ns hold
margin into the memories to their BIST clock pins as well. For the top's hold repair alone, every
input port's minimum input delay is lowered by 0.06 ns, and the partition takes no port margin.
Setup repair also puts the memory margin on the registers that take the memories' read data, and
turns any pair of inverters on read data into one buffer. In so-dc359ab this happened once, in the
partition at clock tree synthesis, and neither final netlist holds such a buffer.

On the testbench workload at the typical corner the block draws 50.81 mW in so-dc359ab, against
90.92 mW in so-b86ed2f. Each ``dls_ring`` partition fell from 15.68 to 7.12 mW, and the top's own
cells and memories from 28.22 to 22.33 mW. The energy per event is 105.32 pJ (3.446 events per
cycle at 140 MHz). The report of so-b86ed2f does not record it, and by the same rule it would
read 188.5 pJ.

Both levels were split with the breakdown of the power baseline of release 1.1:

::

   make power-breakdown POWER_BREAKDOWN_SIGNOFF=RUN_BUILD/signoff BUILD=OUTPUT

It passed on both runs in under 20 s, and the groups add up to ``power_mw`` of each level. The
figures of the idea sections come from the same run folders. The clock tree, the gates and the
drivers of each bus are traced in ``layout/final.v``, the densities and duties are those of
``activity/activity.tcl``, and the clock-pin power is the breakdown's. A density is given below in
toggles per cycle (140 MHz), so the clock itself reads 2.

Power by group
--------------

.. list-table::
   :header-rows: 1

   * - Group
     - dls_ring so-b86ed2f (mW)
     - dls_ring so-dc359ab (mW)
     - acamar_dls so-b86ed2f (mW)
     - acamar_dls so-dc359ab (mW)
   * - clock tree
     - 3.740
     - 1.668
     - 5.108
     - 3.187
   * - clock gates
     - 0.030
     - 0.168
     - 0.035
     - 0.117
   * - clock pins
     - 9.700
     - 2.312
     - 15.005
     - 10.673
   * - registers, less their clock pins
     - 0.903
     - 1.581
     - 1.810
     - 2.382
   * - combinational
     - 1.094
     - 1.199
     - 5.128
     - 4.814
   * - hold delay cells
     - 0.057
     - 0.042
     - 0.016
     - 0.049
   * - port buffers
     - 0.019
     - 0.021
     - 0.035
     - 0.030
   * - memories, less their clock pins
     - 0.134
     - 0.132
     - 1.079
     - 1.073
   * - partitions
     - 0
     - 0
     - 62.708
     - 28.487
   * - total
     - 15.677
     - 7.122
     - 90.925
     - 50.813

The clock gates number 8 and 71 in the partition, and 9 and 29 at the top. The flip-flop clock
pins of the partition fell from 9.278 to 1.941 mW. At the top they fell from 8.389 to 4.067 mW,
while the memories' clock pins stayed at 6.58 mW.

Power by unit
-------------

Each total includes the logic named without hierarchy that feeds the unit alone. The partition's
``u_reset_sync`` (0.009 mW) is counted with the level. At the top, the so-dc359ab netlist names
the drain lanes ``g_drain[N]``, and they are counted with the level, where ``dr_data_q`` was in
so-b86ed2f. The row "others" holds ``u_bist_ctrl``, ``u_timestep``, ``u_reset_sync`` and
``u_config``.

.. list-table::
   :header-rows: 1

   * - dls_ring unit
     - so-b86ed2f (mW)
     - so-dc359ab (mW)
   * - u_queue_0
     - 1.794
     - 0.408
   * - u_queue_1
     - 1.789
     - 0.395
   * - u_queue_2
     - 1.859
     - 0.407
   * - u_queue_3
     - 1.835
     - 0.396
   * - u_bank_0
     - 0.701
     - 0.698
   * - u_bank_1
     - 0.800
     - 0.811
   * - u_bank_2
     - 0.751
     - 0.776
   * - u_bank_3
     - 0.744
     - 0.732
   * - u_drain
     - 0.841
     - 0.220
   * - u_input
     - 0.424
     - 0.247
   * - u_bist
     - 0.079
     - 0.079
   * - level
     - 4.060
     - 1.952

.. list-table::
   :header-rows: 1

   * - acamar_dls unit
     - so-b86ed2f (mW)
     - so-dc359ab (mW)
   * - u_ring_0 to u_ring_3
     - 15.677 each
     - 7.122 each
   * - u_expand
     - 9.014
     - 9.007
   * - u_slot_xbar
     - 7.804
     - 6.538
   * - u_link_in
     - 0.460
     - 0.464
   * - u_key_table
     - 0.375
     - 0.377
   * - u_link_out
     - 0.325
     - 0.326
   * - u_feedback
     - 0.270
     - 0.270
   * - others
     - 0.314
     - 0.307
   * - level
     - 9.654
     - 5.038

Largest register arrays
-----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - so-b86ed2f array (bits)
     - mW
     - so-dc359ab array (bits)
     - mW
   * - dls_ring
     - u_queue_N.entry_q (338 each)
     - 1.602 to 1.672
     - u_input.g_lane.ev_data_q (54)
     - 0.187
   * - dls_ring
     - u_drain.dr_data_q (128)
     - 0.699
     - u_queue_N.g_entry.entry_q (390 each)
     - 0.169 to 0.174
   * - dls_ring
     - u_input.ev_data_q (54)
     - 0.370
     - u_bank_N.rd_q (32 each)
     - 0.084 to 0.091
   * - dls_ring
     - u_bank_N.rd_q (32 each)
     - 0.081 to 0.093
     - u_drain.dr_data_q (128)
     - 0.078
   * - acamar_dls
     - dr_data_q (512)
     - 2.850
     - u_slot_xbar.g_partition.g_place.buffer_q (432)
     - 1.429
   * - acamar_dls
     - u_slot_xbar.g_partition.buffer_q (432)
     - 2.463
     - u_slot_xbar.g_partition.lane_q (216)
     - 1.399
   * - acamar_dls
     - u_slot_xbar.g_partition.lane_q (216)
     - 1.397
     - u_expand.syn_q (128)
     - 0.939
   * - acamar_dls
     - u_expand.syn_q (128)
     - 0.926
     - u_slot_xbar.g_partition.credit_q (64)
     - 0.408
   * - acamar_dls
     - u_slot_xbar.g_partition.credit_q (64)
     - 0.419
     - g_drain.dr_data_q (512)
     - 0.147

The drain lanes' array is given in the last row to pair it with ``dr_data_q``. In so-dc359ab the
fifth largest top array is ``u_link_out.data_q`` (40 bits, 0.234 mW), and ``g_drain.dr_data_q`` is
the sixth.

Clock tree
----------

The new gates split each level's tree into a trunk that toggles on every cycle and branches that
toggle only when their gate is open. A stage is a buffer or inverter between the ``clk`` port and
the gate's clock pin.

.. list-table::
   :header-rows: 1

   * - Level and run
     - Buffers
     - Inverters
     - Tree (mW)
     - Above the gates (cells, mW)
     - Below the gates (cells, mW)
   * - dls_ring, so-b86ed2f
     - 315
     - 145
     - 3.740
     - 315, 3.187
     - 145, 0.552
   * - dls_ring, so-dc359ab
     - 123
     - 470
     - 1.668
     - 47, 1.077
     - 546, 0.591
   * - acamar_dls, so-b86ed2f
     - 377
     - 0
     - 5.108
     - 311, 4.827
     - 66, 0.281
   * - acamar_dls, so-dc359ab
     - 183
     - 218
     - 3.187
     - 155, 2.753
     - 246, 0.434

The gates of so-dc359ab sit as follows. "Open" is the share of cycles in which the gate passes a
clock pulse.

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Stages above
     - Tree cells below
     - Sinks below
     - Open (%)
     - Tree below (mW)
     - Gates (mW)
   * - u_queue_N.g_entry[N]
     - 60
     - 3 to 4
     - 372
     - 1,568
     - 0.05 to 0.12
     - 0.004
     - 0.127
   * - u_input.g_lane[N]
     - 2
     - 3
     - 11
     - 54
     - 14.2, 37.8
     - 0.022
     - 0.009
   * - u_drain.u_data_gate
     - 1
     - 2
     - 20
     - 128
     - 3.0
     - 0.008
     - 0.002
   * - u_bank_N (existing)
     - 4
     - 1 to 2
     - 122
     - 732
     - 34.4 to 36.3
     - 0.558
     - 0.022
   * - u_bist.u_march_N (existing)
     - 4
     - 4
     - 21
     - 108
     - 0.05
     - 0.000
     - 0.008
   * - g_drain[N] (top)
     - 4
     - 6 to 8
     - 102
     - 513
     - 3.0
     - 0.033
     - 0.009
   * - u_slot_xbar g_place[N] (top)
     - 16
     - 8
     - 92
     - 432
     - 14.5 to 28.4
     - 0.145
     - 0.072
   * - existing top gates
     - 9
     - 7 to 9
     - 52
     - 257
     - 0.04 to 96.1
     - 0.256
     - 0.036

In the partition the trunk now costs 1.077 mW, against 3.187 mW in so-b86ed2f, and the 372 cells
below the queue gates cost 0.004 mW, because those gates open in at most 0.12% of cycles. In
so-b86ed2f the entries' outputs also changed on fewer than 0.1% of cycles, so the queues store few
events in this workload. At the top the new gates sit 6 to 8 stages down, close to their registers,
so the trunk keeps 155 cells and 2.753 mW. What remains above the gates drives the partitions'
clock pins, the memories' gates and the registers that still load on every cycle. The 372 cells
below the queue gates are the main reason that the partition's tree grew from 460 to 593 cells,
although its power fell. Seven of the 8 top lockup latches are clocked below gates, one of them
below a drain gate (513 sinks for 512 bits) and none below the crossbar gates.

Registers that load every cycle while holding
---------------------------------------------

A register is counted as loading on every cycle when its clock pin has the clock's density. The
gated arrays changed as follows, per partition and at the top.

.. list-table::
   :header-rows: 1

   * - Array
     - Total so-b86ed2f (mW)
     - Total so-dc359ab (mW)
     - Clock pins so-b86ed2f (mW)
     - Clock pins so-dc359ab (mW)
     - Rest so-b86ed2f (mW)
     - Rest so-dc359ab (mW)
   * - u_queue_0 to u_queue_3 entries
     - 6.527
     - 0.683
     - 6.501
     - 0.007
     - 0.026
     - 0.676
   * - u_drain.dr_data_q
     - 0.699
     - 0.078
     - 0.685
     - 0.020
     - 0.015
     - 0.059
   * - u_input ev_data_q
     - 0.370
     - 0.187
     - 0.247
     - 0.064
     - 0.123
     - 0.123
   * - top dr_data_q
     - 2.850
     - 0.147
     - 2.792
     - 0.085
     - 0.058
     - 0.063
   * - u_slot_xbar buffer_q
     - 2.463
     - 1.429
     - 1.990
     - 0.379
     - 0.473
     - 1.051

The rest is the registers' power on their other pins. It rose on the queue entries and the
crossbar buffers because their D pins now see the write bus directly, where the hold multiplexer
used to keep them quiet. That gives back about 0.68 mW of each partition's saving and 0.58 mW of
the top's.

Registers that still load on every cycle hold 0.579 mW of clock-pin power in each partition (106
bits in 38 arrays) and 3.204 mW at the top (639 bits in 71 arrays). No partition array has more
than 4 bits or 0.024 mW (``u_bist.fail_q``, ``u_queue_N.count_q``, ``u_queue_N.owed_q``, the drain
word stages). At the top the largest are the candidates below. Gating can save at most the
clock-pin power given, less about 2 to 6 µW for each gate.

.. list-table::
   :header-rows: 1

   * - Array (bits, kind)
     - Clock pins (mW)
     - Q toggles per bit and cycle
   * - u_slot_xbar.g_partition.lane_q (216, DFFE)
     - 0.992
     - 0.155
   * - u_slot_xbar.g_partition.credit_q (64, DFF)
     - 0.353
     - 0.076
   * - u_link_out.data_q (40, DFFE)
     - 0.228
     - 0.005
   * - u_bist_ctrl.fail_q (19, DFFE)
     - 0.114
     - 0
   * - u_feedback.entry_q (22, DFFE)
     - 0.104
     - 0.012
   * - u_slot_xbar.g_partition.level_q (16, DFFE)
     - 0.095
     - 0.017
   * - dr_word_q (16, DFF)
     - 0.080
     - 0.014

The crossbar's ``lane_q`` registers load on ``send_with``, which is formed before the late word
accept so that it stays off that path. Gating them would feed this enable to a gate whose clock
arrives earlier than the registers' own, which leaves it less setup time than it has now. The
saving is at most 0.992 mW. Because a lane loads at least on every cycle that it sends, and the
lanes' ``ev_valid`` duty averages 0.29, the real figure is nearer 0.70 mW.

Buses that toggle while not valid
---------------------------------

A data bit that changes at most once for each valid word toggles at most once per valid cycle, and
about half as often for random data. Every bus below stays within that, with no bit above its
valid duty. Each figure is the same within 0.001 in both runs, so only so-dc359ab is given. The
partition's own ports carry the same stream as ``u_ring_0`` at the top.

.. list-table::
   :header-rows: 1

   * - Bus
     - Data toggles per bit and cycle (mean, highest bit)
     - Valid duty
   * - ev_data lane 0, u_ring_0 to u_ring_3
     - 0.20 to 0.23, 0.28
     - 0.38 to 0.46
   * - ev_data lane 1, u_ring_0 to u_ring_3
     - 0.08 to 0.13, 0.14
     - 0.14 to 0.24
   * - u_expand.syn_q, the word bus into the crossbar
     - 0.32, 0.36
     - 0.67 (``syn_valid_q``), captured in 66% of cycles
   * - dr_data, u_ring_0 to u_ring_3
     - 0.009 to 0.010, 0.014
     - 0.030

The switching power of the cells that drive these nets, traced back through buffers to their
registers, is 0.312 and 0.329 mW for the eight event lanes at the top, 0.174 and 0.177 mW for
``syn_q``, 0.0046 and 0.0040 mW for the partition's ``dr_data`` ports and 0.023 and 0.023 mW for
the top's ``dr_data`` ports in so-b86ed2f and in so-dc359ab. That power is spent on valid words.
Nothing was done here, and nothing can be gained.

Memory enables, addresses and data in idle cycles
-------------------------------------------------

The four partition memories are ``u_bank_N.u_memory.u_macro`` (two-port, read port A, write port
B). The top's are ``u_expand.u_sram_0``, ``u_expand.u_sram_1`` and ``u_key_table.u_sram``
(``.u_macro``, one port). All BIST enables (``*_BIST_EN``, ``*_BIST_MEN``, ``*_BIST_REN``,
``*_BIST_WEN``) are constant in the workload. The figures are those of so-dc359ab, and
so-b86ed2f differs from them by at most 0.004.

.. list-table::
   :header-rows: 1

   * - Memory
     - Enable duty
     - Clocked cycles (%)
     - Address toggles (mean, highest bit)
     - Data toggles (mean)
     - so-b86ed2f (mW)
     - so-dc359ab (mW)
   * - u_bank_0
     - A_MEN 0.151, B_MEN 0.170
     - 34.4
     - A 0.141, 0.182, B 0.111, 0.165
     - B_DIN 0.059
     - 0.110
     - 0.109
   * - u_bank_1
     - A_MEN 0.173, B_MEN 0.192
     - 36.3
     - A 0.155, 0.200, B 0.130, 0.186
     - B_DIN 0.078
     - 0.146
     - 0.145
   * - u_bank_2
     - A_MEN 0.164, B_MEN 0.183
     - 35.6
     - A 0.148, 0.181, B 0.128, 0.167
     - B_DIN 0.074
     - 0.131
     - 0.131
   * - u_bank_3
     - A_MEN 0.153, B_MEN 0.172
     - 35.9
     - A 0.136, 0.161, B 0.119, 0.162
     - B_DIN 0.068
     - 0.118
     - 0.118
   * - u_sram_0
     - A_MEN 0.753, A_REN 0.663, A_WEN 0.091
     - 85.0
     - 0.243, 0.618
     - A_DIN 0.163, A_BM 0.137
     - 3.722
     - 3.721
   * - u_sram_1
     - A_MEN 0.755, A_REN 0.663, A_WEN 0.093
     - 85.0
     - 0.243, 0.618
     - A_DIN 0.163, A_BM 0.137
     - 3.748
     - 3.740
   * - u_key_table.u_sram
     - A_MEN 0.117, A_REN 0.060, A_WEN 0.056
     - 96.1
     - 0.045, 0.087
     - A_DIN 0.133, A_BM 0.224
     - 0.194
     - 0.194

A bit can change into an access cycle at most once per access, so toggles above the enable's duty
must fall in idle cycles. The partition's read address shows this, as its busiest bit toggles 0.16 to
0.20 times per cycle against an ``A_MEN`` duty of 0.15 to 0.17. The write address and data stay
under ``B_MEN``'s duty, so no idle toggling can be shown there. At the top the write data changes
without a write. ``A_DIN`` toggles 0.163 times per bit and cycle against an ``A_WEN`` duty of 0.091
and 0.093 in the expansion memories (at least 43% of the toggles without a write), and 0.133
against 0.056 in the key table (at least 58%), whose byte mask toggles 0.224 times (at least 75%).
The addresses stay under ``A_MEN``'s duty. Whether the rest of the toggles fall in idle cycles
cannot be told from densities averaged over the run.

The memory views give a clock edge with ``MEN``, ``REN`` and ``WEN`` low no energy, so the clock
pulses that reach a memory without an access (the key table is clocked on 96% of cycles and
accessed on 12%) cost nothing. Data and mask toggles are charged whether the memory is enabled or
not. Nothing was done here in release 1.2. Holding the address, data and mask when there is no
access can save at most the memories' power less their clock pins, 1.073 mW at the top and
0.132 mW per partition.

BIST engines and scan logic in functional use
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Logic
     - so-b86ed2f (mW)
     - so-dc359ab (mW)
   * - u_bist, each partition
     - 0.077
     - 0.076
   * - u_bist.u_march_0 to u_march_3, each partition
     - 0.016
     - 0.015
   * - u_bist_ctrl
     - 0.220
     - 0.216
   * - u_expand.u_march_syn0, u_march_syn1
     - 0.0123, 0.0085
     - 0.0097, 0.0067
   * - u_key_table.u_march_kt
     - 0.0037
     - 0.0047
   * - lockup latches, 8 in each partition
     - 0.052
     - 0.000
   * - lockup latches, 8 at the top
     - 0.032
     - 0.024
   * - scan_en tree, each partition (416 and 471 cells)
     - 0.000
     - 0.000
   * - scan_en tree, top (344 and 394 cells)
     - 0.000
     - 0.000

The march engines are already gated and open on 0.04% to 0.05% of cycles. Most of what is left is
the clock pins of registers that hold through the workload, 0.215 mW in ``u_bist_ctrl``
(``fail_q`` alone 0.114 mW, ``armed_q`` 0.042 mW) and 0.061 mW in each ``u_bist``. The partition's
lockup latches now sit below the queue-entry gates (the 1,568 sinks there are 1,560 entry bits and
8 latches), so their 0.052 mW went with them. ``scan_en`` never toggles in the workload, and its
tree draws leakage alone (0.06 µW in the partition, 0.08 µW at the top). Nothing else was done
here. Gating the BIST controllers' registers on a BIST run can save at most 0.215 mW at the top and
0.061 mW per partition.

Hold buffers
------------

The count takes the instances named ``hold*`` and every ``sg13g2_dlygate*`` cell.

.. list-table::
   :header-rows: 1

   * - Level
     - so-b86ed2f (cells, mW)
     - so-dc359ab (cells, mW)
     - of which sg13g2_dlygate*
   * - dls_ring
     - 302, 0.068
     - 322, 0.061
     - 210 and 184
   * - acamar_dls
     - 251, 0.020
     - 1,174, 0.059
     - 105 and 840

At the top the flow's hold repair at clock tree synthesis inserted 1,163 cells, against 246 for
release 1.1 (``7_cts_hold_cells.rpt``). The 1,174 hold cells of ``final.v`` form 1,022 chains, which
end as follows.

.. list-table::
   :header-rows: 1

   * - Chain ends
     - Cells
     - mW
   * - the drain lanes' ``dr_data_q`` D pins
     - 633
     - 0.015
   * - ``dr_data``, ``dr_word`` and ``dr_valid`` output ports
     - 357
     - 0.006
   * - memory BIST pins (address, enables)
     - 44
     - 0.000
   * - memory data and address pins
     - 34
     - 0.012
   * - ``u_link_in`` input registers
     - 3
     - 0.000
   * - ``dr_word_q`` and ``dr_valid_q``
     - 23
     - 0.001
   * - other logic and scan inputs
     - 80
     - 0.025

With the pins at their release 1.1 positions, 512 chains end on the drain lanes' ``dr_data_q`` D
pins, one for each bit, against 156 in so-b86ed2f, and 357 single cells sit between the drain
registers and the output ports. The drain gates still put two more cells between the clock port and
those registers (11 to 12, against 9 to 10), while the partitions' clock pins stay 3 stages from the
port, and the partition's timing view still gives its earliest ``dr_data`` output 0.656 ns after the
clock at the fast corner, against 0.517 ns in so-b86ed2f. Why those paths need added delay again was
not traced. Three cells sit on ``u_link_in``, where so-b86ed2f has none. Of the chains, 34 start at
input ports through buffers alone (31 at ``rtin_data``), which the repair times against a minimum
input delay 0.06 ns lower. The top's hold cells cost 0.039 mW more than in so-b86ed2f, with 923 more
cells, but 990 of them sit on the rarely toggling drain data and drain ports and together cost 0.022
mW. In the partition the repair inserted 271 cells, against 221 for release 1.1, the final count
grew by 20 cells and the power fell by 0.007 mW.

What did not pay or was not taken
---------------------------------

- The D pins of the gated registers see the write bus directly, which added 0.68 mW to each
  partition's "registers, less their clock pins" and 0.58 mW at the top.
- The 71 partition gates cost 0.168 mW (0.127 mW for the 60 queue gates), and the 29 top gates
  0.117 mW.
- ``lane_q`` was not gated, and its enable would meet a tighter setup at a gate. Gating would save
  at most 0.992 mW, nearer 0.70 mW.
- Other registers that load every cycle hold 0.579 mW of clock pins per partition, in arrays of at
  most 4 bits and 0.024 mW, and 2.21 mW at the top outside ``lane_q``, of which
  ``credit_q`` holds 0.353 mW and changes on 7.6% of cycles.
- The event, synapse and drain buses do not toggle between valid words. Their drivers' 0.33, 0.18
  and 0.03 mW are spent on valid words.
- Memory data and masks toggle without writes. Quieting them saves at most 1.073 mW at the top and
  0.132 mW per partition. Idle memory clocks cost nothing.
- The BIST controllers could save at most 0.215 mW at the top and 0.061 mW per partition. The
  scan_en tree draws leakage alone.
- The top's hold cells cost 0.039 mW more than in so-b86ed2f. With the pins at their release 1.1
  positions, 990 of the 1,174 sit on the drain data and drain ports.

Checks and limits
-----------------

Both sign-off runs of so-dc359ab end with verdict PASS. The goals check reads 7.12 mW against the
partition's 8.0 mW, and 50.81 mW and 105.32 pJ an event against the block's 77.2 mW and 160 pJ.
The record check does not apply to these runs, which write their figures without comparing them,
so no figure was checked against release 1.1 there.

The partition's power comes from its own run, whose event stream is ``u_ring_0``'s, and the top
counts each of its four partitions at that same 7.122 mW. ``u_ring_0`` carries the least traffic
of the four (``ev_valid`` duty 0.38 and 0.14 on its two lanes, against up to 0.46 and 0.24 on the
others), so the block's figure is low by whatever the busier partitions draw beyond it. The address
and data toggles of the memories are averages over the run, so the share that falls in idle cycles
is given only as a lower bound.
