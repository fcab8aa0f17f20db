Release 1.7
===========

Release 1.7 adds the production test of both products, Acamar-DLS and Acamar-DLS-2K: stuck-at scan
patterns generated on the released layouts, validated on the final netlists, and the capture cycle
timed at 150 MHz in test mode. The design does not change. It is the clean sign-off run
``so-014bb48``: ``make signoff SIGNOFF_ARGS=--record THREADS=4`` from a clean checkout of commit
014bb48, with ``build/`` linked to an empty folder, and then the release bars and ``make handoff``
on the same build. ``make signoff`` built the partition and both tops, signed them off with the six
configurations, ran the own checks of both tops at 150 MHz (with the new at-speed capture timing)
and those that depend on the period again at 140 MHz, proved the metal-only ECO stage on a copy of
the routed partition, and ran ``make atpg`` for both products beside the sign-off runs.

A first clean run of commit aa711f9 was stopped in the partition's layout, before any sign-off: CI
on the same commit had shown that the sign-off's design check takes at most twelve testbench runs a
description, and the partition's description held thirteen with the new descending-element run.
Commit 79e2fc9 moved that test behind the partition's ``bist_traffic`` run (``+descending``), and
the run was started again from an empty folder.

.. list-table:: Sign-off of so-014bb48
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks
     - Figures
   * - signoff/dls_ring_150.toml
     - SIGNOFF PASS
     - 29 passed; frozen, rebuilt, levels, faults and record not applicable
     - power 9.768 mW (``u_ring_1``), hold 0.0382 ns, IR 0.144%, mutants 90.0% and 100% (the draw
       of release 1.6, whose descending-element survivor now fails ``bist_traffic``)
   * - signoff/acamar_dls_150.toml
     - SIGNOFF PASS
     - 30 passed, lock compared; frozen, rebuilt, faults and record not applicable
     - power 62.90 mW, 121.7 pJ an event, hold 0.0389 ns, IR 0.352%, mutants 96.7% and 95%
   * - signoff/acamar_dls_2k_150.toml
     - SIGNOFF PASS
     - 30 passed, lock compared; frozen, rebuilt, faults and record not applicable
     - power 65.27 mW, 126.0 pJ an event, hold 0.0351 ns, IR 0.465%, mutants 96.7% and 90%
   * - signoff/dls_ring.toml
     - SIGNOFF PASS
     - 29 passed; frozen, rebuilt, levels, faults and record not applicable
     - power 9.118 mW, hold 0.0382 ns, IR 0.135%, mutants 90.0% and 100%
   * - signoff/acamar_dls.toml
     - SIGNOFF PASS
     - 30 passed, lock compared; frozen, rebuilt, faults and record not applicable
     - power 58.71 mW, 121.7 pJ an event, hold 0.0389 ns, IR 0.328%
   * - signoff/acamar_dls_2k.toml
     - SIGNOFF PASS
     - 30 passed, lock compared; frozen, rebuilt, faults and record not applicable
     - power 60.92 mW, 126.0 pJ an event, hold 0.0351 ns, IR 0.434%

The record check is not applicable in a run with ``--record``; the rows that the run wrote into
runs/signoff.csv are those that release 1.6 had recorded.

The design stays release 1.6's
------------------------------

The synthesized netlists and the final netlists, DEF and GDS of all three levels are byte for byte
those of release 1.6's clean run ``so-ed595d9`` (``cmp`` against that run's build), although the
constraints gained the ``capture`` mode and the partition's testbench a run option. Every sign-off
figure above equals release 1.6's, apart from the partition's mutants.

Production test
---------------

``make atpg`` ran beside the sign-off runs and passed for both products (its log ends with ``ATPG
PASS``). The patterns and fault classes are those of the incremental build's run in runs/atpg.rst,
line for line apart from the generator's note in the first line; only the run times differ.

.. code-block:: text

   acamar_dls:    1051 patterns, test coverage 95.578 % (96.444 % collapsed), 171.9 s, 4 threads
   acamar_dls_2k: 1044 patterns, test coverage 95.511 % (96.418 % collapsed), 201.3 s, 4 threads
   acamar_dls:    faults (seed 1): DT 20 injected, 0 disagree, AU 5 injected, 0 disagree, DR 3 injected, 0 disagree, DI 3 injected, 0 disagree (541.2 s)
   acamar_dls:    ATPG VALIDATION PASS (743 s)
   acamar_dls_2k: ATPG VALIDATION PASS (692 s)
   PASS bad case: serial mismatch at u_expand.u_march_syn1.address_q[1]$_DFFE_PP0P_
   PASS bad case: parallel mismatch at u_expand.u_march_syn1.address_q[1]$_DFFE_PP0P_
   ATPG PASS

``make signoff`` took 4,862 s (81 minutes) on 15 cores and every step passed, the capture timing of
both tops among them (setup 0.522 and 0.102 ns past the latches, hold 0.036 and 0.037 ns at 150
MHz, no failing path).

Release bars
------------

``signoff run signoff/NAME.toml --release -j 4 --out build/release/NAME`` on the same build, each
configuration once its run in ``make signoff`` had ended:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time
   * - dls_ring_150
     - SIGNOFF PASS, 30 checks
     - 511 s
   * - acamar_dls_150
     - SIGNOFF PASS, 31 checks
     - 632 s
   * - acamar_dls_2k_150
     - SIGNOFF PASS, 31 checks
     - 757 s
   * - dls_ring
     - SIGNOFF PASS, 30 checks
     - 502 s
   * - acamar_dls
     - SIGNOFF PASS, 31 checks
     - 577 s
   * - acamar_dls_2k
     - SIGNOFF PASS, 31 checks
     - 714 s

Hand-off
--------

``make handoff`` ran on the same build at commit 60621ea (the documents and records after 014bb48)
in 399 s; a first pass at commit 1062916 had written the same views before the integration notes
named this run. It wrote 83 files in acamar_dls/, acamar_dls_2k/ and dls_ring/ with the MANIFEST:
the 75 files of release 1.6 and, for each top, the stuck-at patterns in STIL, the class of every
fault, the coverage report and the test pattern notes. Every layout, netlist, view and constraint
file equals release 1.6's. The nine SPEF files differ only in their ``*DATE`` line (compared with
that line removed), and the integration notes and scan chain notes of both products changed in
their text. The table was written by ``scripts/release_table.py --manifest build/handoff/MANIFEST
--earlier runs/release-1.6.rst --release 1.6``.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
     - Equal to release 1.6's
   * - ``acamar_dls/acamar_dls.def``
     - ``d0ca15da6f86f6792e17fa8c316b060d4496fa21365a2560ea262969adad2e3f``
     - yes
   * - ``acamar_dls/acamar_dls.gds``
     - ``3fd8d0297624f5e8e373951ad729e4e9a63787edc9859be0e2d9724e79e3cfb2``
     - yes
   * - ``acamar_dls/acamar_dls.lef``
     - ``f40f93383019d9bed8bf7f9560fca58469bf86c2f6a9243fed8f4a18172509bd``
     - yes
   * - ``acamar_dls/acamar_dls.v``
     - ``b79c95835fa65d8a56c033a1c7c84b9f820290514fcd3fd9c2fdaf5f99413840``
     - yes
   * - ``acamar_dls/acamar_dls_140_bist_fast.sdc``
     - ``09a7e71191b0ee38c1ae46fe31071e576de0f30d2261727ce81bb5cf7424d07c``
     - yes
   * - ``acamar_dls/acamar_dls_140_bist_slow.sdc``
     - ``0732111170ef66eaebb6d81bbc3aa179e6b2258d405491fbf2eabe5a254b7dd2``
     - yes
   * - ``acamar_dls/acamar_dls_140_func_fast.sdc``
     - ``9f5ff7a92977d196478e429bc3cba4748e4f74878f807bd1e32542ab6813fa68``
     - yes
   * - ``acamar_dls/acamar_dls_140_func_slow.sdc``
     - ``6d8ad437066b02f8dc6c8f365a4dfb2b4cabcdaa071d296a8c4c1eab89e4ff3c``
     - yes
   * - ``acamar_dls/acamar_dls_140_shift_fast.sdc``
     - ``02ad8cbbe99b2058697cc4c62aad449380ced3514133a0e1df48a1f08016da9f``
     - yes
   * - ``acamar_dls/acamar_dls_140_shift_slow.sdc``
     - ``fda934075ea40234f60aa4818c258cf6d8a8ef8671f584dc2fcb3640bb609eb8``
     - yes
   * - ``acamar_dls/acamar_dls_150_bist_fast.sdc``
     - ``61bb777081b05fcaf6c8cac1e7fc34d16d6b57e8edb13deb7a9bd991939d40da``
     - yes
   * - ``acamar_dls/acamar_dls_150_bist_slow.sdc``
     - ``5e7ed8c434a4e0d9a1507e93f6581d3e04f6905ab3344c8c588eb335aeaa6de5``
     - yes
   * - ``acamar_dls/acamar_dls_150_func_fast.sdc``
     - ``e7eb38d9a98ecdc82941bab6ae47bcd9447b10194af9ed4f88199156779246fb``
     - yes
   * - ``acamar_dls/acamar_dls_150_func_slow.sdc``
     - ``19b50b08d7989847db7228e5db922987b1127f802fc1cbd0a10c51b4bd845084``
     - yes
   * - ``acamar_dls/acamar_dls_150_shift_fast.sdc``
     - ``0634ce1cb1ce8a35977fab7d8318267d89a6518e2e479d6291ca1c2b4689bf37``
     - yes
   * - ``acamar_dls/acamar_dls_150_shift_slow.sdc``
     - ``be52aa1d952ad28067829904e2a740ee614648538a1c28383c3aeec194718524``
     - yes
   * - ``acamar_dls/acamar_dls_atpg_report.txt``
     - ``42463952c2a424191d56675b0606d42ac19f1cbe1251e295a393c9ed2bd80efc``
     - new
   * - ``acamar_dls/acamar_dls_fast.lib``
     - ``307c6b2090dfed15ccfda9fadaba8fb7aaa45bf64b2238de9040b6852e73e333``
     - yes
   * - ``acamar_dls/acamar_dls_fast.spef``
     - ``e571d205e76cfa8f552e03af6bfc5e33b6a91ef2dbf3c6e98416913e1daa5704``
     - no
   * - ``acamar_dls/acamar_dls_fault_classes.txt``
     - ``8746f42e96f0691725094d983b8020661c9a6bda8928dce0bb03f9d71b2aab79``
     - new
   * - ``acamar_dls/acamar_dls_slow.lib``
     - ``323d30fff788ccf13520877eb21c7328d980dfa7278464ac2dcb5472cb4444f5``
     - yes
   * - ``acamar_dls/acamar_dls_slow.spef``
     - ``abb9ad28fb58fea78528cc89d9db027764bdc22c89036f3784efc156b9721708``
     - no
   * - ``acamar_dls/acamar_dls_stuck_at.stil``
     - ``614a9caf0f0d23eb298d1ebefd105bf5528953fe760efe1a5dd988c4301b5089``
     - new
   * - ``acamar_dls/acamar_dls_typ.lib``
     - ``3a456fc2cf5350e32d3e715757f531381dc13f435bccc224d7224a4fce0c96cf``
     - yes
   * - ``acamar_dls/acamar_dls_typ.spef``
     - ``f883d70cef13be977da3fe8d8067e438777720aa5fe2a369b781ba2a72d64a46``
     - no
   * - ``acamar_dls/bist_sequence.rst``
     - ``a7f34337a160c234991b8885675d5229784e6eeca8a0118ea2559bd8442c8da7``
     - yes
   * - ``acamar_dls/integration.rst``
     - ``0b6ce35e66c064f1ee05a4105240b950947145ab7ef25d0f64d660d8f1a47a6f``
     - no
   * - ``acamar_dls/pinout.rst``
     - ``319a36069f5f07787018b90e1a80332a10b5eb7b9c2fad24fa82ee29dea58208``
     - yes
   * - ``acamar_dls/scan_chains.rst``
     - ``1403a4bc38f5edb92226ccc883bc268a1aceb3cacba242cfcbb2396ca47cade0``
     - no
   * - ``acamar_dls/test_patterns.rst``
     - ``1a13bc802fed2c53593ebc7750dd67829b05a1ab1979811e7833fcca3d4ad719``
     - new
   * - ``acamar_dls_2k/acamar_dls_2k.def``
     - ``7d2a513f1b39f88c94b77981e37a266980161b9ee04f9d8f770416949b8306a8``
     - yes
   * - ``acamar_dls_2k/acamar_dls_2k.gds``
     - ``5a3da13fe58504bd7153f6bdea395184c3a870da54a358d9185644a1b8d6da02``
     - yes
   * - ``acamar_dls_2k/acamar_dls_2k.lef``
     - ``cce9317a331d37c51b3433e9dbd51ce08152eb952d4937e849734874a6fd74f2``
     - yes
   * - ``acamar_dls_2k/acamar_dls_2k.v``
     - ``a24f7144856792261837ba8e676d26bc53ee400f644633563f4c61b72b05e15d``
     - yes
   * - ``acamar_dls_2k/acamar_dls_2k_140_bist_fast.sdc``
     - ``70c97e62fafe6624c6e8f0ead76915186409ebb1c70d922cb2e2edbd2c12a7b5``
     - yes
   * - ``acamar_dls_2k/acamar_dls_2k_140_bist_slow.sdc``
     - ``6e6dd3700a92416cd45c10d833503b2635b9b1cfeec5ddcb4955dfcd539deac1``
     - yes
   * - ``acamar_dls_2k/acamar_dls_2k_140_func_fast.sdc``
     - ``e32937b521a2ec8fba288e994f29cc7a74c1d1ee48fca5ecfea907e8ddf37f2e``
     - yes
   * - ``acamar_dls_2k/acamar_dls_2k_140_func_slow.sdc``
     - ``61e890e8eee6c404468f00d7736ea9db9eb4b1d30756f6d116b7ba61fc6e5ff8``
     - yes
   * - ``acamar_dls_2k/acamar_dls_2k_140_shift_fast.sdc``
     - ``0dceca54c924d2dc17cd748648c6ad6e6bb0b984cfa980193263b5c0c388c5cf``
     - yes
   * - ``acamar_dls_2k/acamar_dls_2k_140_shift_slow.sdc``
     - ``72735019e3971deef557948558a6d21334c0712426008730a41a80034fc0320a``
     - yes
   * - ``acamar_dls_2k/acamar_dls_2k_150_bist_fast.sdc``
     - ``af7e14aba3c24ee9f8c9c482839793ffb89d6b84f5b6486c2fbcdd4730a6ddf5``
     - yes
   * - ``acamar_dls_2k/acamar_dls_2k_150_bist_slow.sdc``
     - ``d3df83325f3fc5002f6fd670a5cba28db877446762a813fb9ae342d24bc4ef05``
     - yes
   * - ``acamar_dls_2k/acamar_dls_2k_150_func_fast.sdc``
     - ``c8da58a105b05c8c8053e64e7727fe75d89f3b3b67dfc7de4628d81980ded7af``
     - yes
   * - ``acamar_dls_2k/acamar_dls_2k_150_func_slow.sdc``
     - ``b09b494d074809a6d337cf4ce48c2f3019516c2c3c6d006b53ebdfcc9d54420e``
     - yes
   * - ``acamar_dls_2k/acamar_dls_2k_150_shift_fast.sdc``
     - ``1e8a1a68930a9e8ce7b750ab0e84d19382d02f9aeea872bb5f3a0d99de6d3b3a``
     - yes
   * - ``acamar_dls_2k/acamar_dls_2k_150_shift_slow.sdc``
     - ``5f54ebe5d2de035081ba2a5e178088ed173310035d68475d3c064fdaef683528``
     - yes
   * - ``acamar_dls_2k/acamar_dls_2k_atpg_report.txt``
     - ``276b6b97f8fe293e92d0d0864e63812e154c679648726f60eb549b43612c3e56``
     - new
   * - ``acamar_dls_2k/acamar_dls_2k_fast.lib``
     - ``05ec5912d6aa6c70886e43d29489aeb5abb1254708cdb866a56882bb6890f055``
     - yes
   * - ``acamar_dls_2k/acamar_dls_2k_fast.spef``
     - ``1c2b3151d832ab446a1372503f0ffe5aa6aebd5f56292b6633688f018b57f5de``
     - no
   * - ``acamar_dls_2k/acamar_dls_2k_fault_classes.txt``
     - ``6c2752e4493d66fc6e84013b9ff8bdec651a6dbabcff0aa7d3f6a9d31ab3aff5``
     - new
   * - ``acamar_dls_2k/acamar_dls_2k_slow.lib``
     - ``22a5b8cd1bad46ffc9991afdb701959e446621c881564baa2d6a0344fc512243``
     - yes
   * - ``acamar_dls_2k/acamar_dls_2k_slow.spef``
     - ``e9e53f39867b3eaab24400bc8643ac00ec47a57ccb468890766a175eb4e27da6``
     - no
   * - ``acamar_dls_2k/acamar_dls_2k_stuck_at.stil``
     - ``fa5bb19bb4835388158e6debf5015f027bdffea83fa457b34048d12fd03223f5``
     - new
   * - ``acamar_dls_2k/acamar_dls_2k_typ.lib``
     - ``eec277df38073fce1c57f425a754f8abfb5ac755acffcf6b8038e7d02797ed63``
     - yes
   * - ``acamar_dls_2k/acamar_dls_2k_typ.spef``
     - ``e55e38064583defad847f1b9527e7835bae6785ac10c7fd86fbc1dbb5682f111``
     - no
   * - ``acamar_dls_2k/bist_sequence_2k.rst``
     - ``bc6234225f93e1b0df98dc51a1fcc4ddb07c7cd8abaacce791e178c0a313ff20``
     - yes
   * - ``acamar_dls_2k/integration.rst``
     - ``0b6ce35e66c064f1ee05a4105240b950947145ab7ef25d0f64d660d8f1a47a6f``
     - no
   * - ``acamar_dls_2k/pinout_2k.rst``
     - ``2e800c96c8e5016b56543eed8bee5c6eca4ee64fd41c858b0dc680cd6df8bc23``
     - yes
   * - ``acamar_dls_2k/scan_chains_2k.rst``
     - ``6ed50fce798bfbcf76fe13be31aa5a5b51b62815c58fbbe3daaef09c1e3e9533``
     - no
   * - ``acamar_dls_2k/test_patterns.rst``
     - ``1a13bc802fed2c53593ebc7750dd67829b05a1ab1979811e7833fcca3d4ad719``
     - new
   * - ``dls_ring/budgets.rst``
     - ``baff9a4b0331fb590c0b4a88994f7fa58805a6c43ed0f28698d4a5ec169424f1``
     - yes
   * - ``dls_ring/dls_ring.def``
     - ``c9655baa15ce0dcb993917cf1b925c680a7c6e430488aa4e78c5acf4eae58adb``
     - yes
   * - ``dls_ring/dls_ring.gds``
     - ``2856b5f7686bdbc6850c9ffa6883e14c2188880da22b195fc54bb06ba9e9623d``
     - yes
   * - ``dls_ring/dls_ring.lef``
     - ``50272ec45fdbe48a58fdd232c4fc212e6c8e4657ebca11b42d3e3b206bf86eb3``
     - yes
   * - ``dls_ring/dls_ring.v``
     - ``55f90f44ff4c16ea9b0a7722a4fb6ea5e237bbd82fdf407b918a4425c37beb8e``
     - yes
   * - ``dls_ring/dls_ring_140_bist_fast.sdc``
     - ``22ce400fb93c51ce81bd06cb1fc552f892396902347f33e12646ba12134219d1``
     - yes
   * - ``dls_ring/dls_ring_140_bist_slow.sdc``
     - ``8e038b894afc0f8eb2965d339e4802c3f63ec7751170fcf44046c59c70d07436``
     - yes
   * - ``dls_ring/dls_ring_140_func_fast.sdc``
     - ``0c42c23b5417f9d891a7e23bdde3f1c3021785900d652a88cda899a005a562e7``
     - yes
   * - ``dls_ring/dls_ring_140_func_slow.sdc``
     - ``0be073e669bdaea9ef68647a2e738021281bb77ed4bea5c343be27b86f57f245``
     - yes
   * - ``dls_ring/dls_ring_140_shift_fast.sdc``
     - ``bc7e6284d78b9cdd05017f82329e5a5085c176b4c3ba3b31ff8aa2b9d6149bff``
     - yes
   * - ``dls_ring/dls_ring_140_shift_slow.sdc``
     - ``ab2f87104ce43c4b915b155c470342370f13a4fe74a5a356785eaefbfde251a0``
     - yes
   * - ``dls_ring/dls_ring_150_bist_fast.sdc``
     - ``f1249f61e0c3dff7cc4200cef1529bce989217e22930f47572acd8749e42d548``
     - yes
   * - ``dls_ring/dls_ring_150_bist_slow.sdc``
     - ``fa450eb1e540dd089d67b70a5cbd864cb134f7d3b9824ffd25c2d61231b0c6dd``
     - yes
   * - ``dls_ring/dls_ring_150_func_fast.sdc``
     - ``9ffa143b611eebb1c05cc7e9e8df89b218ece6a21db3068ffffe043c03442701``
     - yes
   * - ``dls_ring/dls_ring_150_func_slow.sdc``
     - ``4464e55c5f515ba7ea099ddfb301630ce4400584d64bee7d6ea8ee4525d21e7d``
     - yes
   * - ``dls_ring/dls_ring_150_shift_fast.sdc``
     - ``673c63d31621ccdc9a6d8605151429f4beefb560b09be53b3b13aaf3126e9678``
     - yes
   * - ``dls_ring/dls_ring_150_shift_slow.sdc``
     - ``19e48a9d0d55491e2217aa5eb22c33ddff488d4549f049e1245bffc6403af49a``
     - yes
   * - ``dls_ring/dls_ring_fast.lib``
     - ``90aca195bb8e7f3ae50fc1fa80bd95addd700c54f5363d205c0e7989611eba05``
     - yes
   * - ``dls_ring/dls_ring_fast.spef``
     - ``4d9964e379be457457d214ef7369681c4d962282bac7c62833ac7860b50d6755``
     - no
   * - ``dls_ring/dls_ring_slow.lib``
     - ``5c6675c868d1f7045125bf1cd51e742843844bef0a7fd709eb3ef217e5aaa7f6``
     - yes
   * - ``dls_ring/dls_ring_slow.spef``
     - ``73000a4d40f7412b8d6ae04ae3f1b2a35eea18552286c2e7a63da41528b5afbc``
     - no
   * - ``dls_ring/dls_ring_typ.lib``
     - ``f396dc86f47dfa248baa7efb7f0d41c5b43fac9e29b5bfe4840e94cfbda07143``
     - yes
   * - ``dls_ring/dls_ring_typ.spef``
     - ``b47a560d46e8f0ca56363a84439a5cdf5d0158b4bfb11ba7a98f1e13e9d607a0``
     - no

83 files, 62 equal to release 1.6's
