Release 1.4
===========

Release 1.4 of Acamar-DLS is release 1.3 with ``STATUS[14]`` ``invalid_key`` added to the top by a
metal-only ECO (runs/eco-1.4.rst). It is the clean sign-off run ``so-3cd1510``: ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of commit 3cd1510, with ``build/`` linked to an empty
folder, and then ``make handoff`` on the same build. ``make signoff`` built and signed off release
1.3 at both levels, ran the own checks on it, carried the ECO through (source patch, synthesis of
the patched copy, the gate-level patch and its proofs, the metal-only stage on a copy of the routed
top), signed the result off with signoff/acamar_dls_eco.toml, and ran the own checks on the patched
block. It took 2,950 s (49 minutes) on 15 cores, and every step passed.

.. list-table:: Sign-off of so-3cd1510
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks
     - Figures
   * - signoff/dls_ring.toml
     - SIGNOFF PASS
     - 29 passed; frozen, rebuilt, levels, faults and record not applicable
     - power 9.182 mW (``u_ring_1``), hold 0.0354 ns, IR 0.200%, mutants 90% and 100%
   * - signoff/acamar_dls.toml (release 1.3's top)
     - SIGNOFF PASS
     - 30 passed, lock compared; frozen, rebuilt, faults and record not applicable
     - power 59.78 mW, 123.92 pJ an event, hold 0.0384 ns, IR 0.388%, mutants 96.7% and 90%
   * - signoff/acamar_dls_eco.toml (release 1.4's top)
     - SIGNOFF PASS
     - 31 passed, lock compared, frozen included; rebuilt, faults and record not applicable
     - power 59.79 mW, 123.94 pJ an event, hold 0.0383 ns, IR 0.388%, mutants 96.7% and 95%,
       coverage 100% of 721 lines and 338 branches; frozen: 0 cells added, removed, resized or
       moved, 30 nets rerouted

The record check is not applicable in a run with ``--record``, which writes the rows of
runs/signoff.csv.

Own checks
----------

.. list-table:: Own checks of so-3cd1510
   :header-rows: 1

   * - Check
     - Release 1.3's layouts
     - Release 1.4's top with release 1.3's partitions
   * - scan shift simulation
     - PASS, 16 chains in 2 designs
     - PASS, 16 chains; top chain 6 is 1,565 long with ``spare_19_dfrbp_0`` behind
       ``spare_19_mux2_0``
   * - netlist BIST of all 19 macros
     - PASS, 3,091 cycles, the fault shows macro 12 alone
     - PASS, 3,091 cycles, the fault shows macro 12 alone
   * - unknowns after reset, flat netlist and RTL
     - PASS
     - PASS (release 1.4's RTL)
   * - flat timing, 3 modes, slow and fast
     - PASS, setup past the latches 0.238 ns, hold 0.035 ns
     - PASS, 0.238 ns and 0.035 ns
   * - memory paths
     - PASS, input setup 0.522 ns, read 0.631 ns, hold 0.133 ns
     - PASS, input setup 0.518 ns, read 0.631 ns, hold 0.133 ns
   * - TopMetal2 spacing, clock path slew, utilization, IR share
     - PASS
     - PASS
   * - level timing
     - PASS
     - PASS (``acamar_dls``)
   * - cell growth
     - PASS
     - -
   * - spare reach
     - PASS, worst 146.2 and 142.5 um
     - PASS, 10 spares used in 3 clusters, worst 142.5 um
   * - ECO bad cases
     - -
     - PASS: chain 6 breaks when the multiplexer's select is tied low; the ECO mode of the spare
       check fails on a layout with no used spare
   * - paths that the ECO touches, masks
     - -
     - runs/eco-1.4.rst
   * - port agreement (not part of ``make signoff``; run after it on build/eco/release)
     - -
     - FAIL against the 20 ps aim, as in release 1.3: setup at slow up to 0.209 ns below sign-off
       (``dr_data[13]``), hold at fast 0.098 ns (``dr_word[0]``); no end more than 0.012 ns above

Release bars
------------

The release bars then passed on the same build, each configuration into a folder of its own:

::

   signoff run signoff/dls_ring.toml --release -j 6 --out build/release/dls_ring
   signoff run signoff/acamar_dls.toml --release -j 6 --out build/release/acamar_dls
   signoff run signoff/acamar_dls_eco.toml --release -j 6 --out build/release/acamar_dls_eco

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time
   * - ``dls_ring``
     - SIGNOFF PASS, 30 checks (record compared); frozen, rebuilt, levels and faults not applicable
     - 296 s
   * - ``acamar_dls``
     - SIGNOFF PASS, 31 checks; frozen, rebuilt and faults not applicable
     - 432 s
   * - ``acamar_dls_eco``
     - SIGNOFF PASS, 32 checks, frozen included; rebuilt and faults not applicable
     - 432 s

Hand-off
--------

``make handoff`` on the same build at commit 50bdaa7 (198 s; after 3cd1510 come documents,
records, the ECO picture's script and how ``make eco-paths`` collects its lines, among them the
integration notes' figures of release 1.4) assembled release 1.4 in build/eco/release (the ECO's
top with release 1.3's partitions and their sign-off), wrote the top's abstract and timing views
from the ECO's database, each corner in a session of its own, checked the pin order and scan chain
documents against that build (both match), checked the BIST sequence, wrote the hand-off
constraints by level, mode and corner and read them back against sign-off (0 failures), and wrote
37 files with MANIFEST. The table gives each file's SHA-256 (scripts/release_table.py against
runs/release-1.3.rst).

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
     - Equal to release 1.3's
   * - ``acamar_dls.def``
     - ``0a1597f91b8820f377d29222e1aea66b8e451ed1295bb89796025b38804f4e3c``
     - no
   * - ``acamar_dls.gds``
     - ``fd39065bbd7b3a74187cf20335eaf29586d0a873b587843face1e683b5a7d2f6``
     - no
   * - ``acamar_dls.lef``
     - ``4f83e3915ed1060a82384f5ab993a873cad1ce63f5a18621391b3ce3b0425f91``
     - yes
   * - ``acamar_dls.v``
     - ``c3c31af7d3bf97d432cab6d193ee4d4c99faa285f5170188471c80c02d687ad3``
     - no
   * - ``acamar_dls_bist_fast.sdc``
     - ``ab2e3df059445d2b4b23398c7127e8ae70a582234a4459bbba99c0dbacbd3814``
     - no
   * - ``acamar_dls_bist_slow.sdc``
     - ``82d556a8450bd5936656f2b6b9b840f28ef8753e7cd3f242630490668dbf4cbe``
     - no
   * - ``acamar_dls_fast.lib``
     - ``b7864b408222cb1725fce4fcabe811a147bb6f651aadf5b0dc8b305e8932c7b2``
     - no
   * - ``acamar_dls_fast.spef``
     - ``17cf280cbc9cef44ee4d206437271e29c74673a8e11983bab7bd4272b561ae8e``
     - no
   * - ``acamar_dls_func_fast.sdc``
     - ``f8dc2778ab318d98790c48a5550431006ba1511ddde3a21142237c6838e0ba71``
     - no
   * - ``acamar_dls_func_slow.sdc``
     - ``d63b097f987ee03a248b6a19b5908c4aac9b93c909121e5ca2b364cb15335603``
     - no
   * - ``acamar_dls_shift_fast.sdc``
     - ``ecd9fe34eb61758b9573a0f716e29c4f71e6a7d7003c4783045db58d653fca29``
     - no
   * - ``acamar_dls_shift_slow.sdc``
     - ``98c7fb906dd2092e0fa204c87f9a22e8d918424c6a4b4e7eb0b12d2efc099df8``
     - no
   * - ``acamar_dls_slow.lib``
     - ``78d5e75ab6e77bba1dddda75796f565478f51fed80131a856cbc2e190b3e52d8``
     - no
   * - ``acamar_dls_slow.spef``
     - ``d9d3da34f2f52a799f413f42bc6d5fea5ed27b215beefca54967708ab0b803aa``
     - no
   * - ``acamar_dls_typ.lib``
     - ``41aefa37bb3b28357951249e8cd892427c3cf056847cbaf6284ec652b409ae80``
     - no
   * - ``acamar_dls_typ.spef``
     - ``2893bc057d7f4d79f9d9d654798af87d5bd69eedb9ff21fcd6ea984497749909``
     - no
   * - ``bist_sequence.rst``
     - ``142ac4d2011a7116df2907b522f989a6cf99edcf4d38ed04d5dde1a3d6c4a8c1``
     - yes
   * - ``budgets.rst``
     - ``4d3e4b61e09842b2acc1253d929570fa9f808a810a39a7981593e0effcc571d6``
     - yes
   * - ``dls_ring.def``
     - ``540bb98f9aefcab6114a4ec2495677847f74941c1c420f0b12643decdc904a96``
     - yes
   * - ``dls_ring.gds``
     - ``fd2b21fc142c87613ed558121aaa11a54a0b6f2cf27e7a39b60a83751c94c9b7``
     - yes
   * - ``dls_ring.lef``
     - ``f297a9b322cceadc6d26d0f1d434dab7bcf208970798b9771bb18c2249130809``
     - yes
   * - ``dls_ring.v``
     - ``fabc40e11f5b0ffb8fcfa3c17b322a54578bc48d2dd695185e2ed3dee9e789e8``
     - yes
   * - ``dls_ring_bist_fast.sdc``
     - ``18db3e8a2e04449b67afbb92f4f2dd5b883a1bcbffcd6164c9a389c034fbf110``
     - yes
   * - ``dls_ring_bist_slow.sdc``
     - ``da82881181dfad59cf6a34f6bc51f6e0fa3ce9ea391772479631d6732f6f972f``
     - yes
   * - ``dls_ring_fast.lib``
     - ``2338eb84dd081097a0c8aac5873bab5d677575cf6963d13ae99c417068319abb``
     - yes
   * - ``dls_ring_fast.spef``
     - ``0f4ab4129fd2d8a212f61316b3800c8ddb351c8e6fe98f0659fea270dad56ae2``
     - no
   * - ``dls_ring_func_fast.sdc``
     - ``ea8a3e4452013245991c0ed273cb6ff3ef03a1807ba79c814b3f69771acb80ee``
     - yes
   * - ``dls_ring_func_slow.sdc``
     - ``a40dfd0a15b1a296d37b9967a21d99e0bed3dae95fe35576c06c81a756123c0a``
     - yes
   * - ``dls_ring_shift_fast.sdc``
     - ``acb301bd1516b1f4e417cf89bd9666c86ab1dcaa6c8472e90b9fe10f5af12062``
     - yes
   * - ``dls_ring_shift_slow.sdc``
     - ``e56779b2cbdca5b8f2a4955bd5bd2346af1b1b5ea29fe0e7cef492aa88e5d8de``
     - yes
   * - ``dls_ring_slow.lib``
     - ``52e2e67155d623112a78ca15c7ec09cfed3d8135a9da7e0bcd9832e89d7f1dfd``
     - yes
   * - ``dls_ring_slow.spef``
     - ``d7ac6526d55d31b75a36746531509e2f5fca2d214273c3501d588805269c2310``
     - no
   * - ``dls_ring_typ.lib``
     - ``93356f9c1c960e502bb4c6a5c93e6c16c28a4fe8cb4456c2529bf864c903ce5f``
     - yes
   * - ``dls_ring_typ.spef``
     - ``b115781fe9a46702b1e8bcbf486699152b2f6d96a75b8e183175a763389691ba``
     - no
   * - ``integration.rst``
     - ``a6edea9a7d1183c19430e53b906da1548f47c061565c2daf7a9d75e4a7cec7b2``
     - no
   * - ``pinout.rst``
     - ``28258faf9497e2636b16d8dba0222e27ea229fb21121a9204e3cefa2eba53528``
     - no
   * - ``scan_chains.rst``
     - ``34ef3b0a8129acd671ad79068a12b7acd5f529c97bc08c5580b5c0cf030841c8``
     - no

37 files, 16 equal to release 1.3's. Of the partition's files, the three SPEF files differ from
release 1.3's only in their ``*DATE`` line, which the sign-off run's extractor stamps with the time
of the run; with that line left out they are equal (SHA-256 compared on this build and on
so-b6f920a's). The top's views change with the ECO, except its abstract LEF. The top's hand-off
constraints change because its sign-off now counts the port budgets from another register near the
mean clock arrival (``g_drain[0].dr_data_q[75]$_DFF_P_``; release 1.3:
``u_expand.u_march_syn0.address_q[0]$_DFFE_PP0P_``); the ECO's register and its load on one clock
leaf are the only change to the top's clock network. ``pinout.rst`` changes with that reference,
``scan_chains.rst`` with chain 6 and its new element, and ``integration.rst`` with the text on
``invalid_key``.

The partitions are untouched: besides the hand-off files above, so-3cd1510's ``final.def``,
``final.gds``, ``final.v``, ``dls_ring.lef`` and ``dls_ring_{slow,typ,fast}.lib`` of the partition
have the SHA-256 of release 1.3's (so-b6f920a), and so do the top's ``final.def``, ``final.gds`` and
``final.v`` before the ECO: the clean run rebuilt release 1.3 exactly.

Commits after 3cd1510 change documents, records, the README's ECO picture (``make eco-picture`` on
this build) and how ``make eco-paths`` collects its lines into one file; ``make signoff`` reads none
of them otherwise.
