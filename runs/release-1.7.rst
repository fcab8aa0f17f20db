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
