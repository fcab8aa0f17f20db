Release 1.6
===========

Release 1.6 adds Acamar-DLS-2K, the block with two 512-word synapse memories (2,048 synapses) in
the base block's outline, beside the base block, which stays a product. Both are built, signed off
and handed off from one commit. It is the clean sign-off run ``so-ed595d9``: ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of commit ed595d9, with ``build/`` linked to an
empty folder, and then the release bars and ``make handoff`` on the same build. ``make signoff``
built the partition and both tops, signed them off with the six configurations, ran the own checks
of both tops at 150 MHz and those that depend on the period again at 140 MHz, and proved the
metal-only ECO stage on a copy of the routed partition. It took 5,108 s (85 minutes) on 15 cores,
and every step passed.

A first clean run of commit b0d46f2 was stopped during its third configuration: the incremental
build's run of ``signoff/acamar_dls_2k.toml`` had failed its goals check, because the
configuration repeated the power goals that the derivative's locked limits already hold, and the
energy formula was given twice. Commit ed595d9 removed the copies, and the run was started again
from an empty folder.

.. list-table:: Sign-off of so-ed595d9
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks
     - Figures
   * - signoff/dls_ring_150.toml
     - SIGNOFF PASS
     - 29 passed; frozen, rebuilt, levels, faults and record not applicable
     - power 9.768 mW (``u_ring_1``), hold 0.0382 ns, IR 0.144%, mutants 86.7% (a new draw) and
       100%, coverage 100% of lines and branches
   * - signoff/acamar_dls_150.toml
     - SIGNOFF PASS
     - 30 passed, lock compared; frozen, rebuilt, faults and record not applicable
     - power 62.90 mW, 121.7 pJ an event, hold 0.0389 ns, IR 0.352%, mutants 96.7% and 95%,
       coverage 100% of lines and branches
   * - signoff/acamar_dls_2k_150.toml
     - SIGNOFF PASS
     - 30 passed, lock compared; frozen, rebuilt, faults and record not applicable
     - power 65.27 mW, 126.0 pJ an event, hold 0.0351 ns, IR 0.465%, mutants 96.7% and 90%,
       coverage 100% of lines and 99.7% of branches, clock skew 0.326 ns, insertion 2.348 ns
   * - signoff/dls_ring.toml
     - SIGNOFF PASS
     - 29 passed; frozen, rebuilt, levels, faults and record not applicable
     - power 9.118 mW, hold 0.0382 ns, IR 0.135%
   * - signoff/acamar_dls.toml
     - SIGNOFF PASS
     - 30 passed, lock compared; frozen, rebuilt, faults and record not applicable
     - power 58.71 mW, 121.7 pJ an event, hold 0.0389 ns, IR 0.328%
   * - signoff/acamar_dls_2k.toml
     - SIGNOFF PASS
     - 30 passed, lock compared; frozen, rebuilt, faults and record not applicable
     - power 60.92 mW, 126.0 pJ an event, hold 0.0351 ns, IR 0.434%

The record check is not applicable in a run with ``--record``, which writes the rows of
runs/signoff.csv; the rows of the base block's four configurations came out as release 1.5 had
recorded them.

The base block
--------------

The base block's synthesized netlists of both levels and its final DEF and GDS of both levels are
byte for byte release 1.5's (SHA-256 as in the table of runs/release-1.5.rst), although the
synthesis script, the flow's shared scripts and the kit stamp changed: the derivative's settings
and scripts only add to them. The partition in Acamar-DLS-2K is that same partition: its GDS, LEF
and Liberty views are the files of the base block's hand-off folder ``dls_ring/``.

The incremental build ``b15`` had built the same final DEF and GDS of all three levels before
(SHA-256 of the derivative's final DEF ``16d62f97...``, GDS ``5a3da13f...``), and the clean run
rebuilt them byte for byte.

Own checks
----------

.. list-table:: Own checks of so-ed595d9
   :header-rows: 1

   * - Check
     - Acamar-DLS, 150 MHz
     - Acamar-DLS-2K, 150 MHz
     - 140 MHz
   * - scan shift simulation
     - PASS, 16 chains in 2 designs (top and partition)
     - PASS, 8 chains of the flat top (1,579 to 1,584 flip-flops)
     - the same netlists
   * - netlist BIST of all 19 macros
     - PASS, 3,091 cycles, the fault shows macro 12 alone
     - PASS, 5,389 cycles, the fault (synapse memory 1) shows macro 2 alone
     - the same netlists
   * - unknowns after reset, flat netlist and RTL
     - PASS
     - PASS
     - the same
   * - flat timing, top and four partitions, 3 modes, slow and fast
     - PASS, setup past the latches 0.522 ns, hold 0.036 ns
     - PASS, 0.102 ns and 0.037 ns
     - PASS: Acamar-DLS 0.998 and 0.036 ns, Acamar-DLS-2K 0.578 and 0.037 ns
   * - memory paths
     - PASS at 0.333 ns: input setup 0.769 ns, read 0.728 ns, hold 0.137 ns
     - PASS at 0.333 ns: input setup 0.474 ns, read 0.410 ns, hold 0.143 ns
     - PASS at 0.357 ns: Acamar-DLS 1.245 and 1.204 ns, Acamar-DLS-2K 0.950 and 0.886 ns
   * - level timing
     - PASS
     - PASS
     - PASS, both tops
   * - TopMetal2 spacing, clock path slew, utilization, IR share
     - PASS
     - PASS (IR 0.465%)
     - IR share judged on the 150 MHz runs, which draw more power
   * - cell growth
     - PASS, 79,617 placed cells without spares
     - PASS, the top 14,712 without spares, against the base top's 14,625
     - -
   * - spare reach
     - PASS, partition and top as in release 1.5
     - PASS, worst register 139.6 um from a cluster, every function within 144.9 um, 1.58%
     - -
   * - ECO proof (partition, test patch)
     - PASS: frozen 3 of 3, slack and routing; the exclusive OR patch stops the stage
     - the same partition
     - -
   * - power copies (``make power-copies``, after ``make signoff``)
     - as in release 1.5 (the same layout and workload transcripts)
     - 150 MHz: 7.23, 7.86, 7.57 and 7.20 mW; 140 MHz: 6.75, 7.34, 7.07 and 6.72 mW
     - -
   * - port agreement (``make port-agreement``)
     - as in release 1.5 (the same layout and constraints)
     - FAIL against the 20 ps aim on the incremental build of the same layout: setup at slow up to
       0.239 ns below sign-off (``dr_data[45]``), hold at fast 0.110 ns (``dr_data[190]``)
     - -

Release bars
------------

The release bars then passed on the same build (runs/signoff.csv as the run had recorded it), each
configuration into a folder of its own, started as soon as its configuration had ended in ``make
signoff``:

::

   signoff run signoff/CONFIGURATION.toml --release -j 4 --out build/release/CONFIGURATION

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time
   * - ``dls_ring_150``
     - SIGNOFF PASS, 30 checks (record compared); frozen, rebuilt, levels and faults not applicable
     - 504 s
   * - ``acamar_dls_150``
     - SIGNOFF PASS, 31 checks; frozen, rebuilt and faults not applicable
     - 708 s
   * - ``acamar_dls_2k_150``
     - SIGNOFF PASS, 31 checks; frozen, rebuilt and faults not applicable
     - 807 s
   * - ``dls_ring``
     - SIGNOFF PASS, 30 checks; frozen, rebuilt, levels and faults not applicable
     - 507 s
   * - ``acamar_dls``
     - SIGNOFF PASS, 31 checks; frozen, rebuilt and faults not applicable
     - 645 s
   * - ``acamar_dls_2k``
     - SIGNOFF PASS, 31 checks; frozen, rebuilt and faults not applicable
     - 740 s

Each top now counts the partitions at the partition run of its own grade, so no run had to be
repeated.

Hand-off
--------

``make handoff`` on the same build at commit a2ff3ef (544 s; after ed595d9 come runs/signoff.csv
as the run recorded it, documents and records; a first hand-off at ed595d9 gave the same files but
integration notes that named the stopped run b0d46f2 for their figures) wrote both tops' abstract and timing views, each corner in a session of its own, checked both
products' pin order and scan chain documents against that build (all match), checked both BIST
sequences (the derivative's against its netlist BIST run, 5,389 cycles), wrote the hand-off
constraints by product, level, grade, mode and corner and read them back against the sign-off run
of their grade (0 failures), and wrote 75 files with MANIFEST: ``acamar_dls/`` and
``acamar_dls_2k/`` for the two tops and ``dls_ring/`` for the partition that both products share.
The table gives each file's SHA-256 (scripts/release_table.py against runs/release-1.5.rst, which
names the files without folders). 40 files equal release 1.5's: every view and constraint file of
the base block and the partition. Of the other ten of those products' files, the six SPEF files
differ only in their ``*DATE`` line, and the pin order, scan chain and integration documents gained
the 150 MHz constraints and the derivative's section. The 25 files of ``acamar_dls_2k/`` are new.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
     - Equal to release 1.5's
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
   * - ``acamar_dls/acamar_dls_fast.lib``
     - ``307c6b2090dfed15ccfda9fadaba8fb7aaa45bf64b2238de9040b6852e73e333``
     - yes
   * - ``acamar_dls/acamar_dls_fast.spef``
     - ``9517f54dc3a47bdced25cb83915248e1656badc6cf085664c1126b7dab233bf8``
     - no
   * - ``acamar_dls/acamar_dls_slow.lib``
     - ``323d30fff788ccf13520877eb21c7328d980dfa7278464ac2dcb5472cb4444f5``
     - yes
   * - ``acamar_dls/acamar_dls_slow.spef``
     - ``7f3de40ee7b390f4e8d78d1b079e35618ca0de1118d26dbed65e76da76696e84``
     - no
   * - ``acamar_dls/acamar_dls_typ.lib``
     - ``3a456fc2cf5350e32d3e715757f531381dc13f435bccc224d7224a4fce0c96cf``
     - yes
   * - ``acamar_dls/acamar_dls_typ.spef``
     - ``b8c3e8ecbfa857101095d6449e47be6e24d17108d4c8b940de5be8bfe8a55c49``
     - no
   * - ``acamar_dls/bist_sequence.rst``
     - ``a7f34337a160c234991b8885675d5229784e6eeca8a0118ea2559bd8442c8da7``
     - yes
   * - ``acamar_dls/integration.rst``
     - ``1a48f1a23c50424db21ced74ca9989c03041e7a285b161bed98309dd581072b2``
     - no
   * - ``acamar_dls/pinout.rst``
     - ``319a36069f5f07787018b90e1a80332a10b5eb7b9c2fad24fa82ee29dea58208``
     - no
   * - ``acamar_dls/scan_chains.rst``
     - ``5649da948bff4a2efb24b5708f0fdd30eb01d64a1a954df01ad72b743861a34a``
     - no
   * - ``acamar_dls_2k/acamar_dls_2k.def``
     - ``7d2a513f1b39f88c94b77981e37a266980161b9ee04f9d8f770416949b8306a8``
     - new
   * - ``acamar_dls_2k/acamar_dls_2k.gds``
     - ``5a3da13fe58504bd7153f6bdea395184c3a870da54a358d9185644a1b8d6da02``
     - new
   * - ``acamar_dls_2k/acamar_dls_2k.lef``
     - ``cce9317a331d37c51b3433e9dbd51ce08152eb952d4937e849734874a6fd74f2``
     - new
   * - ``acamar_dls_2k/acamar_dls_2k.v``
     - ``a24f7144856792261837ba8e676d26bc53ee400f644633563f4c61b72b05e15d``
     - new
   * - ``acamar_dls_2k/acamar_dls_2k_140_bist_fast.sdc``
     - ``70c97e62fafe6624c6e8f0ead76915186409ebb1c70d922cb2e2edbd2c12a7b5``
     - new
   * - ``acamar_dls_2k/acamar_dls_2k_140_bist_slow.sdc``
     - ``6e6dd3700a92416cd45c10d833503b2635b9b1cfeec5ddcb4955dfcd539deac1``
     - new
   * - ``acamar_dls_2k/acamar_dls_2k_140_func_fast.sdc``
     - ``e32937b521a2ec8fba288e994f29cc7a74c1d1ee48fca5ecfea907e8ddf37f2e``
     - new
   * - ``acamar_dls_2k/acamar_dls_2k_140_func_slow.sdc``
     - ``61e890e8eee6c404468f00d7736ea9db9eb4b1d30756f6d116b7ba61fc6e5ff8``
     - new
   * - ``acamar_dls_2k/acamar_dls_2k_140_shift_fast.sdc``
     - ``0dceca54c924d2dc17cd748648c6ad6e6bb0b984cfa980193263b5c0c388c5cf``
     - new
   * - ``acamar_dls_2k/acamar_dls_2k_140_shift_slow.sdc``
     - ``72735019e3971deef557948558a6d21334c0712426008730a41a80034fc0320a``
     - new
   * - ``acamar_dls_2k/acamar_dls_2k_150_bist_fast.sdc``
     - ``af7e14aba3c24ee9f8c9c482839793ffb89d6b84f5b6486c2fbcdd4730a6ddf5``
     - new
   * - ``acamar_dls_2k/acamar_dls_2k_150_bist_slow.sdc``
     - ``d3df83325f3fc5002f6fd670a5cba28db877446762a813fb9ae342d24bc4ef05``
     - new
   * - ``acamar_dls_2k/acamar_dls_2k_150_func_fast.sdc``
     - ``c8da58a105b05c8c8053e64e7727fe75d89f3b3b67dfc7de4628d81980ded7af``
     - new
   * - ``acamar_dls_2k/acamar_dls_2k_150_func_slow.sdc``
     - ``b09b494d074809a6d337cf4ce48c2f3019516c2c3c6d006b53ebdfcc9d54420e``
     - new
   * - ``acamar_dls_2k/acamar_dls_2k_150_shift_fast.sdc``
     - ``1e8a1a68930a9e8ce7b750ab0e84d19382d02f9aeea872bb5f3a0d99de6d3b3a``
     - new
   * - ``acamar_dls_2k/acamar_dls_2k_150_shift_slow.sdc``
     - ``5f54ebe5d2de035081ba2a5e178088ed173310035d68475d3c064fdaef683528``
     - new
   * - ``acamar_dls_2k/acamar_dls_2k_fast.lib``
     - ``05ec5912d6aa6c70886e43d29489aeb5abb1254708cdb866a56882bb6890f055``
     - new
   * - ``acamar_dls_2k/acamar_dls_2k_fast.spef``
     - ``9d1c2dc2f10834979222d3f85454b40cafe5479c14ab5a0f7063d3ca773d6758``
     - new
   * - ``acamar_dls_2k/acamar_dls_2k_slow.lib``
     - ``22a5b8cd1bad46ffc9991afdb701959e446621c881564baa2d6a0344fc512243``
     - new
   * - ``acamar_dls_2k/acamar_dls_2k_slow.spef``
     - ``06777622d453d2dfd1adf387a8f2df3f76559689921887ffdea589f6082fc8af``
     - new
   * - ``acamar_dls_2k/acamar_dls_2k_typ.lib``
     - ``eec277df38073fce1c57f425a754f8abfb5ac755acffcf6b8038e7d02797ed63``
     - new
   * - ``acamar_dls_2k/acamar_dls_2k_typ.spef``
     - ``8b9f53b31139bb12d9661994e7780809d971d60c12292c6caccadc409fdb12af``
     - new
   * - ``acamar_dls_2k/bist_sequence_2k.rst``
     - ``bc6234225f93e1b0df98dc51a1fcc4ddb07c7cd8abaacce791e178c0a313ff20``
     - new
   * - ``acamar_dls_2k/integration.rst``
     - ``1a48f1a23c50424db21ced74ca9989c03041e7a285b161bed98309dd581072b2``
     - no
   * - ``acamar_dls_2k/pinout_2k.rst``
     - ``2e800c96c8e5016b56543eed8bee5c6eca4ee64fd41c858b0dc680cd6df8bc23``
     - new
   * - ``acamar_dls_2k/scan_chains_2k.rst``
     - ``5cda05dd90e3c7dbe4fc2c29fdd5aab61b54e3dece2283735715f738bdd0a1ca``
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
     - ``70568f6ecdf64c4d6120544e938c4818a454922ee98dcedece13378eee000b96``
     - no
   * - ``dls_ring/dls_ring_slow.lib``
     - ``5c6675c868d1f7045125bf1cd51e742843844bef0a7fd709eb3ef217e5aaa7f6``
     - yes
   * - ``dls_ring/dls_ring_slow.spef``
     - ``016c5bac1a1f559cf1d1f70d40d29627c6edbd8d305170671353f3c1ed1f4fae``
     - no
   * - ``dls_ring/dls_ring_typ.lib``
     - ``f396dc86f47dfa248baa7efb7f0d41c5b43fac9e29b5bfe4840e94cfbda07143``
     - yes
   * - ``dls_ring/dls_ring_typ.spef``
     - ``3b4b6e80e6e8bd7a48448dc43eb996ba71ae0dba4ea7d11e3d80e77be494096c``
     - no

75 files, 40 equal to release 1.5's
