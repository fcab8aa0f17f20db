Release 1.5
===========

Release 1.5 of Acamar-DLS is a new implementation of the block, closed at 150 MHz at the slow
corner and signed off again at 140 MHz on the same layout, with release 1.4's ``STATUS[14]``
``invalid_key`` in the sources (runs/closure-1.5.rst). It is the clean sign-off run
``so-eb3b0a5``: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit eb3b0a5,
with ``build/`` linked to an empty folder, and then the release bars and ``make handoff`` on the
same build. ``make signoff`` built both levels, signed them off with the four configurations, ran
the own checks at 150 MHz and those that depend on the period again at 140 MHz, and proved the
metal-only ECO stage on a copy of the routed partition. It took 2,830 s (47 minutes) on 15 cores,
and every step passed.

.. list-table:: Sign-off of so-eb3b0a5
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks
     - Figures
   * - signoff/dls_ring_150.toml
     - SIGNOFF PASS
     - 29 passed; frozen, rebuilt, levels, faults and record not applicable
     - power 9.768 mW (``u_ring_1``), hold 0.0382 ns, IR 0.144%, mutants 90% and 100%
   * - signoff/acamar_dls_150.toml
     - SIGNOFF PASS
     - 30 passed, lock compared; frozen, rebuilt, faults and record not applicable
     - power 62.90 mW, 121.7 pJ an event, hold 0.0389 ns, IR 0.352%, mutants 96.7% and 95%,
       coverage 100% of lines and branches
   * - signoff/dls_ring.toml
     - SIGNOFF PASS
     - 29 passed; frozen, rebuilt, levels, faults and record not applicable
     - power 9.118 mW, hold 0.0382 ns, IR 0.135%
   * - signoff/acamar_dls.toml
     - SIGNOFF PASS
     - 30 passed, lock compared; frozen, rebuilt, faults and record not applicable
     - power 58.71 mW, 121.7 pJ an event, hold 0.0389 ns, IR 0.328%

The record check is not applicable in a run with ``--record``, which writes the rows of
runs/signoff.csv. The incremental build ``b15`` had built the same final DEF of both levels before
(SHA-256 ``a1a986a7...`` for ``dls_ring`` and ``a656316c...`` for ``acamar_dls``).

Own checks
----------

.. list-table:: Own checks of so-eb3b0a5
   :header-rows: 1

   * - Check
     - 150 MHz
     - 140 MHz
   * - scan shift simulation
     - PASS, 16 chains in 2 designs
     - the same netlists
   * - netlist BIST of all 19 macros
     - PASS, 3,091 cycles, the fault shows macro 12 alone
     - the same netlists
   * - unknowns after reset, flat netlist and RTL
     - PASS
     - the same
   * - flat timing, 3 modes, slow and fast
     - PASS, setup past the latches 0.522 ns, hold 0.036 ns
     - PASS, 0.998 ns and 0.036 ns
   * - memory paths
     - PASS at 0.333 ns: input setup 0.769 ns, read 0.728 ns, hold 0.137 ns
     - PASS at 0.357 ns: 1.245 ns, 1.204 ns, 0.137 ns
   * - level timing
     - PASS
     - PASS
   * - TopMetal2 spacing, clock path slew, utilization, IR share
     - PASS
     - IR share judged on the 150 MHz run, which draws more power
   * - cell growth
     - PASS, 79,617 placed cells without spares
     - -
   * - spare reach
     - PASS, worst register 139.9 and 143.4 um from a cluster, every function within 147.0 um,
       shares 1.70% and 1.59%
     - -
   * - ECO proof (partition, test patch)
     - PASS: frozen 3 of 3 (0 changes), slack (hold 0.038 ns) and routing; the exclusive OR
       patch stops the stage
     - -
   * - power copies (``make power-copies``, after ``make signoff``)
     - 7.65, 9.77, 8.38 and 7.75 mW
     - 7.14, 9.12, 7.82 and 7.23 mW
   * - port agreement (``make port-agreement``, after ``make signoff``)
     - FAIL against the 20 ps aim: setup at slow up to 0.190 ns below sign-off (``rtout_data[8]``),
       hold at fast 0.106 ns (``dr_data[89]``)
     - the same figures, since the budgets are the same in ns

Release bars
------------

The release bars then passed on the same build at commit 5d1bb7e (runs/signoff.csv recorded), each
configuration into a folder of its own:

::

   signoff run signoff/dls_ring_150.toml --release -j 6 --out build/release/dls_ring_150
   signoff run signoff/acamar_dls_150.toml --release -j 6 --out build/release/acamar_dls_150
   signoff run signoff/dls_ring.toml --release -j 6 --out build/release/dls_ring
   signoff run signoff/acamar_dls.toml --release -j 6 --out build/release/acamar_dls

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time
   * - ``dls_ring_150``
     - SIGNOFF PASS, 30 checks (record compared); frozen, rebuilt, levels and faults not applicable
     - 416 s
   * - ``acamar_dls_150``
     - SIGNOFF PASS, 31 checks; frozen, rebuilt and faults not applicable
     - 538 s
   * - ``dls_ring``
     - SIGNOFF PASS, 30 checks; frozen, rebuilt, levels and faults not applicable
     - 387 s
   * - ``acamar_dls``
     - SIGNOFF PASS, 31 checks, in the repeated run; frozen, rebuilt and faults not applicable
     - 407 s (526 s for the first run)

The first release run of ``acamar_dls`` failed its record check: it counted each partition at
9.768 mW, the 150 MHz figure, and gave 61.316 mW and 127.1 pJ an event against the recorded
58.713 mW and 121.7 pJ. The top takes the partitions' power from the partition's newest run under
build/signoff, and ``make power-copies SPEED_GRADE=150`` had run after the 140 MHz sign-off. The
partition's 140 MHz sign-off was then run again into build/signoff/dls_ring (SIGNOFF PASS, the same
figures) and the top's release run repeated.

Hand-off
--------

``make handoff`` on the same build at commit 7790707 (343 s; after eb3b0a5 come documents,
records, the hand-off constraints' bad case, the BIST sequence's source with bit 14 and the checks'
fixes for CI) wrote the top's abstract and timing views, each corner in a session of its own,
checked the pin order and scan chain documents against that build (both match), checked the BIST
sequence, wrote the hand-off constraints by level, grade, mode and corner and read them back
against the sign-off run of their grade (0 failures, clock periods included), and wrote 49 files
with MANIFEST. ``make check-handoff-sdc-case`` then passed both of its cases on the build. The table
gives each file's SHA-256 (scripts/release_table.py against runs/release-1.4.rst). No file equals
release 1.4's: the layouts are new, the BIST notes name bit 14 and the budgets have their 150 MHz
section.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
     - Equal to release 1.4's
   * - ``acamar_dls.def``
     - ``d0ca15da6f86f6792e17fa8c316b060d4496fa21365a2560ea262969adad2e3f``
     - no
   * - ``acamar_dls.gds``
     - ``3fd8d0297624f5e8e373951ad729e4e9a63787edc9859be0e2d9724e79e3cfb2``
     - no
   * - ``acamar_dls.lef``
     - ``f40f93383019d9bed8bf7f9560fca58469bf86c2f6a9243fed8f4a18172509bd``
     - no
   * - ``acamar_dls.v``
     - ``b79c95835fa65d8a56c033a1c7c84b9f820290514fcd3fd9c2fdaf5f99413840``
     - no
   * - ``acamar_dls_140_bist_fast.sdc``
     - ``09a7e71191b0ee38c1ae46fe31071e576de0f30d2261727ce81bb5cf7424d07c``
     - new
   * - ``acamar_dls_140_bist_slow.sdc``
     - ``0732111170ef66eaebb6d81bbc3aa179e6b2258d405491fbf2eabe5a254b7dd2``
     - new
   * - ``acamar_dls_140_func_fast.sdc``
     - ``9f5ff7a92977d196478e429bc3cba4748e4f74878f807bd1e32542ab6813fa68``
     - new
   * - ``acamar_dls_140_func_slow.sdc``
     - ``6d8ad437066b02f8dc6c8f365a4dfb2b4cabcdaa071d296a8c4c1eab89e4ff3c``
     - new
   * - ``acamar_dls_140_shift_fast.sdc``
     - ``02ad8cbbe99b2058697cc4c62aad449380ced3514133a0e1df48a1f08016da9f``
     - new
   * - ``acamar_dls_140_shift_slow.sdc``
     - ``fda934075ea40234f60aa4818c258cf6d8a8ef8671f584dc2fcb3640bb609eb8``
     - new
   * - ``acamar_dls_150_bist_fast.sdc``
     - ``61bb777081b05fcaf6c8cac1e7fc34d16d6b57e8edb13deb7a9bd991939d40da``
     - new
   * - ``acamar_dls_150_bist_slow.sdc``
     - ``5e7ed8c434a4e0d9a1507e93f6581d3e04f6905ab3344c8c588eb335aeaa6de5``
     - new
   * - ``acamar_dls_150_func_fast.sdc``
     - ``e7eb38d9a98ecdc82941bab6ae47bcd9447b10194af9ed4f88199156779246fb``
     - new
   * - ``acamar_dls_150_func_slow.sdc``
     - ``19b50b08d7989847db7228e5db922987b1127f802fc1cbd0a10c51b4bd845084``
     - new
   * - ``acamar_dls_150_shift_fast.sdc``
     - ``0634ce1cb1ce8a35977fab7d8318267d89a6518e2e479d6291ca1c2b4689bf37``
     - new
   * - ``acamar_dls_150_shift_slow.sdc``
     - ``be52aa1d952ad28067829904e2a740ee614648538a1c28383c3aeec194718524``
     - new
   * - ``acamar_dls_fast.lib``
     - ``307c6b2090dfed15ccfda9fadaba8fb7aaa45bf64b2238de9040b6852e73e333``
     - no
   * - ``acamar_dls_fast.spef``
     - ``d1151e8f04b2e2479380c6ec41dd32150a96e95e4df057ce2a8cbe5bece48585``
     - no
   * - ``acamar_dls_slow.lib``
     - ``323d30fff788ccf13520877eb21c7328d980dfa7278464ac2dcb5472cb4444f5``
     - no
   * - ``acamar_dls_slow.spef``
     - ``f7c89b4e442892da57791d7765e17a6396d65f913a90ddc7fc2219b5ac735d83``
     - no
   * - ``acamar_dls_typ.lib``
     - ``3a456fc2cf5350e32d3e715757f531381dc13f435bccc224d7224a4fce0c96cf``
     - no
   * - ``acamar_dls_typ.spef``
     - ``7afe9920dcc81f5fa0ab992e1e4fc3b81d62d580a467e89b44524e65bc37b5d7``
     - no
   * - ``bist_sequence.rst``
     - ``a7f34337a160c234991b8885675d5229784e6eeca8a0118ea2559bd8442c8da7``
     - no
   * - ``budgets.rst``
     - ``baff9a4b0331fb590c0b4a88994f7fa58805a6c43ed0f28698d4a5ec169424f1``
     - no
   * - ``dls_ring.def``
     - ``c9655baa15ce0dcb993917cf1b925c680a7c6e430488aa4e78c5acf4eae58adb``
     - no
   * - ``dls_ring.gds``
     - ``2856b5f7686bdbc6850c9ffa6883e14c2188880da22b195fc54bb06ba9e9623d``
     - no
   * - ``dls_ring.lef``
     - ``50272ec45fdbe48a58fdd232c4fc212e6c8e4657ebca11b42d3e3b206bf86eb3``
     - no
   * - ``dls_ring.v``
     - ``55f90f44ff4c16ea9b0a7722a4fb6ea5e237bbd82fdf407b918a4425c37beb8e``
     - no
   * - ``dls_ring_140_bist_fast.sdc``
     - ``22ce400fb93c51ce81bd06cb1fc552f892396902347f33e12646ba12134219d1``
     - new
   * - ``dls_ring_140_bist_slow.sdc``
     - ``8e038b894afc0f8eb2965d339e4802c3f63ec7751170fcf44046c59c70d07436``
     - new
   * - ``dls_ring_140_func_fast.sdc``
     - ``0c42c23b5417f9d891a7e23bdde3f1c3021785900d652a88cda899a005a562e7``
     - new
   * - ``dls_ring_140_func_slow.sdc``
     - ``0be073e669bdaea9ef68647a2e738021281bb77ed4bea5c343be27b86f57f245``
     - new
   * - ``dls_ring_140_shift_fast.sdc``
     - ``bc7e6284d78b9cdd05017f82329e5a5085c176b4c3ba3b31ff8aa2b9d6149bff``
     - new
   * - ``dls_ring_140_shift_slow.sdc``
     - ``ab2f87104ce43c4b915b155c470342370f13a4fe74a5a356785eaefbfde251a0``
     - new
   * - ``dls_ring_150_bist_fast.sdc``
     - ``f1249f61e0c3dff7cc4200cef1529bce989217e22930f47572acd8749e42d548``
     - new
   * - ``dls_ring_150_bist_slow.sdc``
     - ``fa450eb1e540dd089d67b70a5cbd864cb134f7d3b9824ffd25c2d61231b0c6dd``
     - new
   * - ``dls_ring_150_func_fast.sdc``
     - ``9ffa143b611eebb1c05cc7e9e8df89b218ece6a21db3068ffffe043c03442701``
     - new
   * - ``dls_ring_150_func_slow.sdc``
     - ``4464e55c5f515ba7ea099ddfb301630ce4400584d64bee7d6ea8ee4525d21e7d``
     - new
   * - ``dls_ring_150_shift_fast.sdc``
     - ``673c63d31621ccdc9a6d8605151429f4beefb560b09be53b3b13aaf3126e9678``
     - new
   * - ``dls_ring_150_shift_slow.sdc``
     - ``19e48a9d0d55491e2217aa5eb22c33ddff488d4549f049e1245bffc6403af49a``
     - new
   * - ``dls_ring_fast.lib``
     - ``90aca195bb8e7f3ae50fc1fa80bd95addd700c54f5363d205c0e7989611eba05``
     - no
   * - ``dls_ring_fast.spef``
     - ``196c0c392389b2379850109f3314567b7b9f48834a9c7d66c5df64a9874db431``
     - no
   * - ``dls_ring_slow.lib``
     - ``5c6675c868d1f7045125bf1cd51e742843844bef0a7fd709eb3ef217e5aaa7f6``
     - no
   * - ``dls_ring_slow.spef``
     - ``8976d58118f85b17756dce1a29b349319479c22696494e02e767e753dabb811a``
     - no
   * - ``dls_ring_typ.lib``
     - ``f396dc86f47dfa248baa7efb7f0d41c5b43fac9e29b5bfe4840e94cfbda07143``
     - no
   * - ``dls_ring_typ.spef``
     - ``3c7b4bc76ee95a22790ee41f818f3a4d7f3a93f73849fb380daeb5bdfafefc6c``
     - no
   * - ``integration.rst``
     - ``94c2d6be91fe654ad29b06d49ca55d9bf8bfa5678c1b55ab8c8b0594a557d5d8``
     - no
   * - ``pinout.rst``
     - ``76e10f40eb87724259af428bdb29cc3dd96673390068bcbcb17b095f15e4011e``
     - no
   * - ``scan_chains.rst``
     - ``fe58b9f22cc6e4e009ba9e93ccbdd88cc613753ecab3cd6c469af6478304a182``
     - no

49 files, 0 equal to release 1.4's
