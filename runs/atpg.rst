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
