Release 1.0
===========

Release 1.0 of Acamar-DLS is the clean sign-off run ``so-5006dde``: ``make signoff
SIGNOFF_ARGS=--record`` and then ``make handoff`` from a clean checkout of commit 5006dde, with
``build/`` linked to an empty folder. Both levels gave SIGNOFF PASS (29 checks at ``dls_ring``, 30
at ``acamar_dls``), every own check passed, and ``make handoff`` passed its checks of the pin
order, the scan chains, the BIST sequence and the hand-off constraints. ``make signoff`` took
1,829 s and ``make handoff`` 146 s on 15 cores. CI (``.ci/run`` with an empty home) passed 12
of 12 steps on the same commit.

The release bars were then run on the same build, each level into a folder of its own:

::

   signoff run signoff/dls_ring.toml --release -j 8 --out build/release/dls_ring
   SIGNOFF PASS dls_ring: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/acamar_dls.toml --release -j 8 --out build/release/acamar_dls
   SIGNOFF PASS acamar_dls: 31 passed; not applicable: frozen, rebuilt, faults

Against the clean run, the release runs also judge ``record``: the run's main figures within 2% of
runs/signoff.csv, which the clean run wrote.

Hand-off constraints read back
------------------------------

Each stand-alone SDC was read into a timing session of the final layout with the sign-off run's
SPEF (``make check-handoff-sdc``). Worst slacks in ns:

::

   level      mode  corner setup sign-off setup hand-off  hold sign-off  hold hand-off  difference
   -----------------------------------------------------------------------------------------------
   dls_ring   func  slow         0.000000       0.000000       0.209043       0.209043    0.000000
   dls_ring   func  fast         0.000000       0.000000       0.032236       0.032236    0.000000
   dls_ring   shift slow         0.000000       0.000000       0.208964       0.208964    0.000000
   dls_ring   shift fast         0.000000       0.000000       0.032239       0.032239    0.000000
   dls_ring   bist  slow         0.000000       0.000000       0.209043       0.209043    0.000000
   dls_ring   bist  fast         0.000000       0.000000       0.032236       0.032236    0.000000
   acamar_dls func  slow         0.000000       0.000000       0.226037       0.226037    0.000000
   acamar_dls func  fast         0.000000       0.000000       0.053090       0.053090    0.000000
   acamar_dls shift slow         0.000000       0.000000       0.226031       0.226031    0.000000
   acamar_dls shift fast         0.000000       0.000000       0.053117       0.053117    0.000000
   acamar_dls bist  slow         0.000000       0.000000       0.226037       0.226037    0.000000
   acamar_dls bist  fast         0.000000       0.000000       0.053090       0.053090    0.000000

Paths from or to a port move by up to 0.011 ns under the hand-off files, because each file names
one reference register for both corners, where the source constraints take the register nearest
the mean clock arrival at each corner.

Hand-off files
--------------

``build/handoff/`` of the release run, as listed in its MANIFEST by scripts/handoff.py:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
     - Source
   * - ``acamar_dls.def``
     - ``04e140a6169e7a22764640d98cc09328a042fa089c61d9921c452bda41d458cd``
     - flow/finish.tcl, the final layout
   * - ``acamar_dls.gds``
     - ``3b43614f8dd5577f430c670449456ec72844aa9208df36f200aae02e8826c415``
     - flow/gds.py, the merge of the final layout
   * - ``acamar_dls.lef``
     - ``c8b5e9194c8dc9341184c6f9adefbb5ca9861680e3baf8ac5e650992ac43cdac``
     - flow/views.tcl, the abstract of the final layout
   * - ``acamar_dls.v``
     - ``47c1c9cfcf407d90858297b79adfc51ec8c264561cdc5b9175841085f40882a9``
     - flow/finish.tcl, the final netlist without fill
   * - ``acamar_dls_bist.sdc``
     - ``7af2887a0ac86fe7af908125cdb9656510108df2eaeb388ec1b59c41d00fc3f6``
     - scripts/handoff_sdc.tcl, the bist constraints resolved on the final layout
   * - ``acamar_dls_fast.lib``
     - ``1682e0b96691af82068052c98d4487c8d18c1bc92a996a932a79d22cd40a2a87``
     - flow/views.tcl, the timing view at fast_1p32V_m40C on extracted wires
   * - ``acamar_dls_fast.spef``
     - ``25092e362f0e7b49da227a9da8f2e7220173b2bd17b5776eebdfebb9a26d323d``
     - the sign-off run's extraction at fast_1p32V_m40C
   * - ``acamar_dls_func.sdc``
     - ``23901a5117b35be8683f632b162b5087d2272ded510f060299d46a2e14f109e5``
     - scripts/handoff_sdc.tcl, the func constraints resolved on the final layout
   * - ``acamar_dls_shift.sdc``
     - ``264df1aedbce5f90d42f6ef112b23b25d67609f22ae3fa15f5ea1abadb54267a``
     - scripts/handoff_sdc.tcl, the shift constraints resolved on the final layout
   * - ``acamar_dls_slow.lib``
     - ``56808530c9640be7c636f1a298c3931095cd12ab0a5274bccc7b1fcb91455422``
     - flow/views.tcl, the timing view at slow_1p08V_125C on extracted wires
   * - ``acamar_dls_slow.spef``
     - ``65e34cd6b4c72828426c0dc25583678b30c539a920b2533f5c1836ecd0f6cc80``
     - the sign-off run's extraction at slow_1p08V_125C
   * - ``acamar_dls_typ.lib``
     - ``5e5c56a8e609456f28694a63c77e2fe9851560d4cf1107328181df4986ff017c``
     - flow/views.tcl, the timing view at typ_1p20V_25C on extracted wires
   * - ``acamar_dls_typ.spef``
     - ``77bb43dc1fc4fd33cc284d3e46b75fc1d9d7c21ec8e29e6498fdd5737e6e3e06``
     - the sign-off run's extraction at typ_1p20V_25C
   * - ``bist_sequence.rst``
     - ``142ac4d2011a7116df2907b522f989a6cf99edcf4d38ed04d5dde1a3d6c4a8c1``
     - doc/bist_sequence.rst
   * - ``budgets.rst``
     - ``4d3e4b61e09842b2acc1253d929570fa9f808a810a39a7981593e0effcc571d6``
     - constraints/budgets.rst, the partition's port budgets
   * - ``dls_ring.def``
     - ``a6fddf21485403b3cf0ad1fe03698aa1a436bc1e659642ae88ab0843d1d53733``
     - flow/finish.tcl, the final layout
   * - ``dls_ring.gds``
     - ``a4d480e576e4461dc3994ef5b593071438cad8621e7e3c975fae8cb8343353b5``
     - flow/gds.py, the merge of the final layout
   * - ``dls_ring.lef``
     - ``f009e2cea595d217e7a237075f9e0347e741960e82340aa10bdbabe0a554ab37``
     - flow/views.tcl, the abstract of the final layout
   * - ``dls_ring.v``
     - ``ef15a478ad92524aa300d896ce237e2b8d5f35646d80d96bf53cdcff1156114e``
     - flow/finish.tcl, the final netlist without fill
   * - ``dls_ring_bist.sdc``
     - ``61b0b8505cc34d6d56783c7e727450d66030495ae2d2c61238046c90dbb0582e``
     - scripts/handoff_sdc.tcl, the bist constraints resolved on the final layout
   * - ``dls_ring_fast.lib``
     - ``974b61bdfa1f46611a2eeaa1ed3d0820b73be60b1719ed82a5bacb0b882b2c80``
     - flow/views.tcl, the timing view at fast_1p32V_m40C on extracted wires
   * - ``dls_ring_fast.spef``
     - ``a96270132dc4c7c35fc4dfe26ff26313a82466cfc6be7ea255100c1af9c0a292``
     - the sign-off run's extraction at fast_1p32V_m40C
   * - ``dls_ring_func.sdc``
     - ``77767208c1b6805dea0777b2589b70c81fc7ee64547c1a138adb7f935f819c3a``
     - scripts/handoff_sdc.tcl, the func constraints resolved on the final layout
   * - ``dls_ring_shift.sdc``
     - ``4a122c493830621afaa76cb2b3e2af73aa23d88c3e28b5b25466ffcc060327a3``
     - scripts/handoff_sdc.tcl, the shift constraints resolved on the final layout
   * - ``dls_ring_slow.lib``
     - ``a282b3d3e4fe8b7042152f197ed59d9274282b9747f7b9968b6886666cc2f8a6``
     - flow/views.tcl, the timing view at slow_1p08V_125C on extracted wires
   * - ``dls_ring_slow.spef``
     - ``4fb3b1a63e681768f6f3a49bfafae8c280d96f8adb8ca04c036d0bc0c4061684``
     - the sign-off run's extraction at slow_1p08V_125C
   * - ``dls_ring_typ.lib``
     - ``e18d70bd11a2469c4f8c951e01768d2d277be513a7c54347897551cc1566ef92``
     - flow/views.tcl, the timing view at typ_1p20V_25C on extracted wires
   * - ``dls_ring_typ.spef``
     - ``3e06da998828337612a781fa9160607b3dca79fd96dbffcfc7244812b2d5d04f``
     - the sign-off run's extraction at typ_1p20V_25C
   * - ``integration.rst``
     - ``14a999e16462797c3d590e814991104ff30b3aaf44d80f11de1315986fdad021``
     - doc/integration.rst
   * - ``pinout.rst``
     - ``ba84acf86ecbc571f26ec02792b560cd35191d62620d6f0745f6fd6f407e7fe9``
     - doc/pinout.rst
   * - ``scan_chains.rst``
     - ``5e712900b63dc9ebfeabe04cbba230845a12ce2f068c7f66594387681d3d2692``
     - doc/scan_chains.rst
