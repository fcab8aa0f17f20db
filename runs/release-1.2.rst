Release 1.2
===========

Release 1.2 of Acamar-DLS is the clean sign-off run ``so-dc359ab``: ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of commit dc359ab, with ``build/`` linked to an empty
folder, and then ``make handoff`` on the same build at the commit that the README names for the
rebuild (which changes documents only). Both levels gave SIGNOFF PASS (29 checks at ``dls_ring``,
30 at ``acamar_dls``, with the lock compared and the power goals met), every own check passed, and
``make signoff`` took 1,460 s on 15 cores. The release bars then passed on the same build, each
level into a folder of its own:

::

   signoff run signoff/dls_ring.toml --release -j 4 --out build/release/dls_ring
   SIGNOFF PASS dls_ring: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/acamar_dls.toml --release -j 4 --out build/release/acamar_dls
   SIGNOFF PASS acamar_dls: 31 passed; not applicable: frozen, rebuilt, faults

The block's workload power at the typical corner fell from 90.92 mW to 50.81 mW (44%), and the
energy per event from 188.5 pJ to 105.3 pJ. The goals are 77.2 mW and 160 pJ for the block and
8.0 mW for each partition. runs/power-baseline.rst breaks down release 1.1's power, and
runs/power-1.2.rst gives the breakdown of both releases by group and by unit, with each idea that
was looked at and what it gained or would have gained.

What changed from release 1.1
-----------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Files
     - Reason
   * - each event queue entry, each lane of the partition's bus input register, the partition's
       drain register, each crossbar buffer place and each of the top's drain lanes loads on a
       clock gate of its own; the hold multiplexers of those registers are gone
     - rtl/ring_queue.sv, rtl/ring_input.sv, rtl/ring_drain.sv, rtl/dls_ring.sv,
       rtl/dls_slot_xbar.sv, rtl/acamar_dls.sv
     - flip-flop clock pins took 9.28 of each partition's 15.68 mW, 6.6 mW of it in queue entries
       that hold on most cycles, and 2.85 and 2.46 mW at the top in the drain lanes and crossbar
       buffers
   * - each gated register lives in its generate block, and readers take a packed array of their
       values
     - the same RTL files
     - kept in one unpacked array written on several clocks, the gated entries reached the
       sign-off's RTL reader as a memory that no library maps, and its RTL check could not run
   * - ``EVENT_QUEUE_DEPTH`` is 15
     - rtl/dls_pkg.sv
     - without the hold multiplexers the partition started placement at 52.07% utilization at a
       depth of 13; at 16 it read 58.66%, at 15 it reads 56.34% (specification's 56%, 1% tolerance)
   * - the hold repair's 0.1 ns margin into the memories covers their BIST clock pins
     - flow/backend_common.tcl
     - the margin went only to clock pins with a clock-to-output arc, which the BIST clock pins
       lack, so the BIST inputs ended at 0.033 and 0.038 ns of hold
   * - setup repair puts the memory margin on the registers that take read data too, and turns
       inverter pairs on read data into buffers
     - flow/backend_common.tcl
     - a read data register placed 600 um from its memory pin kept 0.203 ns of setup, under the
       specification's 0.357 ns (memory path check on the first 1.2 layout)
   * - the top's hold repair lowers every input port's minimum delay by 0.06 ns for the repair alone
     - flow/backend_common.tcl, flow/acamar_dls/backend.tcl, flow/dls_ring/backend.tcl
     - the clean run of 54c2ad8 passed sign-off but missed the flat timing's hold by up to 0.010 ns
       on top input paths (below)
   * - the block's 650 pins are placed at their release 1.1 positions
     - scripts/released_pins.py, flow/acamar_dls/released_pins.tcl, flow/acamar_dls/floorplan.tcl,
       flow/flow.mk
     - the pin placer moved ``rst_n`` and ``scan_out[7:0]`` by 21.84 um with the new netlist
   * - power goals for both levels
     - signoff/acamar_dls.toml, signoff/dls_ring.toml
     - the block's 77.2 mW and 160 pJ an event, and the partition's 8.0 mW share of the plan
   * - ``make power-breakdown`` with its bad cases
     - scripts/power_breakdown.py, scripts/power_breakdown.mk, scripts/power_clock_pins.tcl,
       tests/cases/power_breakdown/, scripts/ci.sh
     - nothing in the project said where the power went

The testbench is that of release 1.1, unchanged. Its twelve runs pass at every RTL step (queue
depths 13, 16 and 15). The design review records the two faults that a review of the gating found
(doc/design_review.rst, rows P1 and P2).

Runs on the way
---------------

The first layouts with the gated RTL at depth 13 read 7.01 mW for the partition and 22.35 mW for
the top's own cells (sign-off's power check alone), so the goal was met by the first attempt, and
no second attempt at power was needed. Each step was judged on sign-off's power check of the
complete layout rather than on an estimate at placement or after the clock tree, because the
whole flow of both levels took about three minutes here; no placement-stage power estimate was
made. The work after that held the other targets:

- Utilization: the floorplan check failed at 52.07% (depth 13) and 58.66% (depth 16), and passes
  at 56.34% (depth 15).
- RTL check: ``ERROR rtl ... these cells are in no Liberty file and no [[macro]]: $mem_v2`` on the
  first full run, fixed by the generate blocks above.
- Memory paths on the first full run (depth 15): ``FAIL u_expand.u_sram_1.u_macro/A_DOUT[26]:
  setup slack 0.2031 ns, under 0.357``. With the read margin, repair met it with two ``sg13g2_inv_4``,
  which the check counts as logic (``passes rebuffer4856 (sg13g2_inv_4), rebuffer4857 (sg13g2_inv_4)
  on the way to its register``); the flow now turns such pairs into buffers.
- Clean run ``so-54c2ad8``: SIGNOFF PASS at both levels, but ``FAIL mode func, corner fast: hold
  slack -0.007 ns`` in the flat timing, from ``rtin_valid`` into ``u_feedback.ready_q`` and from
  ``scan_en`` into a crossbar buffer's ``SCE`` (-0.010 ns in ``shift``). The flat session counts the
  port budgets from a register at the mean arrival over both levels, the flow from one over both
  corners. A margin on the registers that ports reach through buffers alone did not cover paths
  through logic; the lowered input delay does. Applied to the partition too, it padded ``rst_n``
  into the bank clock gates until their setup failed by 0.020 ns, so the partition takes none.
- Clean run ``so-c507adf``: SIGNOFF PASS at both levels, every own check and both release bars
  passed, but the block's pins had moved from their released places.
- Holding the partition's pins at their release 1.1 places as well changed the top's clock tree
  so that the flat timing missed hold on the feedback inputs by 0.018 ns, and by 0.015 ns with a
  port margin of 0.2 ns; that attempt was stopped, and only the block's pins are held.

Before and after
----------------

Sign-off figures, release 1.1 (``so-b86ed2f``) against release 1.2 (``so-dc359ab``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dls_ring`` 1.1
     - ``dls_ring`` 1.2
     - ``acamar_dls`` 1.1
     - ``acamar_dls`` 1.2
   * - workload power (mW), partitions included at the top
     - 15.677
     - 7.122
     - 90.925
     - 50.813
   * - internal / switching (mW)
     - 12.002 / 3.671
     - 4.916 / 2.202
     - 20.763 / 7.450
     - 15.986 / 6.337
   * - worst setup past the latches, ``func`` slow (ns)
     - 0.310
     - 0.003
     - 0.396
     - 0.355
   * - worst hold, fast (ns)
     - 0.033
     - 0.013
     - 0.038
     - 0.080
   * - flat timing, setup past the latches / hold (ns)
     - 0.395 / 0.021 (both levels)
     - 0.353 / 0.013 (both levels)
     -
     -
   * - placed cells
     - 16,807
     - 16,017
     - 15,379
     - 15,436
   * - cell area (um2)
     - 281,250
     - 285,514
     - 235,896
     - 241,455
   * - synthesized cells
     - 13,692
     - 12,653
     - 11,466
     - 10,593
   * - hold cells in the final layout
     - 302
     - 322
     - 251
     - 1,174
   * - wire length (m)
     - 0.894
     - 0.953
     - 1.280
     - 1.278
   * - static drop (%)
     - 0.152
     - 0.153
     - 0.322
     - 0.335
   * - clock insertion / skew, slow (ns)
     - 1.070 / 0.203
     - 1.258 / 0.341
     - 1.989 / 0.108
     - 2.000 / 0.150

The block's placed total is 79,504 cells against 82,607. Power by group and by unit for both
levels, before and after, is in runs/power-1.2.rst. The partition's worst setup past the latches
is now 0.003 ns, from ``rst_n`` into ``u_bank_0.u_clock_gate``, because the layout and sign-off count
the port budget from different reference registers; it passes, and the README lists it. The top's
hold cells rose to 1,174, 512 chains of them on the drain lanes' data inputs, whose gated clocks
arrive later than the partitions' outputs change; they toggle only with drained data and cost
0.059 mW in all.

Hand-off
--------

``make handoff`` on the build of ``so-dc359ab``, at commit 83ace54 (documents only after dc359ab),
took 112 s and passed its checks of the pin order, the scan chains,
the BIST sequence and the hand-off constraints. The block's pins in doc/pinout.rst equal release
1.1's; the partition's moved. SHA-256 of the hand-off files:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``acamar_dls.def``
     - ``63f0ac39b0d0d6e9e7d0f71aa7f117687939adbdf54f506e39cfab39cae74dc8``
   * - ``acamar_dls.gds``
     - ``a14954aff8e74726c8efba2303643f52822033737c89daadce6d244603fc23e3``
   * - ``acamar_dls.lef``
     - ``47658e17e8b9f4e4b940e5a51df9b0b5f28985be5e7515fb6df4ce81575f055e``
   * - ``acamar_dls.v``
     - ``cfa933f5cf5092ae9990a2e95887816a5f22e2d7e3a08d9d00955acdc5757ddc``
   * - ``acamar_dls_bist.sdc``
     - ``f431769e40debdf13357ad0233055032190dd38cf8bb8d6079d50b9c63b44dff``
   * - ``acamar_dls_fast.lib``
     - ``7369c9185218c509176eb0cf8bb5f14d8e28d8f8827d232cd94345550becb2e1``
   * - ``acamar_dls_fast.spef``
     - ``832bdc8eebbadcf0249c599cd7abc4ddb056d09400edbf744ad2e9b63b5e3adb``
   * - ``acamar_dls_func.sdc``
     - ``b5c42cb78b92787ebad1ab62dc64c49d3d33052c3ca2778ade2dd656d7af3970``
   * - ``acamar_dls_shift.sdc``
     - ``1a6ad32f268ffc4f5fe4c7181c709bc9ddc27398a2c681e9a561f05efcaee722``
   * - ``acamar_dls_slow.lib``
     - ``f71594beb4fb03bf87d44c78e3deac8e62a6468cf0ecdde7f9a55f8488e6d3cd``
   * - ``acamar_dls_slow.spef``
     - ``087bffd1a4fd4f3faba4a2b1d024c8d115c38b9ac6cf648fa3cee0bccea40795``
   * - ``acamar_dls_typ.lib``
     - ``e89e9bbc742286804e89c25d1b5277e3293d35372fb03531a95ea9a50cf05f17``
   * - ``acamar_dls_typ.spef``
     - ``3cb16db6714850265be5b455225023868e2502fe18d7d386a6d5192ca256fd56``
   * - ``bist_sequence.rst``
     - ``142ac4d2011a7116df2907b522f989a6cf99edcf4d38ed04d5dde1a3d6c4a8c1``
   * - ``budgets.rst``
     - ``4d3e4b61e09842b2acc1253d929570fa9f808a810a39a7981593e0effcc571d6``
   * - ``dls_ring.def``
     - ``72d2e09c087b08ca0163923ca76b348f6736d057ed3a812386247a80df0269d8``
   * - ``dls_ring.gds``
     - ``29af82f30d07b0a9acf498d7f7e35f0fce7d09da377b67b240d5384cf55748fa``
   * - ``dls_ring.lef``
     - ``603d02a17b057435a6aa663f0be4b0c8c5ed7f1a8639ac92a4006f61c4cbbf59``
   * - ``dls_ring.v``
     - ``eb5149ac8e9645ba11b0fb3fa5795c06964308c00e64a97497a01dc575d3c882``
   * - ``dls_ring_bist.sdc``
     - ``a113d89a4cf726af2edfd96038ad4d4be517adc132e886980a3cc676ad0ffd2d``
   * - ``dls_ring_fast.lib``
     - ``156889dc81bd8dba4f9f747cf611396c66817b0f49e1a62f372962e1da97ee19``
   * - ``dls_ring_fast.spef``
     - ``333b432e9791c070cf4a2dc66acf31e274fd66adb8e9699d928eabdbb64ca23d``
   * - ``dls_ring_func.sdc``
     - ``8d74e0bb8da4d17046d87454b4700a72f71e166310791f7e65389834bd9fd85d``
   * - ``dls_ring_shift.sdc``
     - ``2d369ae8c12b3b94d17386348886fb6f30177dc2bf42481924c1c046fb1407bb``
   * - ``dls_ring_slow.lib``
     - ``07c2857d1f1868c68615fa9694b2448acc2918e574052e5b66e1b33c7e3a1b89``
   * - ``dls_ring_slow.spef``
     - ``f7f47d1877b960dad5babbedaee84775fc499ddd9269fdafbfa5cc38c874d377``
   * - ``dls_ring_typ.lib``
     - ``44ebde2ccd0a3e71c9ddcb4c283b99ea2bcb765757c6250a79c6d22e9a17115c``
   * - ``dls_ring_typ.spef``
     - ``6b3542941615a0a586401c02ce8a13b9526c3c5636f110a91521f3b7016dfb4c``
   * - ``integration.rst``
     - ``f135de4df7822832b4817ed9576acda216d9a1707e9ec5dba0f94d3300958970``
   * - ``pinout.rst``
     - ``09fe2a276ac6c1bcdb069ab3ae1c6ad65b9e18b64fe268b158a2af2c893e6261``
   * - ``scan_chains.rst``
     - ``6761f700f835228fb1c53d04036d399c835456a915de85555b1aec2457473566``
