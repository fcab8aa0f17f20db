Stuck-at ATPG of both products
==============================

The production scan patterns are generated on the final routed netlists, flat across the top and
its four partitions: ``scripts/atpg/model.py`` writes the capture model and the fault list with the
classes that follow from structure, ``scripts/atpg/generate.py`` generates and fault-simulates the
patterns and writes the STIL file, and ``scripts/atpg_validate.py`` applies that file to the
netlists in the four-state simulator. ``make atpg`` runs all three for both products. Every run
below used seed 1 and 4 threads, on the release 1.6 layouts (the same final netlists in the
incremental build ``b15`` and in the release runs). Step 5 ran in the build ``atpgdraw`` on the
final netlists of ``b15``.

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
   * - 5
     - a lockup latch held open by a stuck clock site is detected where an unload shows it, found by
       the draw of each untestable cause below
     - 1,042
     - 95.590% / 96.454%
     - 217 s

Acamar-DLS-2K took the same steps and ends at 1,013 patterns and 95.524% / 96.428% (1,044 patterns
and 95.511% / 96.418% at step 4).

.. list-table:: Acamar-DLS by class, uncollapsed, at steps 1, 2, 4 and 5
   :header-rows: 1

   * - Class
     - Step 1
     - Step 2
     - Step 4
     - Step 5
   * - DT
     - 386,216
     - 386,216
     - 386,234
     - 386,281
   * - DI
     - 124,417
     - 124,417
     - 124,417
     - 124,417
   * - DR
     - 2,322
     - 2,322
     - 2,314
     - 2,334
   * - PD
     - 2,361
     - 2,361
     - 2,343
     - 2,343
   * - AU
     - 24,675
     - 24,675
     - 21,352
     - 21,285
   * - AB
     - 24
     - 40
     - 40
     - 40
   * - RE
     - 1,633
     - 1,617
     - 1,617
     - 1,617
   * - TI
     - 18,486
     - 18,486
     - 21,817
     - 21,817
   * - UU
     - 12,700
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

These are the figures of step 4, whose files release 1.7 handed off. Step 5 moved the lockup faults
that an unload shows out of AU (see the draws of every untestable cause below).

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

Draws of every untestable cause
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The validation now draws, after the four draws above, 2 proved-redundant faults (RE), 2 tied faults
(TI), 2 test-mode constants, 2 lockup timing faults and 1 memory shadow fault, each from its own
cause in the class file and none drawn twice. The lockup timing faults also run on the chain test,
cycle by cycle. The first run on the step 4 files of Acamar-DLS disagreed on both lockup faults:

.. code-block:: text

   DISAGREE fault 391989 u_ring_2/clock_offset_248/A s-a-1 AU:lockup_timing_only: detected at pattern 1
   DISAGREE fault 406323 u_ring_2/scan_lockup_1/GATE s-a-1 AU:lockup_timing_only: detected at pattern 14
   AGREE fault 391989 u_ring_2/clock_offset_248/A s-a-1 AU:lockup_timing_only: passes up to pattern 1 (chain test)
   ATPG VALIDATION FAIL: 2 faults disagree with their class (1258 s)

The model took a lockup latch held open to change only timing, which is true of the shift but not
of the unloads. An open latch passes the reset value of the cell ahead of it to the cell behind it
in the reset test, where the unload expects the 1 that the closed latch held (the first fault, whose
latch ``scan_lockup_4`` follows a cell reset to 0). After a capture with the latch's clock gate off,
an open latch passes the captured value of the cell ahead in place of its loaded value (the second
fault). The model now gives each clock site that reaches only gated lockup latches a node between
the gate's enable and the unload of the cell ahead, and a site that holds open a latch behind a
cell reset to 0 is DR. The generator decides the others like any other fault, and one that it
proves to change no unload keeps the class of lockup timing. It detected all of them. Lockup timing
is left to the latches at the start of each chain in ``u_ring_0``, which have no cell ahead, and to
the top's latch on the ungated clock.

.. list-table:: Stuck-at-1 faults that hold a lockup latch open, uncollapsed
   :header-rows: 1

   * - Class
     - Acamar-DLS, step 4
     - Acamar-DLS, step 5
     - Acamar-DLS-2K, step 4
     - Acamar-DLS-2K, step 5
   * - DT
     - 0
     - 47
     - 0
     - 51
   * - DR
     - 0
     - 20
     - 0
     - 20
   * - AU, lockup timing
     - 90
     - 23
     - 92
     - 21

The same validation on a class file that lists those two faults alone, with their step 5
classes, agreed on both: ``scan_lockup_1/GATE`` (DT) failed at pattern 15, its first detecting
pattern, and ``clock_offset_248/A`` (DR) failed the reset test (248 s).

Both products then passed with every drawn fault in agreement (run ``atpgdraw``, seed 1, 4
threads, ``make atpg-validate`` for each product):

.. list-table:: Faults drawn for each untestable cause, simulated against the step 5 patterns
   :header-rows: 1

   * - Cause
     - Acamar-DLS
     - Acamar-DLS-2K
   * - RE
     - ``u_ring_2/_17816_/B`` s-a-0, ``_15105_/A2`` s-a-1
     - ``u_ring_3/_19278_/B`` s-a-0, ``u_ring_0/_16330_/B`` s-a-0
   * - TI
     - ``u_ring_2/u_bank_2.u_memory.u_macro_4023/L_LO`` s-a-0, ``rebuffer872/A`` s-a-1
     - ``u_ring_2/u_bank_2.u_memory.u_macro/A_BM[21]`` s-a-0, ``rebuffer902/A`` s-a-1
   * - AU, test-mode constant
     - ``u_ring_2/rebuffer3423/X`` s-a-0, ``u_ring_0/rebuffer982/X`` s-a-1
     - ``u_ring_2/_12920_/C`` s-a-1, ``u_ring_0/hold5650/A`` s-a-1
   * - AU, lockup timing
     - ``u_ring_0/clock_offset_278/X`` s-a-1, ``u_ring_0/scan_lockup_0/GATE`` s-a-1
     - ``u_ring_0/scan_lockup_1/GATE`` s-a-1, ``u_ring_0/scan_lockup_2/GATE`` s-a-1
   * - AU, memory shadow
     - ``u_ring_3/rebuffer3353/Y`` s-a-1, and 5 in the AU draw
     - ``u_ring_3/load_slew5416/X`` s-a-1, and 5 in the AU draw

Every one of them passed all patterns by parallel load (up to pattern 1043 and 1014), and the
lockup timing faults passed the chain test as well. The draws of DT, AU, DI and DR kept their
counts and their seed, but their pools changed with step 5, so some of the faults differ from the
first run. All 31 of each product agreed. The bad case on the step 5 file of Acamar-DLS flipped the
expected unload of ``u_expand.syn_q[90]`` after pattern 2, and the validation failed at that cell,
serially and in the parallel load (195 s).

.. list-table:: Validation runs of step 5
   :header-rows: 1

   * - Figure
     - Acamar-DLS
     - Acamar-DLS-2K
   * - serial, cycles and bits compared
     - 29,777 cycles, 225,413 bits, 0 mismatches
     - 30,138 cycles, 228,925 bits, 0 mismatches
   * - parallel load, cell and output bits compared
     - 12,415,148 and 607,486, 0 mismatches
     - 12,232,333 and 590,579, 0 mismatches
   * - faults injected, disagreeing
     - 40, 0
     - 40, 0
   * - fault simulation time
     - 1,055 s
     - 947 s
   * - validation time
     - 1,260 s
     - 1,165 s

.. code-block:: text

   faults (seed 1): DT 20 injected, 0 disagree, AU 5 injected, 0 disagree, DR 3 injected, 0 disagree, RE 2 injected, 0 disagree, TI 2 injected, 0 disagree, AU:test_mode_constant 2 injected, 0 disagree, AU:lockup_timing_only 2 injected, 0 disagree, AU:memory_shadow 1 injected, 0 disagree, DI 3 injected, 0 disagree (1055.2 s)
   ATPG VALIDATION PASS (1260 s)

With the functional ports neither driven nor observed, step 5 gives 94.949% (95.958% collapsed)
with 1,093 patterns for Acamar-DLS and 94.870% (95.915%) with 1,002 patterns for Acamar-DLS-2K.

One DT fault of Acamar-DLS, ``_09804_/Y`` s-a-1 on a two-input NOR, failed at pattern 3, while the
class file gives pattern 2 as its first detecting pattern. The capture model's values of pattern 2
hold that output at 1, so pattern 2 cannot detect it. The cause lies in the equivalence collapsing,
which joins an input of an OR or NOR cell stuck at 1 with the output stuck at 0 for an OR and at 1
for a NOR, the opposite of the value that follows. That output fault is therefore never targeted
and takes the class of the input fault: 2,658 faults in Acamar-DLS (2,430 of them DT, 10 AU, 5 RE
and 213 UU) and 2,972 in Acamar-DLS-2K (2,731 DT, 24 AU, 4 RE and 213 UU). The correction (an OR
output stuck at 1, a NOR output stuck at 0) changes those classes and every coverage figure above.
Those DT faults bounded the overstatement of test coverage at 0.45 point for Acamar-DLS and 0.51
point for Acamar-DLS-2K. The drawn fault was detected, one pattern later. The collapsing table now
joins an OR input stuck at 1 with the output stuck at 1 and a NOR input stuck at 1 with the output
stuck at 0, and the release 1.8 run generates and validates the patterns of both products with it
(runs/release-1.8.rst).

Release 1.8
-----------

The release run so-c4aa16d generated the patterns on release 1.8's netlists (the ECO stage's
repair against the coupling bound and the BIST controller's new registers) with the corrected
equivalence table and the new model of gated lockup latches, and validated them with every draw
above:

.. list-table:: Patterns of release 1.8 (run so-c4aa16d, seed 1, 4 threads)
   :header-rows: 1

   * - Figure
     - Acamar-DLS
     - Acamar-DLS-2K
   * - patterns
     - 1,107
     - 1,042
   * - test coverage (collapsed)
     - 95.381% (96.454%)
     - 95.330% (96.416%)
   * - fault coverage (collapsed)
     - 89.356% (89.602%)
     - 89.517% (89.695%)
   * - functional ports neither driven nor observed
     - 94.662% (95.959%)
     - 94.677% (95.898%)
   * - test time at 50 MHz
     - 34.8 ms (1,741,593 cycles)
     - 33.2 ms (1,660,508 cycles)
   * - validation
     - 0 mismatches serially and by parallel load; 40 drawn faults, none disagreeing
     - the same

Test coverage fell by about 0.2 point against release 1.7: the equivalence table no longer joins
an OR or NOR output fault with a wrong input fault, and the repair's added buffers and hold cells
put more faults in the memory shadow (22,225 in Acamar-DLS, 21,065 before).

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
     - 197 and 90 (23 at step 5)
     - the reset synchronizer stages behind the test-mode bypass, and lockup latch enables stuck
       at 1 (at step 5 only the latches without a cell ahead and the top's latch on the ungated
       clock)
     - none: they cannot show in test mode
   * - AB, aborted
     - 40
     - cones of 0.2 to 2 million clause literals
     - a higher effort limit

Not done: transition faults (the generator has no transition model, so transition coverage is not
measured), a fault simulation of the chain test for the clock gates' test enables, and a timing
check of the lockup timing faults (the simulation
delays every register output by 0.05 ns, so it checks only the logic of the shift).
