Stuck-at ATPG of both products
==============================

The production scan patterns are generated on the final routed netlists, flat across the top and
its four partitions: ``scripts/atpg/model.py`` writes the capture model and the fault list with the
classes that follow from structure, ``scripts/atpg/generate.py`` generates and fault-simulates the
patterns and writes the STIL file, and ``scripts/atpg_validate.py`` applies that file to the
netlists in the four-state simulator. ``make atpg`` runs all three for both products. Every run
below used seed 1 and 4 threads, on the release 1.6 layouts (the same final netlists in the
incremental build ``b15`` and in the release runs).

Attempts
--------

.. list-table:: Acamar-DLS, stuck-at faults, test coverage uncollapsed / collapsed
   :header-rows: 1

   * - Step
     - Change
     - Patterns
     - Test coverage
     - Generator time
   * - 1
     - first generator on the first model (partition alone: 958 patterns, 95.023% / 95.702%)
     - 3,646
     - 94.989% / 95.606%
     - 684 s
   * - 2
     - leftover faults taken in a seeded random order, random patterns stopped below 10 new faults a
       pattern
     - 1,051
     - 94.986% / 95.602%
     - 167 s
   * - 3
     - a macro input that a tie cell holds at the stuck value is tied, not memory shadow (3,331 faults
       of the top, 792 of each partition)
     - 1,051
     - 95.578% / 96.444%
     - 156 s
   * - 4
     - the validation's findings below: one shift more, the unload through a gated lockup latch, the
       reset test's observed cells
     - 1,051
     - 95.578% / 96.444%
     - 156 s

Acamar-DLS-2K took the same steps and ends at 1,044 patterns and 95.511% / 96.418%.

.. list-table:: Acamar-DLS by class, uncollapsed, at steps 1, 2 and 4
   :header-rows: 1

   * - Class
     - Step 1
     - Step 2
     - Step 4
   * - DT
     - 386,216
     - 386,216
     - 386,234
   * - DI
     - 124,417
     - 124,417
     - 124,417
   * - DR
     - 2,322
     - 2,322
     - 2,314
   * - PD
     - 2,361
     - 2,361
     - 2,343
   * - AU
     - 24,675
     - 24,675
     - 21,352
   * - AB
     - 24
     - 40
     - 40
   * - RE
     - 1,633
     - 1,617
     - 1,617
   * - TI
     - 18,486
     - 18,486
     - 21,817
   * - UU
     - 12,700
     - 12,700
     - 12,700

Step 1 met the 95% target on collapsed faults but not on uncollapsed ones (94.989%). Step 3 is a
correction of the fault list, not of the design: such a pin can never carry the stuck value, like
any other pin that a tie cell drives, and it now joins its tie cell's output in the collapsed list.

What the validation found
-------------------------

The first pattern files passed the parallel load on the partition alone (0 mismatches in 2,442,304
cell bits) but not the serial application. The causes, and what changed:

* Each partition chain and each top segment opens with a lockup latch, and 39 of the 40 latches of
  a product take their clock behind a clock gate (every partition latch, from the gated branches of
  its queues, and 7 of the top's 8). After a capture with that gate off, the latch stays closed through the first shift
  cycle, so the first load character was lost in every full-length chain (165 ``scan_out``
  mismatches on the partition alone). Each ``load_unload`` now shifts once more than the longest
  chain, with a padding character first.
* For the same reason, a cell ahead of such a latch unloads its loaded value, which the latch still
  holds, when the gate was off at the capture edge. The model now gives those 31 cells of each
  product that value (a multiplexer on the latch's clock enable), and the validation reads them at
  the latch.
* The functional outputs kept their capture strobe through the following shift cycles, as STIL
  carries a waveform character over (378,900 mismatches on the partition). They are X while
  shifting and in the reset test's cycles.
* The inputs were driven unknown from 0 to 2 ns of every cycle, ``rst_n`` and ``test_mode`` among
  them, and a group parameter was given by one ``#``. Both are fixed.
* The reset test's unload comes one shift late, and a lockup latch holds the 1 from before the
  pulse, so the reset value of a cell ahead of a latch or at the end of a chain is never seen. Only
  faults that change the reset of a seen cell now count as detected by the reset test (2,322 to
  2,314 on Acamar-DLS).

Final figures
-------------

.. list-table:: Fault classes, uncollapsed (collapsed)
   :header-rows: 1

   * - Class
     - Acamar-DLS
     - Acamar-DLS-2K
   * - DT, detected at capture
     - 386,234 (252,663)
     - 384,490 (249,962)
   * - DI, detected by the chain test
     - 124,417 (110,550)
     - 126,365 (111,964)
   * - DR, detected by the reset test
     - 2,314 (1,797)
     - 2,309 (1,798)
   * - PD, possibly detected
     - 2,343 (2,336)
     - 2,365 (2,340)
   * - AU, ATPG untestable
     - 21,352 (11,096)
     - 21,714 (11,148)
   * - AB, aborted
     - 40 (25)
     - 42 (25)
   * - RE, proved redundant
     - 1,617 (1,418)
     - 747 (671)
   * - TI, tied
     - 21,817 (16,334)
     - 21,994 (16,493)
   * - UU, unused
     - 12,700 (11,138)
     - 12,700 (11,140)
   * - all
     - 572,834 (407,357)
     - 572,726 (405,541)
   * - fault coverage
     - 89.549% (89.604%)
     - 89.600% (89.689%)
   * - test coverage
     - 95.578% (96.444%)
     - 95.511% (96.418%)

The partition copies carry the same classes in both products: 95.698% test coverage in each of
``u_ring_0`` to ``u_ring_3`` (96.647% to 96.651% collapsed). With the functional ports neither
driven nor observed, which is what chip test gets without wrapper cells, Acamar-DLS reaches 94.937%
(95.948% collapsed) with 1,096 patterns.

Validation
----------

``make atpg`` applied each hand-off file to the final netlists with the kit's memory models in the
four-state simulator. Acamar-DLS: the chain test, the reset test and patterns 2 to 17 through every
chain (29,777 tester cycles, 225,253 strobed bits), then all 1,053 loads by parallel load
(12,522,115 cell bits and 612,733 output bits compared, 651,968 and 1,749 masked), with 0
mismatches. Acamar-DLS-2K: 30,138 cycles serially and 1,046 loads in parallel, 0 mismatches. Faults
drawn with seed 1 and forced into a copy of the netlist, one at a time, all agreed with their class
in both products: 20 detected at capture failed (at their first detecting pattern or earlier), 5
untestable ones passed every pattern, 3 chain-test faults failed the chain test and 3 reset-test
faults failed the reset test. The same file with one expected bit flipped failed, serially and in
the parallel load, at the flipped cell.

.. code-block:: text

   serial: 19 load_unload calls, 29777 cycles, 225253 output bits compared, 17134738 masked, 0 mismatches (0 on scan outputs)
   parallel: 1053 patterns, 12522115 cell bits compared, 651968 masked, 612733 output bits compared, 1749 masked, 0 mismatches
   AGREE fault 87866 u_expand.u_sram_1.u_macro/A_DOUT[12] s-a-0 AU:memory_shadow: passes up to pattern 1052
   AGREE fault 565745 u_slot_xbar.g_partition[1].credit_q[0][0]$_DFF_PP0_/RESET_B s-a-1 DR:reset: detected at pattern 1
   ATPG VALIDATION PASS (1046 s)

The drawn untestable faults were all in the memory shadow, so the draw did not test the
generator's proofs of redundancy or of the test-mode constants against the simulation.

What keeps coverage below 98%
-----------------------------

The target of 95% test coverage is met by both products on uncollapsed and on collapsed faults.
Below 98%, the largest causes in Acamar-DLS (uncollapsed), and what would recover each as a proposal
for a later release, are:

.. list-table::
   :header-rows: 1

   * - Class and cause
     - Faults
     - Where
     - What would recover it
   * - AU, memory shadow
     - 21,065
     - the SRAMs' functional pins (4,043) and BIST pins (3,918), repair and hold buffers ahead of
       their inputs (6,916), the tie cells at their inputs (3,331), their outputs (1,344) and other
       logic that only feeds them (1,513)
     - a generator that models the SRAMs as write-through memories over two capture cycles, which
       observes the inputs through a read of the word just written; credit from a fault simulation
       of the memory BIST for the BIST ports and the engines' drivers. Test points are not an
       option: the specification keeps the memory paths free of test logic.
   * - PD, response unknown
     - 2,030
     - the read registers that capture an SRAM output (``rd_q`` in the banks, ``syn_q``,
       ``kt_q``) and their scan enables stuck at 1
     - the same two-cycle memory model, which makes the read data known
   * - RE, proved redundant
     - 1,617
     - left out of test coverage
     - none needed
   * - PD, clock gate test enable stuck at 0
     - 313
     - every clock gate's ``SCE``, which capture holds low
     - a fault simulation of the chain test on the netlist, which finds those whose functional
       enable falls while shifting
   * - AU, test-mode constants and lockup timing
     - 197 and 90
     - the reset synchronizer stages behind the test-mode bypass, and lockup latch enables stuck
       at 1
     - none: they cannot show in test mode
   * - AB, aborted
     - 40
     - cones of 0.2 to 2 million clause literals
     - a higher effort limit

Not done: transition faults (the generator has no transition model, so transition coverage is not
measured), and a fault simulation of the chain test for the clock gates' test enables.
