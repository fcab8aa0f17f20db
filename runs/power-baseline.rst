Power baseline of release 1.1
=============================

Acamar-DLS draws 90.92 mW on the testbench workload at the typical corner (1.20 V, 25 C) in run
``so-b86ed2f``, the clean sign-off run of commit b86ed2f that is release 1.1. The four ``dls_ring``
partitions take 62.71 mW of it and the top's own cells 28.22 mW. This record splits both levels'
power by group and by unit, so that later runs can be compared with it.

The breakdown was made with:

::

   make power-breakdown POWER_BREAKDOWN_SIGNOFF=RELEASE_BUILD/signoff

where ``RELEASE_BUILD`` is the build folder of the release run. It writes
``checks/power_breakdown.txt`` and ``checks/power_breakdown.json`` in the build folder, and it took
15 s.

What the breakdown reads
------------------------

Each level is read from its sign-off run folder. The power is the sign-off's own, from
``power/instances.tsv``, and nothing is recomputed except the clock-pin share below. Two lines of
the partition's table and the top's partition rows:

::

   instance                         cell                 internal_w  switching_w  leakage_w  total_w
   clkbuf_0_clk                     sg13g2_inv_16        6.657e-06   5.813e-05    1.008e-09  6.479e-05
   u_queue_2.entry_q[0]$_DFFE_PP_   sg13g2_sdfrbpq_1     5.741e-06   2.019e-10    6.614e-10  5.741e-06
   u_ring_0                         dls_ring             0.0         0.0          0.0        0.0

The partitions appear at the top as instances of zero power. Sign-off adds each partition's own
run power for them, so the breakdown takes ``power_mw`` of the partition's ``report.json`` (15.677
mW) for each of the four. The figures of ``report.json`` are:

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - dls_ring
     - acamar_dls
   * - power_mw
     - 15.677
     - 90.925
   * - internal_power_mw
     - 12.002
     - 20.763
   * - switching_power_mw
     - 3.671
     - 7.450
   * - clock_power_mw
     - 3.770
     - 5.142
   * - sequential_power_mw
     - 10.233
     - 10.231
   * - combinational_power_mw
     - 1.169
     - 5.179
   * - macro_power_mw
     - 0.505
     - 70.372

The clock network is found by connectivity in ``layout/final.v``. The trace starts at the net of
port ``clk`` and goes through buffers, inverters and clock gates (from their clock input to their
output). The buffers and inverters it passes are the clock tree, and the flip-flop, latch and
memory clock pins it reaches are the clock sinks. Every flip-flop, latch, memory and clock gate of
both levels is reached. At the top the trace also meets four antenna diodes at the partition clock
pins, which stay in the physical group.

Port buffers are the buffers whose input is a level input port or whose output drives a level
output port. Hold delay cells are the ``sg13g2_dlygate*`` cells. Fill, decap and antenna cells are
counted as physical.

The clock-pin share
-------------------

The power tool gives the clock-pin share. An OpenROAD session (scripts/power_clock_pins.tcl) loads
the run's final database, typical SPEF, port constraints and Liberty views, and sets every pin's
density and duty from ``activity/activity.tcl``. With the annotation unchanged, its total matches
``instances.tsv``:

.. list-table::
   :header-rows: 1

   * - Level
     - instances.tsv (mW)
     - OpenROAD session (mW)
   * - dls_ring
     - 15.676969
     - 15.676971
   * - acamar_dls
     - 28.216708
     - 28.216710

Every flip-flop, latch and memory then has the density of each pin set to zero except on its clock
pins, and its internal power is read back. That figure is the clock-pin share. Note that the duty
of each pin is kept, because the clock pin's internal power tables of the cells depend on the state
of the other pins (``RESET_B``, ``SCE``, ``Q``). For the memories this share holds most of their
power, because their views put the read and write energy on the clock pin, conditioned on the
enables.

The groups agree with the report's own split. Clock tree and clock gates add up to
``clock_power_mw``, the clock pins and the rest of the registers to ``sequential_power_mw``,
combinational, hold and port buffers to ``combinational_power_mw``, and at the top the memories
and the partitions to ``macro_power_mw``.

Power by group
--------------

A flip-flop or memory is counted in two groups, its clock pins and the rest.

.. list-table::
   :header-rows: 1

   * - Group
     - dls_ring cells
     - dls_ring (mW)
     - dls_ring (%)
     - acamar_dls cells
     - acamar_dls (mW)
     - acamar_dls (%)
   * - clock tree
     - 460
     - 3.740
     - 23.85
     - 377
     - 5.108
     - 5.62
   * - clock gates
     - 8
     - 0.030
     - 0.19
     - 9
     - 0.035
     - 0.04
   * - clock pins
     - 2,476
     - 9.700
     - 61.88
     - 1,839
     - 15.005
     - 16.50
   * - registers, less their clock pins
     - 2,472
     - 0.903
     - 5.76
     - 1,836
     - 1.810
     - 1.99
   * - combinational
     - 13,438
     - 1.094
     - 6.98
     - 11,536
     - 5.128
     - 5.64
   * - hold delay cells
     - 210
     - 0.057
     - 0.36
     - 105
     - 0.016
     - 0.02
   * - port buffers
     - 218
     - 0.019
     - 0.12
     - 640
     - 0.035
     - 0.04
   * - memories, less their clock pins
     - 4
     - 0.134
     - 0.86
     - 3
     - 1.079
     - 1.19
   * - partitions
     - 0
     - 0
     - 0
     - 4
     - 62.708
     - 68.97
   * - physical
     - 18,950
     - 0.000
     - 0.00
     - 65,502
     - 0.000
     - 0.00
   * - total
     - 35,760
     - 15.677
     - 100
     - 80,012
     - 90.925
     - 100

The clock pins split into flip-flops 9.278 mW, lockup latches 0.052 mW and memories 0.371 mW in
``dls_ring``, and 8.389, 0.032 and 6.585 mW at the top. The partition's power is 86% clock: its
tree, gates and clock pins. Its flip-flops are clocked on every cycle, and their data pins add
only 0.903 mW.

Power by unit
-------------

The unit is the first level of the instance name. Synthesis names most logic cells without
hierarchy (``_11499_``), so each of these is given to the unit that its fan-out reaches, when it
reaches only one. A cell that feeds several units, a level register or a port stays with the level,
as do the clock tree, the port buffers and the level's own registers (``dr_data_q``).

.. list-table::
   :header-rows: 1

   * - dls_ring unit
     - By name (mW)
     - Logic fed (cells)
     - Logic fed (mW)
     - Total (mW)
     - Share (%)
   * - u_queue_0 to u_queue_3
     - 1.696 to 1.766
     - 1,594 to 1,619
     - 0.088 to 0.099
     - 1.789 to 1.859
     - 11.41 to 11.86
   * - u_drain
     - 0.836
     - 375
     - 0.005
     - 0.841
     - 5.36
   * - u_bank_0 to u_bank_3
     - 0.590 to 0.663
     - 909 to 940
     - 0.112 to 0.136
     - 0.701 to 0.800
     - 4.47 to 5.10
   * - u_input
     - 0.391
     - 127
     - 0.033
     - 0.424
     - 2.70
   * - u_bist
     - 0.077
     - 672
     - 0.002
     - 0.079
     - 0.50
   * - u_reset_sync
     - 0.009
     - 1
     - 0.000
     - 0.009
     - 0.06
   * - level
     - 4.960
     - 1,776 stay
     - 0.260 stay
     - 4.051
     - 25.84

.. list-table::
   :header-rows: 1

   * - acamar_dls unit
     - By name (mW)
     - Logic fed (cells)
     - Logic fed (mW)
     - Total (mW)
     - Share (%)
   * - u_ring_0 to u_ring_3
     - 15.677 each
     - 0
     - 0
     - 15.677 each
     - 17.24 each
   * - u_expand
     - 8.692
     - 970
     - 0.323
     - 9.014
     - 9.91
   * - u_slot_xbar
     - 4.619
     - 7,414
     - 3.185
     - 7.804
     - 8.58
   * - u_link_in
     - 0.422
     - 244
     - 0.038
     - 0.460
     - 0.51
   * - u_key_table
     - 0.345
     - 350
     - 0.030
     - 0.375
     - 0.41
   * - u_link_out
     - 0.316
     - 327
     - 0.009
     - 0.325
     - 0.36
   * - u_feedback
     - 0.244
     - 223
     - 0.026
     - 0.270
     - 0.30
   * - u_bist_ctrl, u_timestep, u_reset_sync, u_config
     - 0.303
     - 195
     - 0.011
     - 0.315
     - 0.34
   * - level
     - 13.276
     - 2,395 stay
     - 1.558 stay
     - 9.654
     - 10.62

The largest register arrays (bit indices removed) are:

.. list-table::
   :header-rows: 1

   * - Level
     - Array
     - Bits
     - mW
     - uW per bit
   * - dls_ring
     - u_queue_0.entry_q to u_queue_3.entry_q
     - 338 each
     - 1.602 to 1.672
     - 4.739 to 4.948
   * - dls_ring
     - u_drain.dr_data_q
     - 128
     - 0.699
     - 5.464
   * - dls_ring
     - u_input.ev_data_q
     - 54
     - 0.370
     - 6.855
   * - dls_ring
     - u_bank_N.rd_q, fwd1_q, fwd2_q
     - 32 each
     - 0.075 to 0.093
     - 2.343 to 2.892
   * - acamar_dls
     - dr_data_q
     - 512
     - 2.850
     - 5.566
   * - acamar_dls
     - u_slot_xbar.g_partition.buffer_q
     - 432
     - 2.463
     - 5.701
   * - acamar_dls
     - u_slot_xbar.g_partition.lane_q
     - 216
     - 1.397
     - 6.467
   * - acamar_dls
     - u_expand.syn_q
     - 128
     - 0.926
     - 7.234
   * - acamar_dls
     - u_slot_xbar.g_partition.credit_q
     - 64
     - 0.419
     - 6.543

The report lists twenty arrays a level.

Checks and limits
-----------------

The breakdown fails on a missing file, on a line of ``instances.tsv``, ``final.v`` or the clock-pin
table that it cannot read, when the OpenROAD session's total is more than 0.5% from
``instances.tsv``, and when the groups differ by more than 0.1% from ``instances.tsv`` or from the
level's ``power_mw``. The last check catches a partition run that no longer matches the top's.
``make power-breakdown-case`` runs two bad cases, and the breakdown must fail on each: a top whose
partition run now says 1.8 mW where the top was signed off with 1.5 mW, and a power table with a
field that is no number.

The unit split of the logic named without hierarchy is an attribution by connectivity, not a figure
of the power tool. The partition's power at the top is taken as a whole from its own run, with that
run's activity, and is not split by unit here.
