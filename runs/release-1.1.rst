Release 1.1
===========

Release 1.1 of Acamar-DLS is the clean sign-off run ``so-b86ed2f``: ``make signoff
SIGNOFF_ARGS=--record`` and then ``make handoff`` from a clean checkout of commit b86ed2f, with
``build/`` linked to an empty folder. Both levels gave SIGNOFF PASS (29 checks at ``dls_ring``, 30 at ``acamar_dls``,
with the lock compared), every own check passed, and ``make handoff`` passed its checks of the pin
order, the scan chains, the BIST sequence and the hand-off constraints. ``make signoff`` took
2,939 s and ``make handoff`` 145 s on 15 cores.

A first clean run of commit b533505 (``rc-b533505``) passed ``make signoff`` with the same layouts,
but ``make handoff`` failed: the hand-off constraint writer and its read-back still read the
platform's copy of the cell library, and the read-back missed sign-off's hold by up to 0.068 ns in
all twelve level, mode and corner rows. Commit b86ed2f points both at the PDK's library and
changes nothing else. The incremental build in which the changes were made, ``rc-b533505`` and
``so-b86ed2f`` gave the same final DEF and GDS of both levels (SHA-256 below).

The release bars were then run on the same build, each level into a folder of its own:

::

   signoff run signoff/dls_ring.toml --release -j 8 --out build/release/dls_ring
   SIGNOFF PASS dls_ring: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/acamar_dls.toml --release -j 8 --out build/release/acamar_dls
   SIGNOFF PASS acamar_dls: 31 passed; not applicable: frozen, rebuilt, faults

Against the clean run, the release runs also judge ``record``: the run's main figures within 2% of
runs/signoff.csv, which the clean run wrote (28 of 28 items at each level).

The RTL and the outline are those of release 1.0. The layouts of both levels changed, for the
reasons below, and so did the constraints of ``shift``, the sign-off configurations and four own
checks.

What changed from release 1.0
-----------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Files
     - Reason
   * - ``shift`` leaves ``scan_en`` free, with ``test_mode`` and ``rst_n`` held high
     - constraints/acamar_dls.sdc, constraints/dls_ring.sdc
     - ``shift`` held ``scan_en`` at 1, so no mode timed a capture cycle in test mode
   * - the top's layout mode times ``scan_en``'s setup over two functional cycles instead of
       leaving it out; the views keep every arc of ``scan_en``
     - constraints/acamar_dls.sdc, flow/views.tcl
     - with ``scan_en`` free, the first timing missed setup by 1.360 ns from ``scan_en`` into
       ``u_ring_3/scan_en`` (below)
   * - the partition's rails meet its straps through two-column via stacks
     - flow/dls_ring/power.tcl, flow/dls_ring/settings.tcl
     - the partition ended global routing 6 tracks over capacity (below)
   * - sign-off names the PDK's standard-cell Liberty for the three corners; the level timing
       and the flat session lose their library switch
     - signoff/dls_ring.toml, signoff/acamar_dls.toml, scripts/flat_design.tcl,
       scripts/level_timing.mk
     - sign-off read the platform's copy (0.1.3) while everything else read the PDK's release
       (0.1.4)
   * - the memory path check reads the BIST-side pins and fails on a live pin without slack in
       every mode and corner
     - scripts/macro_paths.tcl, scripts/layout_checks.mk, tests/cases/layout_checks/
     - it skipped every BIST pin and passed 353 untimed pins of the top's memories in ``bist``
   * - the level timing names the worst functional setup and hold with their endpoints
     - scripts/level_timing.tcl, scripts/level_timing.py, tests/cases/level_timing/
     - the worst setup past the latches at the top was a scan path, and the worst flat hold a
       scan data pin, so the functional margin could not be read
   * - ``make cell-growth`` counts each level's cells by stage and cause; the specification
       states the planned size from it
     - scripts/cell_growth.py, scripts/cell_growth.mk, tests/cases/cell_growth/,
       doc/specification.rst
     - the specification planned about 77,000 cells against 83,217 placed in release 1.0
   * - the hand-off constraint writer and read-back read the PDK's cell library
     - scripts/handoff_sdc.tcl, scripts/handoff_sdc_check.tcl
     - on the platform's copy the read-back of ``rc-b533505`` missed sign-off's hold by up to
       0.068 ns
   * - the scan chain notes state that ``shift`` times capture and that chip test holds
       ``rst_n`` high, and fail if the constraints say otherwise
     - scripts/scan_chains.py, doc/scan_chains.rst
     - the notes said that capture was not signed off

Capture in test mode
--------------------

``shift`` now leaves ``scan_en`` free and holds ``test_mode`` and ``rst_n`` at 1, so the 50 MHz
test clock times the shift cycles and the capture cycles together, setup and hold, at slow and
fast, at both levels, in the flat check and in the hand-off constraints. ``rst_n`` stays held: in
test mode it reaches every register's asynchronous reset directly, and doc/scan_chains.rst tells
chip test to keep it high through shift and capture. At-speed capture (140 MHz in test mode) is
not timed.

The first timing with ``scan_en`` free (run ``sc-2``, the layouts of the build that led to
b4bda8f) missed setup at the top:

::

   fail setup/shift/slow_1p08V_125C: -1.3598 ns (at least 0), scan_en to u_ring_3/scan_en

Cause: the layout mode timed ``scan_en`` for hold only, and the partition's timing view had no
setup arc at ``scan_en``, so the tree from the port to the partitions was never timed for setup.
Repair had grown it into 20 stages, mostly ``sg13g2_buf_1`` (``max_length*``, ``fanout*``,
``rebuffer*``), 8.1 ns from the port to ``u_ring_3/scan_en``, against the partition view's 3.83 ns
setup. Fix, in the flow: the top's layout mode times ``scan_en``'s setup over two functional cycles
(14.284 ns less the 3.9 ns input budget, 10.4 ns, tighter than the 12.0 ns that ``shift`` gives),
with hold at the first edge, and the views drop every exception from ``scan_en``. Sign-off times
the path in ``shift`` with no exception. After: +5.774 ns into ``u_ring_0/scan_en``, the worst of
the four, and +6.268 ns into the top's own clock gates (slow).

Capture hold in test mode is the hold of the functional paths with the resets on the bypass, which
the layout mode already repairs, and it equals ``func``'s hold at both levels (table below).

One cell library
----------------

Both sign-off configurations list the three corners with the PDK's
``sg13g2_stdcell_<corner>.lib``, and the sign-off run's timing scripts read those files. The level
timing now reads the same files and still reproduces sign-off's worst setup and hold exactly. Worst
setup past the latches and worst hold, in ns:

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Release 1.0 (platform's library)
     - Release 1.0 layout, PDK's library (``sc-1``)
     - Release 1.1
   * - ``dls_ring``, ``func``, slow
     - 0.708 / 0.209
     - 0.647 / 0.172
     - 0.311 / 0.226
   * - ``dls_ring``, ``func``, fast
     - 2.086 / 0.032
     - 2.086 / 0.013
     - 2.111 / 0.033
   * - ``dls_ring``, ``shift``, slow
     - 9.079 / 0.209
     - 6.376 / 0.172
     - 7.055 / 0.226
   * - ``dls_ring``, ``shift``, fast
     - 10.847 / 0.032
     - 9.530 / 0.013
     - 9.840 / 0.033
   * - ``dls_ring``, ``bist``, slow
     - 0.833 / 0.209
     - 0.771 / 0.172
     - 0.385 / 0.226
   * - ``dls_ring``, ``bist``, fast
     - 2.086 / 0.032
     - 2.086 / 0.013
     - 2.111 / 0.033
   * - ``acamar_dls``, ``func``, slow
     - 0.288 / 0.226
     - 0.278 / 0.200
     - 0.396 / 0.188
   * - ``acamar_dls``, ``func``, fast
     - 2.107 / 0.053
     - 2.028 / 0.039
     - 2.087 / 0.038
   * - ``acamar_dls``, ``shift``, slow
     - 0.697 / 0.226
     - 0.668 / 0.200
     - 0.634 / 0.188
   * - ``acamar_dls``, ``shift``, fast
     - 1.376 / 0.053
     - 1.356 / 0.039
     - 1.374 / 0.038
   * - ``acamar_dls``, ``bist``, slow
     - 0.288 / 0.226
     - 0.278 / 0.200
     - 0.396 / 0.188
   * - ``acamar_dls``, ``bist``, fast
     - 2.107 / 0.053
     - 2.028 / 0.039
     - 2.087 / 0.038

``sc-1`` is the sign-off command's timing alone on release 1.0's layouts with the new
configurations (shift with ``scan_en`` free). The library alone moves hold by 0.014 to 0.037 ns and
setup past the latches by up to 0.06 ns, on these paths; no miss followed. Release 1.1's setup past
the latches at the partition in ``func`` (0.310 ns, from ``rst_n`` to a bank's clock gate, against
the 3.0 ns input budget) is smaller than release 1.0's 0.708 ns because the partition was laid out
again with the new rail vias.

Memory pins without slack
-------------------------

Cause: the check sorted every pin whose name holds ``BIST`` as not checked, and counted an input
without slack as untimed, which failed only in the first mode. In ``bist`` the held run flag turns
the functional enables of the top's memories off, so the library disables the checks of their
functional inputs (``(A_WEN|A_REN)&A_MEN``); the flat session had timed the BIST inputs all along
(``A_BIST_ADDR[0]`` of synapse memory 1: 6.058 ns flat, 6.082 ns in a session of the top alone).
The flat session itself was not at fault. The check now reads the BIST inputs like the functional
ones and sorts each pin without slack as held (constant), fenced (every check disabled by a
constant) or live; a live pin without slack fails in every mode and corner. The bad case
``macro_untimed`` (tests/cases/layout_checks) removes the paths into one live pin of each of two
memories in ``bist``; the old check passed it, and the new one fails on both pins.

.. list-table::
   :header-rows: 1

   * - Top, mode
     - Before (release 1.0)
     - After (release 1.1)
   * - ``func``
     - input setup 0.770 ns, read data 0.668 ns (slow), input hold 0.130 ns (fast); 513 pins timed,
       BIST pins not read
     - input setup 0.472 ns, read data 0.506 ns, input hold 0.038 ns; 706 live pins of 706 timed
   * - ``shift``
     - 13.629 ns, 13.526 ns, 0.130 ns; 513 pins timed, BIST pins not read
     - 13.330 ns, 13.364 ns, 0.038 ns; 706 live pins of 706 timed
   * - ``bist``
     - no input slack read, read data 0.668 ns; 160 pins timed and 353 counted untimed, passed
     - input setup 4.713 ns, read data 0.506 ns, input hold 0.038 ns; 353 live pins of 353 timed,
       353 fenced or held

Partition global route
----------------------

The 6 tracks of overflow lay on Metal2 in five gcells of 7.2 um: three under the TopMetal1 straps
at x 978 to 1064 um and 302 um, and two at bank 1's south-west corner next to the strap column at
x 301 um. Each rail met each 6 um strap through a 1x14 via stack that blocked about 12 upright
tracks, the cause found at the top in release 1.0. With two columns, regenerating only the grid on
release 1.0's clock tree database took the overflow from 5 tracks to 0. Final congestion of the
partition, release 1.0 and 1.1:

.. list-table::
   :header-rows: 1

   * - Layer
     - Resource
     - Demand
     - Usage
     - Overflow
   * - Metal1
     - 35,605 / 36,046
     - 2,028 / 1,951
     - 5.70% / 5.41%
     - 0 / 0
   * - Metal2
     - 41,851 / 47,890
     - 20,974 / 22,069
     - 50.12% / 46.08%
     - 6 / 0
   * - Metal3
     - 78,530 / 78,678
     - 35,374 / 34,395
     - 45.05% / 43.72%
     - 0 / 0
   * - Metal4
     - 99,055 / 113,425
     - 27,753 / 26,979
     - 28.02% / 23.79%
     - 0 / 0
   * - Metal5
     - 203,618 / 206,702
     - 37,517 / 38,291
     - 18.43% / 18.52%
     - 0 / 0

The narrower stacks raise the partition's static drop from 0.090% to 0.152% (VDD), within its
1.5% share. The partition's new placement also moved its memory clock offsets to 0.135 to 0.243
ns (slow), under the 0.3 ns aim, and took its worst read data setup from 1.259 to 0.943 ns.

Routing at the top
------------------

The top's detailed route ended with one Metal2 spacing marker and two antenna faults after its four
rounds, at the pin edge of synapse memory 1 (x 129.5 um, y 1,046 um, ``A_BIST_ADDR[2]``,
``A_BIST_ADDR[4]``, ``A_BIST_ADDR[5]`` and ``A_ADDR[5]``), the place of release 1.0's markers. The
ECO buffered the far pin of ``A_ADDR[5]``, and its router left 2, 1, 1 and then 0 markers in its
four rounds. The final layout is clean, but with one round to spare, so this pin edge stays the
layout's weakest point.

Figures
-------

Each stand-alone SDC was read into a timing session of the final layout with the sign-off run's
SPEF (``make check-handoff-sdc``), now on the PDK's library. Worst slacks in ns:

::

   level      mode  corner setup sign-off setup hand-off  hold sign-off  hold hand-off  difference
   -----------------------------------------------------------------------------------------------
   dls_ring   func  slow         0.000000       0.000000       0.226440       0.226440    0.000000
   dls_ring   func  fast         0.000000       0.000000       0.032882       0.032882    0.000000
   dls_ring   shift slow         0.000000       0.000000       0.226440       0.226440    0.000000
   dls_ring   shift fast         0.000000       0.000000       0.032882       0.032882    0.000000
   dls_ring   bist  slow         0.000000       0.000000       0.226440       0.226440    0.000000
   dls_ring   bist  fast         0.000000       0.000000       0.032882       0.032882    0.000000
   acamar_dls func  slow         0.000000       0.000000       0.187691       0.187691    0.000000
   acamar_dls func  fast         0.000000       0.000000       0.038084       0.038084    0.000000
   acamar_dls shift slow         0.000000       0.000000       0.187691       0.187691    0.000000
   acamar_dls shift fast         0.000000       0.000000       0.038084       0.038084    0.000000
   acamar_dls bist  slow         0.000000       0.000000       0.187691       0.187691    0.000000
   acamar_dls bist  fast         0.000000       0.000000       0.038084       0.038084    0.000000

Other figures of ``so-b86ed2f`` against release 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - worst hold, partition and top (fast)
     - +0.032 ns, +0.053 ns
     - +0.033 ns, +0.038 ns
   * - flat timing: setup past the latches, hold
     - +0.301 ns, +0.013 ns
     - +0.395 ns, +0.021 ns
   * - static drop, partition and top (VDD)
     - 0.090%, 0.304%
     - 0.152%, 0.322%
   * - power at typical, partition and top
     - 16.7 mW, 95.3 mW
     - 15.7 mW, 90.9 mW
   * - clock insertion and skew at slow, partition
     - 1.385 ns, 0.189 ns
     - 1.070 ns, 0.203 ns
   * - clock insertion and skew at slow, top
     - 2.056 ns, 0.213 ns
     - 1.989 ns, 0.082 ns
   * - placed cells, top and partition
     - 16,217 and 16,750 (83,217 in all)
     - 15,379 and 16,807 (82,607 in all)
   * - global-route overflow, partition and top
     - 6 and 0 tracks
     - 0 and 0 tracks
   * - BIST on the routed netlists
     - 3,091 cycles
     - 3,091 cycles
   * - mutants, partition and top
     - 90% and 95%, 96.7% and 95%
     - 90% and 95%, 96.7% and 95%

Hand-off files
--------------

``build/handoff/`` of the release run, as listed in its MANIFEST by scripts/handoff.py:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
     - Source
   * - ``acamar_dls.def``
     - ``cfbf776637437d07ea37ea61ca320b69948d5c883f25dff1b4a613dfb7eca4a9``
     - flow/finish.tcl, the final layout
   * - ``acamar_dls.gds``
     - ``ba02c1a435b364614a0379af724519ea1cf6cb293519826b5ba596ee513be0c6``
     - flow/gds.py, the merge of the final layout
   * - ``acamar_dls.lef``
     - ``d67457f3355415a7bee29fa9ea2f4cf9b1dbcfe57dad917eb2acce88f3cbd497``
     - flow/views.tcl, the abstract of the final layout
   * - ``acamar_dls.v``
     - ``2a7eae2affa166c20af9901fe7df6854e6c36a99fd9e20650c48ef3d28525860``
     - flow/finish.tcl, the final netlist without fill
   * - ``acamar_dls_bist.sdc``
     - ``3e6f2c3770c3f73555643a4c803b1e41e27aa42483c4b0851300f96e11e139aa``
     - scripts/handoff_sdc.tcl, the bist constraints resolved on the final layout
   * - ``acamar_dls_fast.lib``
     - ``927fd8ff6983b852131d89f4eecfc5879579edc9601a3bee758c47cbce01b24e``
     - flow/views.tcl, the timing view at fast_1p32V_m40C on extracted wires
   * - ``acamar_dls_fast.spef``
     - ``01cf073a825be4dbeb5cabfee07cfa59c982aa3555bfee8b5e34e5b274ed47e0``
     - the sign-off run's extraction at fast_1p32V_m40C
   * - ``acamar_dls_func.sdc``
     - ``f8882a43a4c6dad5c348f595b7f04c3083db046937ddf98d6ad0d7ce4631d981``
     - scripts/handoff_sdc.tcl, the func constraints resolved on the final layout
   * - ``acamar_dls_shift.sdc``
     - ``1b8d0a1e879fcf4c162a79e4b47b81bfb3da90c5e22a836b184c1c8acafc6eaa``
     - scripts/handoff_sdc.tcl, the shift constraints resolved on the final layout
   * - ``acamar_dls_slow.lib``
     - ``1590cd78d25fae4c11136c3d3b6adcd1afa29dd4d1962597ca32afcacbb45d76``
     - flow/views.tcl, the timing view at slow_1p08V_125C on extracted wires
   * - ``acamar_dls_slow.spef``
     - ``a1273d64209f86ff16a282552d9722b23d7f80e2c7fa6a85ab4272304de98757``
     - the sign-off run's extraction at slow_1p08V_125C
   * - ``acamar_dls_typ.lib``
     - ``9fe82b26a4ec167d14b87e6126b75a2c5605626b7b687e59cad3ee98c7d41cfe``
     - flow/views.tcl, the timing view at typ_1p20V_25C on extracted wires
   * - ``acamar_dls_typ.spef``
     - ``0bb4e2fd3f08572961d682ea2d574cd50e035ee157f94a727d0d1aa36ed2a1e3``
     - the sign-off run's extraction at typ_1p20V_25C
   * - ``bist_sequence.rst``
     - ``142ac4d2011a7116df2907b522f989a6cf99edcf4d38ed04d5dde1a3d6c4a8c1``
     - doc/bist_sequence.rst
   * - ``budgets.rst``
     - ``4d3e4b61e09842b2acc1253d929570fa9f808a810a39a7981593e0effcc571d6``
     - constraints/budgets.rst, the partition's port budgets
   * - ``dls_ring.def``
     - ``0788830e71d78f2cc4fd7d11bcfb8f52256990379b540e322c922a60cf830c08``
     - flow/finish.tcl, the final layout
   * - ``dls_ring.gds``
     - ``e48932191b4e0df5714cfda9e10dbcced3e0b537d1443024340e7fc5f737188f``
     - flow/gds.py, the merge of the final layout
   * - ``dls_ring.lef``
     - ``5248a2a419df04b441234f524b07123878ec64910c8271ca3d0d4d0dbe71f13a``
     - flow/views.tcl, the abstract of the final layout
   * - ``dls_ring.v``
     - ``7d1d610947d6bcb6684deb7aa851b3876e4a3367f315b7e06f00309b2adedc81``
     - flow/finish.tcl, the final netlist without fill
   * - ``dls_ring_bist.sdc``
     - ``a6fa7f7dd15f25afb8d16e522e809d9eec31a1efb741df1d7632d33bbeed55df``
     - scripts/handoff_sdc.tcl, the bist constraints resolved on the final layout
   * - ``dls_ring_fast.lib``
     - ``af2dcff25b95c2570ffbf92c76ac7f4c1813ff0ed63b6428c53b13b5eb3d3fa9``
     - flow/views.tcl, the timing view at fast_1p32V_m40C on extracted wires
   * - ``dls_ring_fast.spef``
     - ``67dc1a6e41eb134ccfa12d8ccba22b18e69fc91d99129b5224ea6b97d136d126``
     - the sign-off run's extraction at fast_1p32V_m40C
   * - ``dls_ring_func.sdc``
     - ``7bb1ac6b4b729d0395c874e30ddb637134466c26e87825ca7118303558b74710``
     - scripts/handoff_sdc.tcl, the func constraints resolved on the final layout
   * - ``dls_ring_shift.sdc``
     - ``e1fd90536218b34550d0955f9c467a325ac4e999244d7f176f82b741f109598e``
     - scripts/handoff_sdc.tcl, the shift constraints resolved on the final layout
   * - ``dls_ring_slow.lib``
     - ``fad6cb9e85356b217685529e70d5f0658bb074ed8a78f1a867dd297c2e4de6d2``
     - flow/views.tcl, the timing view at slow_1p08V_125C on extracted wires
   * - ``dls_ring_slow.spef``
     - ``7608aab9d1f3ab5cd2e7b3178aeacdad3c7abc717efacf77be644d9e6bf87708``
     - the sign-off run's extraction at slow_1p08V_125C
   * - ``dls_ring_typ.lib``
     - ``310b297bb1c269004d053ecf177bcefe5924eeb63500ccc76c2ce5ef6a8dbc76``
     - flow/views.tcl, the timing view at typ_1p20V_25C on extracted wires
   * - ``dls_ring_typ.spef``
     - ``572b89c53bec3a5865d48bc05995a6f4627872352ba129a2a8443c400a5a14c8``
     - the sign-off run's extraction at typ_1p20V_25C
   * - ``integration.rst``
     - ``88d879919e776297eeb782cff6179312c0eba59b1f5b80d18f6695fcbec4a91d``
     - doc/integration.rst
   * - ``pinout.rst``
     - ``ce3f0870450c269df392509bc7ba19517475e2f04d420c12ac0c2d7174b2f7bd``
     - doc/pinout.rst
   * - ``scan_chains.rst``
     - ``0faa999399803bd766dc25b63bd5eb63e8926c0bb2620f6027afad6ab218c5c3``
     - doc/scan_chains.rst

Not checked or open
-------------------

- At-speed capture in test mode and ``rst_n`` in test mode are not timed (above).
- The memories' BIST inputs hold by 0.033 ns (partition) and 0.038 ns (top) at fast, under the
  0.13 ns that the layout's hold repair aims for into the memories; the cause is not found.
- A wrong case analysis that fenced a functional memory port in ``func`` would pass the memory
  path check as fenced pins; only the per-mode count shows it (0 fenced pins in ``func`` and
  ``shift`` here).
- The scan chain notes' new guard (``shift`` must leave ``scan_en`` free and hold ``test_mode`` and
  ``rst_n`` high) was seen to fail on release 1.0's build, and has no kept case.
