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

Both are listed as open, with the fixes proposed in the README. The metal-only ECO proof passed
on the new partition (frozen 3 of 3, slack with hold 0.038 ns after the ECO, routing), and the
patch that needs an exclusive OR stops the stage.

Patterns
--------

``make atpg`` passed for both products (runs/atpg.rst, Release 1.8): Acamar-DLS 1,107 patterns,
test coverage 95.381% (96.454% collapsed); Acamar-DLS-2K 1,042 patterns, 95.330% (96.416%); the STIL
files applied serially and by parallel load with 0 mismatches, and 40 drawn faults of every class
and cause in each product, none disagreeing.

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

