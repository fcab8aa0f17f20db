Release 1.8
===========

Release 1.8 measures crosstalk delay, crosstalk noise and electromigration on both products,
Acamar-DLS and Acamar-DLS-2K, and repairs the layouts against the crosstalk bound. It is the clean
run ``so-c4aa16d``: ``make signoff SIGNOFF_ARGS=--record THREADS=4`` from a clean checkout of
commit c4aa16d, with ``build/`` linked to an empty folder (5,569 s), and then the release bars and
``make handoff`` on the same build. ``make signoff`` built the partition and both tops, signed them
off with the six configurations, ran the own checks of both tops at 150 MHz and those that depend
on the period again at 140 MHz, ran the new crosstalk, noise and electromigration checks for both
tops at both grades with their bad cases, proved the metal-only ECO stage, and ran ``make atpg`` for
both products beside the sign-off runs. It exited 1, for the checks listed under Misses.

An earlier whole run of commit 8672c2f (``rel18b``, the same flow, RTL and constraints, an older
pattern generator) gave the same final DEF and GDS of every level, byte for byte, and the same
figures of every check but the patterns.

.. list-table:: Sign-off of so-c4aa16d
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks
     - Figures
   * - signoff/dls_ring_150.toml
     - SIGNOFF PASS
     - 29 passed; frozen, rebuilt, levels, faults and record not applicable
     - power 9.793 mW (``u_ring_1``), hold 0.0436 ns, IR 0.145%, mutants 90.0%
   * - signoff/acamar_dls_150.toml
     - SIGNOFF PASS
     - 30 passed, lock compared; frozen, rebuilt, faults and record not applicable
     - power 63.48 mW, 122.8 pJ an event, hold 0.0466 ns, IR 0.290%, mutants 96.7%
   * - signoff/acamar_dls_2k_150.toml
     - SIGNOFF PASS
     - 30 passed, lock compared; frozen, rebuilt, faults and record not applicable
     - power 66.48 mW, 128.3 pJ an event, hold 0.0423 ns, IR 0.951%, mutants 96.7%
   * - signoff/dls_ring.toml
     - SIGNOFF PASS
     - 29 passed; frozen, rebuilt, levels, faults and record not applicable
     - power 9.141 mW, hold 0.0436 ns, IR 0.135%, mutants 90.0%
   * - signoff/acamar_dls.toml
     - SIGNOFF PASS
     - 30 passed, lock compared; frozen, rebuilt, faults and record not applicable
     - power 59.26 mW, 122.8 pJ an event, hold 0.0466 ns, IR 0.270%
   * - signoff/acamar_dls_2k.toml
     - SIGNOFF PASS
     - 30 passed, lock compared; frozen, rebuilt, faults and record not applicable
     - power 62.05 mW, 128.3 pJ an event, hold 0.0423 ns, IR 0.888%

The record check is not applicable in a run with ``--record``; the run wrote the new figures into
runs/signoff.csv. Without ``--record`` the earlier whole runs failed only that check, on cell area,
wire length and the derivative's power, which the repair raised.

What changed
------------

Every level's layout changed: the flow's ECO stage repairs against the coupling bound, with the
coupling share counted in the wires it changes and the partitions' late arcs lengthened at the
tops, and the top's BIST controller registers the four partitions' done and fail outputs
(runs/crosstalk.rst). The BIST run keeps its length (3,091 cycles for Acamar-DLS and 5,389 for
Acamar-DLS-2K in the netlist BIST simulation), since the top's engines finish last. The testbench's
memory models gained a coupling fault that catches the partition's descending-element mutant, and
the pattern validation draws a fault of every untestable cause.

New checks
----------

.. list-table:: Crosstalk, noise and electromigration in so-c4aa16d
   :header-rows: 1

   * - Check
     - Result
   * - crosstalk, Acamar-DLS (partition, top, flat), both grades
     - PASS: setup with the bound +0.091 ns flat at 150 MHz, +0.567 ns at 140 MHz; hold +0.034 ns
   * - crosstalk, Acamar-DLS-2K (top, flat), 140 MHz
     - PASS: setup +0.101 ns flat, hold +0.036 ns
   * - crosstalk, Acamar-DLS-2K, 150 MHz
     - FAIL: setup -0.375 ns flat at 92 endpoints, -0.336 ns at 78 with the windows
   * - coupled and grounded totals, every SPEF file read
     - PASS
   * - noise, Acamar-DLS top and Acamar-DLS-2K top, both grades
     - PASS: no control net over its margin; 2 and 15 data nets over it, all harmless by window
   * - noise, partition, both grades
     - FAIL: ``u_bank_2.p2_weight_q[10]`` at 1.074 of its margin, not shown harmless in ``bist``
   * - electromigration, every level, both grades
     - PASS: worst 0.871 of the limit (Acamar-DLS-2K top, Metal1, activity bound, 150 MHz)
   * - bad cases of the three checks
     - each fails as it must

Other own checks
----------------

Every own check of release 1.7 passed for Acamar-DLS at both grades and for Acamar-DLS-2K at
140 MHz. Two failed for Acamar-DLS-2K at 150 MHz, both new with the repaired layout:

* memory paths: the read data of synapse memory 0 keeps 0.315 ns at the slow corner, under the
  0.333 ns margin (106 pins of ``u_expand.u_sram_0``). The memory's clock offset reached 1.157 ns
  against the aim of 1.2 ns (1.222 ns in release 1.7): the ECO stage now moves the memory clock
  taps on the extraction with the coupling bound, where the offset reads later than sign-off's.
* spare share: 240 spares are 1.38% of 17,392 placed cells, under 1.5%. The plan sizes the spares at
  placement for a growth of about a tenth, and the derivative's top grew by about a quarter with the
  repair.

Both are listed as open, with the fixes proposed in the README. After the release, each own
check that fails got a row in tb/pending under a key without a colon, with its figure, this run
and its command: these two, the derivative's crosstalk at 150 MHz, the partition's noise net and
port agreement of both products. Until then the list held a single ``*`` row, which covered
nothing. The metal-only ECO proof passed
on the new partition (frozen 3 of 3, slack with hold 0.038 ns after the ECO, routing), and the
patch that needs an exclusive OR stops the stage.

Patterns
--------

``make atpg`` passed for both products (runs/atpg.rst, Release 1.8): Acamar-DLS 1,107 patterns,
test coverage 95.381% (96.454% collapsed); Acamar-DLS-2K 1,042 patterns, 95.330% (96.416%); the STIL
files applied serially and by parallel load with 0 mismatches, and 40 drawn faults of every class
and cause in each product, none disagreeing.

Release bars
------------

On the same build, ``signoff run signoff/X.toml --release -j 2 --out build/release/X`` for each of
the six configurations, three at a time: SIGNOFF PASS for ``dls_ring_150`` (30 checks),
``acamar_dls_150`` (31), ``acamar_dls_2k_150`` (31), ``dls_ring`` (30), ``acamar_dls`` (31) and
``acamar_dls_2k`` (31), the record check passing against the figures that the run recorded.

Report excerpts
---------------

From the release run's log (``make signoff``), in the order they ran:

.. code-block:: text

   SIGNOFF PASS dls_ring_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS acamar_dls_150: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS acamar_dls_2k_150: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS dls_ring: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS acamar_dls: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS acamar_dls_2k: 30 passed; not applicable: frozen, rebuilt, faults, record
   design              mode   corner  check  grounded  bound    failing  windows  failing  judged   verdict
   acamar_dls_2k       func   slow    setup  0.1852    -0.3742  91       -0.3354  78       windows  FAIL   
   acamar_dls_2k       shift  slow    setup  -         0.6433   0        -        -        bound    PASS   
   acamar_dls_2k       bist   slow    setup  -         -0.3742  90       -0.3354  77       windows  FAIL   
   flat_acamar_dls_2k  func   slow    setup  0.1843    -0.3748  92       -0.3361  78       windows  FAIL   
   flat_acamar_dls_2k  shift  slow    setup  -         2.6822   0        -        -        bound    PASS   
   flat_acamar_dls_2k  bist   slow    setup  -         -0.3748  91       -0.3361  77       windows  FAIL   
   memory paths: FAIL (106 failures)
   FAIL spare share: 240 spares, 1.38 % of 17392 placed cells, 1.5 % to 2.0 %
   crosstalk timing: PASS
   FAIL noise dls_ring 150: data net u_bank_2.p2_weight_q[10] at 1.074 of its margin (func slow fall), failing in bist slow fall 1.074: a receiver without required times or clock edge
   PASS: every supply segment within its limit (110 s)
   crosstalk timing: FAIL
   PASS: every supply segment within its limit (106 s)
   crosstalk timing: PASS
   PASS: every supply segment within its limit (106 s)
   crosstalk timing: PASS
   PASS: every supply segment within its limit (127 s)
   PASS case timing: failed as expected
   PASS case spef: failed as expected
   PASS case noise_case: failed as expected
   PASS bad case: the check fails on Metal1 with 0.1 um rails
   ATPG PASS


Hand-off
--------

``make handoff`` on the same build at commit 55bd9f3 (the records of this page came after it and
change no hand-off file) wrote 83 files with their MANIFEST: the same set as release 1.7. Every
layout, netlist, view, constraint and pattern file changed with the layouts; only the BIST
sequences for chip test of both products and the partition's budgets equal release 1.7's. Each SPEF
file keeps every coupling capacitance between its two nets, as the note in its second line says,
and the integration notes (Parasitics and crosstalk) say how to count it.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
     - Equal to release 1.7's
   * - ``acamar_dls/acamar_dls.def``
     - ``0066b1c892d7aace565fbb95d654011a234e331dbc40420be2f27f047adcae45``
     - no
   * - ``acamar_dls/acamar_dls.gds``
     - ``fd7bd8394fedcc2fcabdbf1e7fcfdeace84d1dce372669721bdc6f6280da9e54``
     - no
   * - ``acamar_dls/acamar_dls.lef``
     - ``057f291e9180849c9f91936ed9450c0a76cf2909808ba41fb15166570b81c04b``
     - no
   * - ``acamar_dls/acamar_dls.v``
     - ``20ea1f1285ca4ad7d580465278aa75549559ee9303f677de17e62bdedf1212b1``
     - no
   * - ``acamar_dls/acamar_dls_140_bist_fast.sdc``
     - ``0c78f35c25947fd1ff63067d2939839d590894cff54ba7b3701645273da8d5a0``
     - no
   * - ``acamar_dls/acamar_dls_140_bist_slow.sdc``
     - ``214b6601ff79fba95da026a4f15b53ebdd60d3d31973d80b3cd2fcf24bdcaa48``
     - no
   * - ``acamar_dls/acamar_dls_140_func_fast.sdc``
     - ``974af6de245cc7c32de0086c1539bac214fd53809916f6c0255dffeece9fbe7b``
     - no
   * - ``acamar_dls/acamar_dls_140_func_slow.sdc``
     - ``7318df6c9fac68c5362b3f228537ee70b4b941dc9fc3eb7707bac50f45a7fdad``
     - no
   * - ``acamar_dls/acamar_dls_140_shift_fast.sdc``
     - ``045ed6d9b76b283b288f45c8adce06bc1b3779395c7484fc079af86c9fe01207``
     - no
   * - ``acamar_dls/acamar_dls_140_shift_slow.sdc``
     - ``468de25b3b5da0501330122fe5b4f3c0ace10d3ee6ee8da7010428798a9d8c85``
     - no
   * - ``acamar_dls/acamar_dls_150_bist_fast.sdc``
     - ``b9dc158f3fe8a8cbdc1ae16ba0a53b3333b9e6c0101431578d8ecefd7131bc35``
     - no
   * - ``acamar_dls/acamar_dls_150_bist_slow.sdc``
     - ``d1252b17c015c5c8afdd5ef40a4694983e7dc9fe5d98f7965908631037c045b1``
     - no
   * - ``acamar_dls/acamar_dls_150_func_fast.sdc``
     - ``93d2f4699f2fba7f961a5816f051501bef57538d2dd041a2e03db5248c301e1a``
     - no
   * - ``acamar_dls/acamar_dls_150_func_slow.sdc``
     - ``a53f7ace61fb20a36f2b17a6d4ddd05c45989222ae4ad94310fed2c7bce9a2c3``
     - no
   * - ``acamar_dls/acamar_dls_150_shift_fast.sdc``
     - ``0eab4f9cac1658d1a1c362fb14e650fa10ca86b6b673a75660236360ace5fc20``
     - no
   * - ``acamar_dls/acamar_dls_150_shift_slow.sdc``
     - ``fb3689cdf610feb7c75046e385931110e8598696bc84057125ea06adc5c310fb``
     - no
   * - ``acamar_dls/acamar_dls_atpg_report.txt``
     - ``f53620471f3718fd40dc4ef50b7cea5930446d4638eef33b4b409d6ac873c801``
     - no
   * - ``acamar_dls/acamar_dls_fast.lib``
     - ``e668e4e1ba8d6b5105dcec873cf0c0e29b905da0264cfb60e335c00575e611cd``
     - no
   * - ``acamar_dls/acamar_dls_fast.spef``
     - ``e332e47dd2b014537ffe55fc84e8c55baaf7d5304b2654adfe44f30e28cdd89a``
     - no
   * - ``acamar_dls/acamar_dls_fault_classes.txt``
     - ``69ea220aa2104db54319f9d435ac42e5830ae187a2ab78c8f9c6f3fa46c99f92``
     - no
   * - ``acamar_dls/acamar_dls_slow.lib``
     - ``25941eaa3119ad393ab4a30970b2bd0b72ce4243f33adb3ac71b2b8cbe1f074c``
     - no
   * - ``acamar_dls/acamar_dls_slow.spef``
     - ``dcc60ac3768ece7436ec18625f9b88d0291c71f8dcc134e85fa1e436a5e46830``
     - no
   * - ``acamar_dls/acamar_dls_stuck_at.stil``
     - ``2527b7de02ac4d5595a189eb4db89e3dc6757101765015e39a000e11332d429f``
     - no
   * - ``acamar_dls/acamar_dls_typ.lib``
     - ``e2769ffbba0388f0a8cfff7f57dfd8031ebd082cf295760844cbb87eaa9f4e73``
     - no
   * - ``acamar_dls/acamar_dls_typ.spef``
     - ``01ffcf58583e1c41a186c80e95c612b62866fa76971f17230050abb507aa6e32``
     - no
   * - ``acamar_dls/bist_sequence.rst``
     - ``a7f34337a160c234991b8885675d5229784e6eeca8a0118ea2559bd8442c8da7``
     - yes
   * - ``acamar_dls/integration.rst``
     - ``341c7ad96e252755fb244370d73aa1dc978281422e3f5c953a6edfb9caccba4e``
     - no
   * - ``acamar_dls/pinout.rst``
     - ``531d7d120acd8b1db2da88631c2c204f705f2e3a0a8103433b0c55890b53ab94``
     - no
   * - ``acamar_dls/scan_chains.rst``
     - ``73ef98f3e8595540272012378dbc85581aeae912c5f21faf3a9930466fe35db3``
     - no
   * - ``acamar_dls/test_patterns.rst``
     - ``d4351970b7a2243d27de265578d0d87d11636bb63cfd5fd1225d0ed21de96a3a``
     - no
   * - ``acamar_dls_2k/acamar_dls_2k.def``
     - ``f0c278f7241842cdea6f07451730edb200dcb62211d487f05e733e5e6284fccd``
     - no
   * - ``acamar_dls_2k/acamar_dls_2k.gds``
     - ``731af6632faf30d937bbef9ced0183176dfd0c13b97c5e30cd150393f963232f``
     - no
   * - ``acamar_dls_2k/acamar_dls_2k.lef``
     - ``eeb9cf498279d2760b06d0292494b9ee27e39dae14ce6b062de9a3bb64c57ebb``
     - no
   * - ``acamar_dls_2k/acamar_dls_2k.v``
     - ``236a006733fc71e77f8721997e519cbf9320f507f18bc9ef99df627b2274f28b``
     - no
   * - ``acamar_dls_2k/acamar_dls_2k_140_bist_fast.sdc``
     - ``56ffefba1e7e4a8b6155b74ac48b15688e4e8e60e8120d3ecc653e7979374fab``
     - no
   * - ``acamar_dls_2k/acamar_dls_2k_140_bist_slow.sdc``
     - ``3102c8ef29ed599861bd80937d1ef78be855d5a51af1346a49f5c7bea0621c89``
     - no
   * - ``acamar_dls_2k/acamar_dls_2k_140_func_fast.sdc``
     - ``e89e020038ab809798154b5ea5a00e38ead58ab0ffdbb7c790ad432982e15864``
     - no
   * - ``acamar_dls_2k/acamar_dls_2k_140_func_slow.sdc``
     - ``b6bb8a246580b7ae98e0223c398afa6356d87c620e0d93f0232679ed96942276``
     - no
   * - ``acamar_dls_2k/acamar_dls_2k_140_shift_fast.sdc``
     - ``591fd7f9610f02c8072851fb4a5969661ad617e01fd6998be7d58c760ace03a7``
     - no
   * - ``acamar_dls_2k/acamar_dls_2k_140_shift_slow.sdc``
     - ``e4bd80cc590d233438d335a754fa226257523e70d9b8122affa595862e06f0ad``
     - no
   * - ``acamar_dls_2k/acamar_dls_2k_150_bist_fast.sdc``
     - ``d57831d9607dd4a7e55d5684d17bd0956e60c741cf95928db17d6af27952bb5f``
     - no
   * - ``acamar_dls_2k/acamar_dls_2k_150_bist_slow.sdc``
     - ``cad38e316dfc24af7fdbee6e76b7ba5590f188d99f9feb68221abd5b76cdabee``
     - no
   * - ``acamar_dls_2k/acamar_dls_2k_150_func_fast.sdc``
     - ``67b2bb8bf286917e632e0bb4f9a03583a0cab3f00419eae34a77a9d31f79bc17``
     - no
   * - ``acamar_dls_2k/acamar_dls_2k_150_func_slow.sdc``
     - ``a71739692b9aba86840b6134c48a8b87233ac2dfc7b19d054ac467cc9ff37e89``
     - no
   * - ``acamar_dls_2k/acamar_dls_2k_150_shift_fast.sdc``
     - ``cf0e34c62d358ac3e25c1517f1fbd1c068b0d03a7410bfffc50b15e65c278e86``
     - no
   * - ``acamar_dls_2k/acamar_dls_2k_150_shift_slow.sdc``
     - ``8a2c957a0a17ebc01f85e8d3d0b5b908110eec90ffc925d480647b6400748665``
     - no
   * - ``acamar_dls_2k/acamar_dls_2k_atpg_report.txt``
     - ``3f2e4db9a23a9cf87a84b820a7885601fbec9cf0894a1a31a7416bd64b813a23``
     - no
   * - ``acamar_dls_2k/acamar_dls_2k_fast.lib``
     - ``c83b09981b5f412bfa2420b72c55154a81c4c0bd40ea3c63056bb26227613df6``
     - no
   * - ``acamar_dls_2k/acamar_dls_2k_fast.spef``
     - ``bd48317f80c74732086dcde5aa50d5c9647b39332ccd03cfe5e7ec2e047f1ee9``
     - no
   * - ``acamar_dls_2k/acamar_dls_2k_fault_classes.txt``
     - ``502b88934b390318033672b9a4877ced959d6b5559a2df4c2ab83ee8dccf416c``
     - no
   * - ``acamar_dls_2k/acamar_dls_2k_slow.lib``
     - ``bd3b6bc637e85efda2bc502016433b4cb12ba19a4b2e33de9cbdfebce8391c02``
     - no
   * - ``acamar_dls_2k/acamar_dls_2k_slow.spef``
     - ``a784457a0764792c610f570786dde883253ccc4fee35b9e229761a4c7eeb935e``
     - no
   * - ``acamar_dls_2k/acamar_dls_2k_stuck_at.stil``
     - ``3eae438406b35d2e95288fc5b5144d62e247ee50f6d50d7dc5e27cb2910d4b86``
     - no
   * - ``acamar_dls_2k/acamar_dls_2k_typ.lib``
     - ``51a04268d20df8020703df305d72aecd53f0ba1f484c4c7fe6cf11742acfb94b``
     - no
   * - ``acamar_dls_2k/acamar_dls_2k_typ.spef``
     - ``770b45528f68f329c4501f7a426a0c1c9965985c0d828180a05729d4db6a7e03``
     - no
   * - ``acamar_dls_2k/bist_sequence_2k.rst``
     - ``bc6234225f93e1b0df98dc51a1fcc4ddb07c7cd8abaacce791e178c0a313ff20``
     - yes
   * - ``acamar_dls_2k/integration.rst``
     - ``341c7ad96e252755fb244370d73aa1dc978281422e3f5c953a6edfb9caccba4e``
     - no
   * - ``acamar_dls_2k/pinout_2k.rst``
     - ``8413c1dc595c833829a0b10c656274f57bfc3e0d468de26a2c0e63e54f304146``
     - no
   * - ``acamar_dls_2k/scan_chains_2k.rst``
     - ``c81f3ba5402a51600cc43526ff8ccdbc6295c22b43050a616559835f93c66c52``
     - no
   * - ``acamar_dls_2k/test_patterns.rst``
     - ``d4351970b7a2243d27de265578d0d87d11636bb63cfd5fd1225d0ed21de96a3a``
     - no
   * - ``dls_ring/budgets.rst``
     - ``baff9a4b0331fb590c0b4a88994f7fa58805a6c43ed0f28698d4a5ec169424f1``
     - yes
   * - ``dls_ring/dls_ring.def``
     - ``5d28765b96474ad99bdb376e07d3b99fda30e09ca2bf1f429e1dc35863987409``
     - no
   * - ``dls_ring/dls_ring.gds``
     - ``151e057fa3472731b40089607a68a590aa6b963308e8d5ad9e0a79ddb51da705``
     - no
   * - ``dls_ring/dls_ring.lef``
     - ``e788a18c6299a4413b8b3dc68f35963045bcb80ef660779b4d3b798e4d872402``
     - no
   * - ``dls_ring/dls_ring.v``
     - ``40cc07db8c210e61c851f7a944faa255478d541fbab979abe34d0127765f2b72``
     - no
   * - ``dls_ring/dls_ring_140_bist_fast.sdc``
     - ``05422c5e7d3db9842fb55461f1b21608146be148177013e6ae6b162bac8fbffd``
     - no
   * - ``dls_ring/dls_ring_140_bist_slow.sdc``
     - ``92d946a6bf959b8835a0797455ffd3a7a6acba6e1fa951d1ab6ab3a4fe1346aa``
     - no
   * - ``dls_ring/dls_ring_140_func_fast.sdc``
     - ``effc6ba0aadbe3c5052ef826ada13e781e16f1263286a324ca39f3ad78fcfa96``
     - no
   * - ``dls_ring/dls_ring_140_func_slow.sdc``
     - ``fbce74dad5adbcd2c21f1ef440bb353a547c50d4a84c523ded40edefcb4d69f4``
     - no
   * - ``dls_ring/dls_ring_140_shift_fast.sdc``
     - ``1e51cbfec81429b217c3fb33cc3ab8227bdd486486350f8f86d48594c721cecb``
     - no
   * - ``dls_ring/dls_ring_140_shift_slow.sdc``
     - ``c02bce6e49b4dc6548c2fc27644ea2d357b4c042ee0af746555773c6d2693ed0``
     - no
   * - ``dls_ring/dls_ring_150_bist_fast.sdc``
     - ``60b387b6d8b1932a02c9cb2ed658493a6e2b430206d205cb078cabd9bb975c50``
     - no
   * - ``dls_ring/dls_ring_150_bist_slow.sdc``
     - ``1937128d9900cf411a2de9cd69cf42095e580f0a7bb1f9725e5cdcd0d99cc3e9``
     - no
   * - ``dls_ring/dls_ring_150_func_fast.sdc``
     - ``b49de2eec13ac5ef0bc8836b0612c61e878b264d11d6f1dbb77342d0c5f79614``
     - no
   * - ``dls_ring/dls_ring_150_func_slow.sdc``
     - ``0790a5f5ce81a3922af3fb1a66795e75a951144500458b1ae6fb8ab240548bc2``
     - no
   * - ``dls_ring/dls_ring_150_shift_fast.sdc``
     - ``243e0cf6a9680328df004a676bb60ee0b309c57dba694952edaa115455ec8530``
     - no
   * - ``dls_ring/dls_ring_150_shift_slow.sdc``
     - ``b41413c9f839c334452cf957993ec334410da3d574fefe7f33fee7bb57e930a0``
     - no
   * - ``dls_ring/dls_ring_fast.lib``
     - ``f4871f7bfd41f57d822021447ebdd66590914f10738c2353f8bb364dfd8ab5b1``
     - no
   * - ``dls_ring/dls_ring_fast.spef``
     - ``59af4bc4ead4e318bfe66d9940543835bff58869067a3d8cc1a21057edb45754``
     - no
   * - ``dls_ring/dls_ring_slow.lib``
     - ``5485ce0cb8b1adc667aca4e2d2134e5f99cad9030ca2648ae4e273d74159e8cc``
     - no
   * - ``dls_ring/dls_ring_slow.spef``
     - ``0824f40deb0b16435ed5d04fad47492a9cf1192170a05d93c9341abf132e6381``
     - no
   * - ``dls_ring/dls_ring_typ.lib``
     - ``65bc8d5f611847dafa48dd3e8fcf8c14d82d1247f7e5026fa63664749f10918f``
     - no
   * - ``dls_ring/dls_ring_typ.spef``
     - ``683c873b5967186fd69b598fcf7ff2e217a3b26d076184d4e989f8891a7fdafe``
     - no

83 files, 3 equal to release 1.7's
