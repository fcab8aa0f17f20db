Production test patterns
========================

Acamar-DLS and Acamar-DLS-2K each come with a set of stuck-at scan patterns for chip test, generated
on the final routed netlist of the product, flat across the top and its four partitions. The
patterns load every scan chain, apply one capture clock and unload the chains, as a block-level
test: the block's functional inputs are driven and its outputs strobed in the capture cycle. The
hand-off gives them for each product in ``acamar_dls_stuck_at.stil`` and
``acamar_dls_2k_stuck_at.stil`` (STIL, IEEE 1450-1999), with the class of every fault in
``*_fault_classes.txt`` and the totals in ``*_atpg_report.txt``. The chains themselves are described
in the scan chain notes of each product.

Test procedure
--------------

The patterns keep to the ``shift`` constraints of the scan chain notes. Every tester cycle is 20 ns
(50 MHz) and opens with the rising edge of ``clk``.

.. list-table:: Waveforms of one tester cycle
   :header-rows: 1

   * - Signal
     - Waveform
   * - ``clk``, pulse
     - rises at 0 ns, falls at 10 ns
   * - ``clk``, stopped
     - low for the whole cycle
   * - every other input
     - applied at 2 ns, held until the next cycle applies a value
   * - every output
     - strobed at 16 ns, where the cycle compares it

An input applied in a cycle is therefore taken by the rising edge that opens the next cycle, and a
strobe sees the state after the edge of its own cycle.

.. list-table:: Test inputs through the pattern set
   :header-rows: 1

   * - Input
     - Shift
     - Capture cycle
     - Reset test
   * - ``test_mode``
     - 1
     - 1
     - 1
   * - ``rst_n``
     - 1
     - 1
     - 0 for one cycle, with the clock stopped
   * - ``scan_en``
     - 1
     - 0
     - 1
   * - functional inputs
     - held from the last capture cycle
     - driven by the pattern
     - held

``rst_n`` reaches every register's asynchronous reset in test mode, so the patterns keep it high at
every clock edge. Only the reset test pulls it low, in a cycle with the clock stopped, and raises it
two cycles before the next edge.

Pattern sequence
----------------

Two procedures carry every pattern:

``load_unload``
   One cycle for each character of the scan data, each with a clock pulse and ``scan_en`` high. The
   cycle applies one character to every ``scan_in`` and strobes every ``scan_out``, and the
   functional outputs are not compared. The first edge of a ``load_unload`` is the capture edge of
   the pattern before it, since ``scan_en`` is still low then.

``capture``
   One cycle. Its edge is the last shift of the load. It then drops ``scan_en``, applies the
   functional inputs of the pattern and strobes every output, which gives the response before the
   capture edge.

The file begins with ``test_setup`` (three cycles with the clock stopped, ``test_mode`` and
``rst_n`` high, ``scan_en`` high and every other input low), then holds:

.. list-table::
   :header-rows: 1

   * - Pattern
     - Content
   * - 0, chain test
     - a ``load_unload`` with 0011 repeated in every chain, unloaded by the next one
   * - 1, reset test
     - a ``load_unload`` of ones in every chain, then ``rst_n`` low for one cycle and high for two,
       with the clock stopped
   * - 2 and on
     - a ``load_unload`` that unloads the pattern before and loads this one, then ``capture``
   * - end
     - a ``load_unload`` that unloads the last pattern

A ``load_unload`` shifts one cycle more than the longest chain has flip-flops (1,568 cycles for
Acamar-DLS, 1,588 for Acamar-DLS-2K). Some lockup latches between chain segments take their clock
behind a clock gate, so after a capture cycle in which that gate was off they stay closed through
the first shift cycle, and the extra character keeps that cycle's data out of the chain. For the
same reason the value that such a latch passes on for the cell ahead of it is the cell's loaded
value when the gate was off at the capture edge, and the expected data of the patterns say so.

Scan data
~~~~~~~~~

Every ``Call "load_unload"`` gives one load string for each ``scan_in[k]`` and one unload string for
each ``scan_out[k]``, each with one character a shift cycle. Chain cells are counted from
``scan_in``, as ``ScanCells`` lists them, so position 0 is the flip-flop next to ``scan_in``.

* Load character i is applied in the (i+1)-th cycle and ends in the cell at position S-1-i, where S
  is the number of shift cycles. The leading characters of a chain shorter than S-1 fall out of the
  chain and are padding.
* Unload character j (for j below the chain's length l) is the value of the cell at position l-1-j
  after the capture edge, and the characters from l on are X.
* Load characters are 0 and 1, unload and output characters L, H and X. X is not compared.

The reset test unloads one shift later than a capture would, since its last load shift comes with
the first edge of the next ``load_unload``. Each cell then shows the reset value of the cell before
it, and a cell behind a lockup latch shows 1, the value that the closed latch held through the
pulse.

Masked responses
~~~~~~~~~~~~~~~~

The SRAMs are black boxes to the generator, and the registers outside the chains (the reset
synchronizer stages and the spare flip-flops) are not loaded. Every expected value that depends on
one of them is X. Most masked bits are the memory read registers, which capture the SRAM outputs.

Pattern sets
------------

.. list-table:: Pattern sets of both products, from ``make atpg`` in the release 1.8 run
   (``so-c4aa16d``)
   :header-rows: 1

   * - Figure
     - Acamar-DLS
     - Acamar-DLS-2K
   * - chains, longest chain
     - 8, 1,567 flip-flops
     - 8, 1,587 flip-flops
   * - shift cycles a ``load_unload``
     - 1,568
     - 1,588
   * - patterns, besides the chain test and the reset test
     - 1,107
     - 1,042
   * - tester cycles, whole file
     - 1,741,593
     - 1,660,508
   * - test time at 50 MHz
     - 34.8 ms
     - 33.2 ms
   * - masked unload bits
     - 686,880 of 13,896,879 (4.9%)
     - 639,776 of 13,245,228 (4.8%)
   * - generator run time, threads
     - 140 s, 4 threads
     - 167 s, 4 threads

Coverage
--------

The fault model is a single stuck-at 0 and 1 on every pin of every cell of the final netlist,
macros included, flat across the top and its four partitions. Faults are collapsed by equivalence
through inverters, buffers, simple gates at their controlling value and nets with one load. Fault
coverage is the detected faults over all faults. Test coverage leaves out the unused, tied and
proved-redundant faults. Detected faults are those seen at a capture (DT), by the chain test (DI)
and by the reset test (DR).

Each line of ``*_fault_classes.txt`` gives the fault's number, its site (instance path and pin), the
stuck value, the class and the first detecting pattern (``-`` if none). An untestable fault carries
its cause after a colon:

.. list-table:: Causes of untestable faults
   :header-rows: 1

   * - Class
     - Meaning
   * - ``RE``
     - proved redundant: no pattern of the capture model can show the fault
   * - ``TI:tie``
     - the site carries the stuck value from tie cells alone
   * - ``AU:memory_shadow``
     - seen only through an SRAM, which the generator treats as a black box
   * - ``AU:test_mode_constant``
     - seen only if ``test_mode``, ``scan_en`` or ``rst_n`` left their test values in capture
   * - ``AU:lockup_timing_only``
     - holds a lockup latch open without changing any unload, so it only takes away the latch's
       hold margin while shifting

A clock site that holds a lockup latch open is detected when an unload shows it. This happens in the
reset test, where the open latch passes the reset value of the cell ahead of it, and at a capture
with the latch's clock gate off, where it passes the captured value in place of the loaded one.
The release 1.8 files class 47 of the 92 such faults of Acamar-DLS as detected at a capture, 24 as
detected by the reset test and 21 as lockup timing, and 47, 20 and 21 of the 88 of Acamar-DLS-2K.
The record "Stuck-at ATPG of both products", section "Draws of every untestable cause", describes
how the generator decides them.

.. list-table:: Stuck-at coverage, uncollapsed (collapsed)
   :header-rows: 1

   * - Figure
     - Acamar-DLS
     - Acamar-DLS-2K
   * - faults
     - 573,700 (408,042)
     - 582,432 (406,730)
   * - fault coverage
     - 89.356% (89.602%)
     - 89.517% (89.695%)
   * - test coverage
     - 95.381% (96.454%)
     - 95.330% (96.416%)
   * - test coverage of each partition copy
     - 95.491% to 95.509% (96.639% to 96.654%)
     - 95.491% to 95.509% (96.638% to 96.653%)
   * - test coverage with the functional ports neither driven nor observed
     - 94.662% (95.959%)
     - 94.677% (95.898%)
   * - ATPG untestable, memory shadow
     - 22,225
     - 22,935
   * - possibly detected (an SRAM output captured)
     - 2,053
     - 2,028

The last coverage row is what chip test gets where the block's functional ports are not reached
through wrapper cells. Most untestable faults sit in the memory shadow: the SRAMs' own pins, the
hold and repair buffers ahead of their inputs, and the logic that only feeds them, which the
specification keeps free of test logic. The memory BIST tests the arrays and their BIST ports (see
the BIST sequence notes).

Validation
----------

``make atpg`` applies each pattern file to the final netlists in the simulator, with the kit's
memory models, before hand-off. The chain test, the reset test and patterns 2 to 17 run cycle by
cycle through the chains. Every pattern then runs by parallel load, where each scan cell takes its
load bit directly and is read where the next shift takes its value. Every strobed bit must match.

Faults drawn from ``*_fault_classes.txt`` with seed 1 are then forced into a copy of the netlists,
one at a time, and each must give the result of its class. The draws are made in the order of the
table, a fault is drawn once, and the validation fails if a drawn class has no fault in the file.

.. list-table:: Fault draws of the validation
   :header-rows: 1

   * - Draw
     - Faults
     - Patterns applied
     - Required result
   * - DT
     - 20
     - every pattern, parallel load
     - fails
   * - AU, any cause
     - 5
     - every pattern, parallel load
     - passes
   * - DI
     - 3
     - chain test, cycle by cycle
     - fails
   * - DR
     - 3
     - every pattern, parallel load
     - fails
   * - RE
     - 2
     - every pattern, parallel load
     - passes
   * - TI
     - 2
     - every pattern, parallel load
     - passes
   * - ``AU:test_mode_constant``
     - 2
     - every pattern, parallel load
     - passes
   * - ``AU:lockup_timing_only``
     - 2
     - every pattern, parallel load, and the chain test cycle by cycle
     - passes
   * - ``AU:memory_shadow``
     - 1
     - every pattern, parallel load
     - passes

The simulation delays every register output by 0.05 ns, so a lockup latch held open shifts
correctly there, and the chain test of a lockup timing fault checks the logic of the shift alone.
Finally the same file with one expected unload bit flipped must fail, serially and in the parallel
load, at the flipped cell.

At-speed capture
----------------

The constraints' ``capture`` mode times the capture cycle at 150 MHz in test mode (launch on
capture, ``scan_en`` low, ``test_mode`` and ``rst_n`` high), flat across both levels on the sign-off
extraction. No path fails in either product (setup at the slow corner 0.440 ns for Acamar-DLS and
0.184 ns for Acamar-DLS-2K past the lockup latches, hold at the fast corner 0.036 and 0.044 ns), so
the test program needs no mask and no slower capture clock for it. The patterns above are stuck-at
patterns with one capture pulse. Transition-fault patterns were not generated, so transition
coverage is not measured.
