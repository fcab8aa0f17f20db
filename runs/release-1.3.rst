Release 1.3
===========

Release 1.3 of Acamar-DLS is the clean sign-off run ``so-b6f920a``: ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of commit b6f920a, with ``build/`` linked to an empty
folder, and then ``make handoff`` on the same build. Both levels gave SIGNOFF PASS (29 checks at
``dls_ring``, 30 at ``acamar_dls``, with the lock compared and the power goals met), every own check
passed, and ``make signoff`` took 1,317 s on 15 cores. The release bars then passed on the same
build, each level into a folder of its own:

::

   signoff run signoff/dls_ring.toml --release -j 4 --out build/release/dls_ring
   SIGNOFF PASS dls_ring: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/acamar_dls.toml --release -j 4 --out build/release/acamar_dls
   SIGNOFF PASS acamar_dls: 31 passed; not applicable: frozen, rebuilt, faults

Commit b6f920a changes only own checks after d473f8d, whose clean run ``so-d473f8d`` gave the same
final DEF of both levels, the same sign-off verdicts and figures, and the same release bars.

What changed from release 1.2
-----------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Files
     - Reason
   * - the layout's routed stages take their parasitics from the open extractor, on the kit's via
       resistances, and read a copy for each corner with the capacitance times 1.12 (slow) and
       0.88 (fast)
     - flow/common.tcl, flow/extract.tcl, flow/route.tcl, flow/eco.tcl, flow/finish.tcl,
       flow/views.tcl
     - the platform's wire values set a tenth of the kit's via resistance, the router's own
       extraction placed capacitance differently, and sign-off scales capacitance by corner: the
       layout read the reset path into the bank gates 0.11 ns better than sign-off, and hold on a
       scan path 0.026 ns better
   * - with both corners loaded, the layout counts port setup from the register nearest the slow
       corner's mean clock arrival and port hold from the fast corner's
     - flow/common.tcl, flow/backend_common.tcl
     - sign-off times one corner at a time and takes the register of that corner; the flow had
       one register for both
   * - the ECO stage repairs setup ends short of 0.07 ns, the tree stage's 0.05 ns and 0.02 ns for
       the layout's difference from sign-off on port paths
     - flow/eco.tcl, flow/backend_common.tcl, flow/*/backend.tcl
     - the clean run of 758c86d left ``rst_n`` into ``u_bank_2``'s clock gate at 0.023 ns in
       sign-off, 0.035 ns in the flow
   * - each partition's clock pin takes up to three buffer stages after the tree so that its
       registers meet the top's mean, and each drain lane gate takes the tap that brings its
       registers there; the partition's views record its mean insertion at slow and fast
     - flow/cts.tcl, flow/backend_common.tcl, flow/views.tcl, flow/backend.mk
     - the tree builder balanced each partition pin to its view's late insertion, so the
       partitions' registers ran 0.19 to 0.24 ns ahead of the top's at slow and the gated drain
       lanes, which take their outputs, needed delay cells on all 512 bits
   * - the ECO stage moves partition pins, drain lane gates and memory clock drivers to nearby
       taps of the extracted tree, with or without buffers, towards their targets
     - flow/eco.tcl, flow/backend_common.tcl
     - on the tree's estimates the top's long trunks read up to 0.1 ns slower than extracted, so
       alignments made there missed by up to 0.08 ns, early in one build and late in another,
       and hold repair padded the lane bits or the ``dr_data`` ports
   * - the top repairs only hold misses over 0.15 ns on the tree (memory inputs keep 0.13 ns),
       and the ECO repairs the rest on extracted wires; the lowered input delay for the top's hold
       repair is gone
     - flow/cts.tcl, flow/acamar_dls/backend.tcl
     - estimated hold padded about 400 lane bits that met hold once routed; the port delay margin
       made up for the reference register difference, which the flow no longer has
   * - a bank gate that moves up the tree may restore its registers with two buffers in a row
     - flow/backend_common.tcl
     - the leaf stage that the gate skips took longer than the largest single buffer, so three of
       four banks stayed put and their memories led by 0.16 to 0.26 ns only
   * - spare clusters at both levels, placed at the start of detailed placement, with a reach
       check, spares apart in the cell count, and a metal-only ECO stage with its own sign-off
       configuration and proof
     - flow/spares.tcl, flow/spares.mk, flow/detail_place.tcl, flow/eco_metal.tcl,
       flow/*/settings.tcl, scripts/spare_reach.py, scripts/cell_growth.py,
       signoff/dls_ring_eco.toml, tests/cases/spare_reach/, tests/cases/eco_patch/
     - no spare cells, so a logic fix after the base layers would need every mask again
   * - the partition's description names ``u_ring_1`` for its bench instance, and its goal is
       13.3 mW; ``make power-copies`` measures each copy
     - designs/dls_ring.json, signoff/dls_ring.toml, scripts/power_copies.*
     - the top counted every copy at ``u_ring_0``'s power, the lightest copy's; ``u_ring_1`` draws
       9.08 mW on release 1.2's layout, over the 8.0 mW share, so the share is derived again:
       (77.2 - 24.0) / 4 = 13.3 mW keeps four busiest copies and the top's own 24.0 mW plan within
       the block's 77.2 mW
   * - the top's stages depend on the partition's timing view
     - flow/flow.mk
     - an incremental build kept the top's placement from an older view when the floorplan's
       database came out the same
   * - the flat timing counts its port budgets from the top's own reference register
     - scripts/flat_design.tcl
     - flat, the helper took a register in a partition, which shares less clock tree with the
       drain lanes: the ``dr_data`` ports' hold read 0.002 ns flat against 0.139 ns in sign-off
   * - the hand-off constraints come one file a level, mode and corner
     - scripts/handoff_sdc.tcl, scripts/handoff_sdc.mk, scripts/handoff_sdc_check.py,
       scripts/handoff.py, tests/cases/handoff_sdc/
     - one file for both corners named one reference register, and on this layout its hold read
       0.013 ns (partition) and 0.007 ns (top) off sign-off at the slow corner, over the check's
       0.002 ns; each corner's file names the register that sign-off takes at that corner and
       reproduces sign-off's worst slacks exactly. The bad case named a register of an earlier
       layout and was written again from this one.
   * - ``make port-agreement``
     - scripts/port_agreement.*, scripts/port_slacks.tcl
     - nothing measured how far the layout, sign-off and the flat timing differ on port paths

The RTL and the testbench are release 1.2's, unchanged. Coverage is 100% of lines and branches at
both levels and the mutant scores are those of release 1.2 (partition 90% and 100%, top 96.7% and
90%), with ``u_ring_1`` as the partition's bench instance.

Power of each copy
------------------

``make power-copies`` runs sign-off's power check on the partition once for each copy, each named in
turn in a variant of the partition's description and each into a folder of its own, on the layout
of ``so-b6f920a``. The top's own share is its run's total less four times the partition's figure.

.. list-table:: Workload power in mW at the typical corner
   :header-rows: 1

   * - Part
     - Release 1.2 (so-dc359ab layouts)
     - Release 1.3 (so-b6f920a)
   * - ``u_ring_0``
     - 7.122
     - 7.215
   * - ``u_ring_1``
     - 9.084
     - 9.182
   * - ``u_ring_2``
     - 7.800
     - 7.895
   * - ``u_ring_3``
     - 7.215
     - 7.307
   * - top's own cells and memories
     - 22.33
     - 23.05
   * - block, the top and the four copies
     - 53.55
     - 54.65
   * - block with every copy at the busiest copy's figure (sign-off's ``power_mw``)
     - 58.67
     - 59.78

Release 1.2's column for the copies was measured on the layouts of ``so-dc359ab`` before the
change, with the same target. ``u_ring_1`` carries the most traffic on the workload. The busiest
copy exceeds release 1.2's 8.0 mW share, so the share was derived again from the block's plan and
is now 13.3 mW; no lighter copy is named. The energy per event is 123.9 pJ against the 160 pJ goal.

Port paths in the layout, sign-off and the flat timing
------------------------------------------------------

``make port-agreement`` lists each end in ``func`` whose worst path in sign-off's timing starts or
ends at a port, times it in the flow's own session of the level and, for the top, flat across both
levels, and compares the slacks with sign-off's. Setup is judged at the slow corner and hold at the
fast one, where the layout counts from sign-off's register of that corner; the other two are
shown. On ``so-b6f920a``:

::

   level      corner check session  ends   worst diff judged end
   dls_ring   slow  setup layout    225     -0.1552 yes    ev_credit[0]
   dls_ring   slow  hold  layout    220     -0.1480 shown  bist_done
   dls_ring   fast  setup layout    225     -0.0652 shown  bist_done
   dls_ring   fast  hold  layout    220     -0.0803 yes    dr_data[117]
   acamar_dls slow  setup layout    673     -0.2082 yes    dr_data[13]
   acamar_dls slow  hold  layout    667     -0.1807 shown  dr_data[71]
   acamar_dls slow  setup flat      673     -0.2082 yes    dr_data[13]
   acamar_dls slow  hold  flat      659     -0.2081 shown  dr_data[71]
   acamar_dls fast  setup layout    691     -0.1044 shown  dr_data[65]
   acamar_dls fast  hold  layout    667     -0.0981 yes    dr_word[0]
   acamar_dls fast  setup flat      691     -0.0982 shown  dr_data[65]
   acamar_dls fast  hold  flat      659     -0.0981 yes    dr_word[0]
   16 ends at partition pins left out of the flat session, where the path goes on inside the partition
   port agreement: FAIL (limit 0.020 ns)

On the judged checks no end reads more than 0.012 ns better in the layout or flat than in
sign-off, so every difference there beyond 20 ps lies on the pessimistic side. The ends at output ports
do not agree: the layout and the flat session, which both count from the top's register nearest
the mean, read the ``dr_data`` and the partition's output ports up to 0.208 ns below sign-off,
which counts from another register near the same mean. The two registers share different lengths
of clock tree with the port registers, and the clock reconvergence credit of the output paths
differs by that much. The layout's repair therefore leaves no miss that sign-off would see, but the
20 ps agreement is not met on the outputs, and the README lists it as open. Before the comparison
read output ends (commit 807d3b1, on the build of ``so-d473f8d``, the same layout), it gave 0.012 ns
(layout) and 0.007 ns (flat) at most on the judged checks. The comparison was seen to fail once on
a bad input: release 1.2's sign-off results against this layout read 0.668 ns apart.

Clock alignment and hold cells
------------------------------

.. list-table:: Top hold cells and the partitions' and drain lanes' arrival against the top's mean
   :header-rows: 1

   * - Run
     - Top hold cells (flow)
     - Note
   * - so-dc359ab (release 1.2)
     - 1,174
     - 512 chains on the drain lanes' data inputs
   * - incremental build, partitions aligned on the tree
     - 116 to 119
     - lanes happened to land near the mean
   * - incremental build of the next partition layout
     - 303 to 444
     - lanes 0.05 to 0.08 ns early at fast once extracted: hold cells at the ``dr_data`` ports
   * - with taps moved on the extracted tree, slow corner only
     - 340
     - lanes still early at fast
   * - with taps moved at both corners, fast first
     - 170 to 191
     -
   * - so-b6f920a
     - 169
     - 161 hold repair cells by make cell-growth's count

Seen flat at the fast corner, the partitions' registers now arrive 0.01 to 0.05 ns after the top's
(0.06 to 0.07 ns before them in release 1.2), and at the slow corner between 0.04 ns before and
0.12 ns after. The partition's memory clock offsets end at 0.261 to 0.309 ns at slow (0.158 to
0.261 ns in release 1.2) and the top's at 0.312 to 0.353 ns.

Spares and the ECO proof
------------------------

The partition carries 22 clusters (264 spares and 88 tie cells, 1.62% of its 16,262 placed cells)
and the top 38 (304 and 114, 2.05% of 14,865). The worst register lies 146.2 um (partition) and
142.5 um (top) from a cluster, within the 150 um reach. ``make spare-reach`` passed on both final
DEFs and fails on its bad case with each of its expected lines.

``make eco-proof`` on the build of ``so-b6f920a`` mapped the test patch onto ``spare_2_nand2_0``,
``spare_2_inv_1`` and ``spare_2_dfrbp_1`` (the flip-flop on clock leaf ``clknet_leaf_43_clk``),
touched 9 nets and routed with no router or antenna violation. ``signoff run
signoff/dls_ring_eco.toml --only frozen,slack,routing`` gave:

::

   PASS  frozen       3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  slack        57 of 57 items passed
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 9, hold_slack_ns 0.035

The bad patch stopped the stage: ``ECO: gate eco_fail_parity needs a xor2, which no free spare
offers``. Not run on the patched layout: the other sign-off checks, since the patch is the stage's
own test input and not a design change.

Runs on the way
---------------

- The first clean run of this work, ``so-f5f4d3e`` (spares, sign-off parasitics and port
  references, partitions aligned on the tree), passed sign-off and every own check in 1,485 s, but
  the next partition layout showed that the lane alignment on the tree's estimates did not hold
  (the table above).
- ``so-758c86d`` passed sign-off at both levels; its cell count failed on the ECO's new clock tap
  buffers, and ``rst_n`` reached ``u_bank_2``'s gate with 0.023 ns.
- ``so-d473f8d`` passed sign-off, every own check and both release bars in 1,482 s. The flat timing
  then read the ``dr_data`` ports' hold at 0.002 ns against sign-off's 0.139 ns, which led to the
  flat session's own reference register and to ``so-b6f920a``.

Before and after
----------------

Sign-off figures, release 1.2 (``so-dc359ab``) against release 1.3 (``so-b6f920a``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dls_ring`` 1.2
     - ``dls_ring`` 1.3
     - ``acamar_dls`` 1.2
     - ``acamar_dls`` 1.3
   * - workload power (mW), partitions included at the top
     - 7.122 (``u_ring_0``)
     - 9.182 (``u_ring_1``)
     - 50.813
     - 59.782
   * - worst setup past the latches, ``func`` slow (ns)
     - 0.003
     - 0.065
     - 0.355
     - 0.238
   * - worst hold, fast (ns)
     - 0.013
     - 0.035
     - 0.080
     - 0.038
   * - flat timing, setup past the latches / hold (ns)
     - 0.353 / 0.013 (both levels)
     - 0.238 / 0.035 (both levels)
     -
     -
   * - placed cells, spares apart
     - 16,017
     - 16,262
     - 15,436
     - 14,865
   * - spares and their ties
     - none
     - 264 and 88
     - none
     - 304 and 114
   * - hold cells in the final layout (flow)
     - 322
     - 304
     - 1,174
     - 169
   * - utilization after placement, with and without spares (%)
     - 56.34 at the start
     - 61.50 and 60.45 (56.34 at the start)
     -
     - 21.54 and 21.04
   * - static drop (%)
     - 0.153
     - 0.200
     - 0.335
     - 0.388
   * - clock insertion / skew, slow (ns)
     - 1.258 / 0.341
     - 1.223 / 0.231
     - 2.000 / 0.150
     - 2.084 / 0.207

The block's placed total without spares is 79,913 cells against 79,504, with 1,360 spares and 466
ties apart. Level by level and mode by mode, the README gives the worst slacks of release 1.3.

Hand-off
--------

``make handoff`` on the build of ``so-b6f920a``, at commit 984c6c2 (hand-off constraint scripts and
documents only after b6f920a; ``make signoff`` reads neither), took 111 s and passed its checks of
the pin order, the scan chains, the BIST sequence and the hand-off constraints, which reproduce
sign-off's worst setup and hold of every level, mode and corner exactly. It wrote 37 files. The pins of both levels in
doc/pinout.rst equal release 1.2's. SHA-256 of the hand-off files:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``acamar_dls.def``
     - ``af1c3e58987c47b738f0fa96104f914e4255f96f86218165d8ea9d042c6228a8``
   * - ``acamar_dls.gds``
     - ``bbf292b2bdd2a100f1609b466b0f20ad507399fc455a792307258506726d158f``
   * - ``acamar_dls.lef``
     - ``4f83e3915ed1060a82384f5ab993a873cad1ce63f5a18621391b3ce3b0425f91``
   * - ``acamar_dls.v``
     - ``47e20205c9984f79fd842d379350a373052c9fe3ecc08e8e51bde545495af64c``
   * - ``acamar_dls_bist_fast.sdc``
     - ``950564366afe7b8ba443d2db1a706cd4049fc0fc1b136b51e19ea3c2320663fe``
   * - ``acamar_dls_bist_slow.sdc``
     - ``538b893d4a97c1d963430c2c8d11ec04c75420d8761fde15e3b2c07eff2c888d``
   * - ``acamar_dls_fast.lib``
     - ``a0a9fd85372ad26465c6fb765532de0685b108826286569e3c359a61fecad9fe``
   * - ``acamar_dls_fast.spef``
     - ``c8bc7b4c61b1d837c2bf7dff2ae8f4bfb2cf3a93ed8069d30063996f6f0b1df2``
   * - ``acamar_dls_func_fast.sdc``
     - ``626d6637c288e75740388995f7eb08d8baa1c25a5e0ed7451c3ecad564b8099c``
   * - ``acamar_dls_func_slow.sdc``
     - ``ad83b07746db0f8e80facb1c473758fcf8d6ca0140b33b0fd2846287d9f4e4b8``
   * - ``acamar_dls_shift_fast.sdc``
     - ``59fcf0883a46b39ed20fa0714523996621293cb86e2cda5424b8bf9f4ee87733``
   * - ``acamar_dls_shift_slow.sdc``
     - ``0facfd88cfac1671544e1d22a746f6d3b8eb36ad360f1d8ba072fd3fcd4848c6``
   * - ``acamar_dls_slow.lib``
     - ``90aeac44f2e10f107523702c305395e314583f105b52027f267f23066e9bcf6d``
   * - ``acamar_dls_slow.spef``
     - ``e9dc5138117c28ad87a3272e9a56b44dba2e0c250c994dc94c4808b2b53b4850``
   * - ``acamar_dls_typ.lib``
     - ``d572dd928ee7d92fed326575041a5d7f0a8da12dee2164d353c4632a6cc6dd7b``
   * - ``acamar_dls_typ.spef``
     - ``56192180b01fea33ecbabe569c04ab3957bd19292fde719cb1b1b1d9e3881e1e``
   * - ``bist_sequence.rst``
     - ``142ac4d2011a7116df2907b522f989a6cf99edcf4d38ed04d5dde1a3d6c4a8c1``
   * - ``budgets.rst``
     - ``4d3e4b61e09842b2acc1253d929570fa9f808a810a39a7981593e0effcc571d6``
   * - ``dls_ring.def``
     - ``540bb98f9aefcab6114a4ec2495677847f74941c1c420f0b12643decdc904a96``
   * - ``dls_ring.gds``
     - ``fd2b21fc142c87613ed558121aaa11a54a0b6f2cf27e7a39b60a83751c94c9b7``
   * - ``dls_ring.lef``
     - ``f297a9b322cceadc6d26d0f1d434dab7bcf208970798b9771bb18c2249130809``
   * - ``dls_ring.v``
     - ``fabc40e11f5b0ffb8fcfa3c17b322a54578bc48d2dd695185e2ed3dee9e789e8``
   * - ``dls_ring_bist_fast.sdc``
     - ``18db3e8a2e04449b67afbb92f4f2dd5b883a1bcbffcd6164c9a389c034fbf110``
   * - ``dls_ring_bist_slow.sdc``
     - ``da82881181dfad59cf6a34f6bc51f6e0fa3ce9ea391772479631d6732f6f972f``
   * - ``dls_ring_fast.lib``
     - ``2338eb84dd081097a0c8aac5873bab5d677575cf6963d13ae99c417068319abb``
   * - ``dls_ring_fast.spef``
     - ``272d23cafcc72a326cb8ff3eaeb2d745b769ea53c75c0774be10edd6e4c4ac0d``
   * - ``dls_ring_func_fast.sdc``
     - ``ea8a3e4452013245991c0ed273cb6ff3ef03a1807ba79c814b3f69771acb80ee``
   * - ``dls_ring_func_slow.sdc``
     - ``a40dfd0a15b1a296d37b9967a21d99e0bed3dae95fe35576c06c81a756123c0a``
   * - ``dls_ring_shift_fast.sdc``
     - ``acb301bd1516b1f4e417cf89bd9666c86ab1dcaa6c8472e90b9fe10f5af12062``
   * - ``dls_ring_shift_slow.sdc``
     - ``e56779b2cbdca5b8f2a4955bd5bd2346af1b1b5ea29fe0e7cef492aa88e5d8de``
   * - ``dls_ring_slow.lib``
     - ``52e2e67155d623112a78ca15c7ec09cfed3d8135a9da7e0bcd9832e89d7f1dfd``
   * - ``dls_ring_slow.spef``
     - ``b4b93d2796f81d788c06842a4070b17cbb734e81368b3444a238d314ee8dc821``
   * - ``dls_ring_typ.lib``
     - ``93356f9c1c960e502bb4c6a5c93e6c16c28a4fe8cb4456c2529bf864c903ce5f``
   * - ``dls_ring_typ.spef``
     - ``0f487c1e7220d5a8396910ec757bd92c37469728a38ebc272c2fa5904114ca66``
   * - ``integration.rst``
     - ``e43bcce9ceed2d14568e4e1d8f53db9cf9ac65252b438d47ac5c5d828b2e84d3``
   * - ``pinout.rst``
     - ``aee7da62dfacdbb813a203d67d626a22bba06a62f6c26c36909bea759451c909``
   * - ``scan_chains.rst``
     - ``216aeb2f759b79f1c4f793b137b900307d28734342f32737381b7d35eac91462``

