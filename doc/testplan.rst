Acamar-DLS test plan
====================

The top-level testbench (``tb/acamar_dls_tb.sv``, top ``acamar_dls_tb``) checks ``acamar_dls``
through its ports, against the rules of the interface specification (Acamar-DLS interface).
Built with the define ``ACAMAR_DLS_2K``, it checks ``acamar_dls_2k`` instead (section
Acamar-DLS-2K).
It was written from that document, not from the RTL. Only the latency to the first accumulator
write and the accumulate loop are measured inside the block, at the bank macros' write ports
(section Bank write probe). The testbench instantiates the block once as ``dut``,
runs the clock at 7.142 ns or at the period given by ``+period_ns``, and holds ``rst_n`` low for
exactly four rising edges, the specification's minimum, at every reset. The three SRAM macros are
simulated by the testbench's own models in ``tb/models/`` (section Memory models), which the
sign-off configurations of both levels name as the macros' models.

How the testbench checks
------------------------

You write a test as a sequence of packets, ticks and feedback. A driver on the falling edge
presents them on the ports, keeps every valid high with its data until it is taken, and records
each transfer at the rising edge on which it takes place. Every accepted packet, counted tick and
accepted feedback is applied at once to the testbench's own model of the block, in link order:

* A spike expands its row in row order. Each event adds its weight to slot (T + delay) mod 16 of
  its neuron with saturation at -32,768 and 32,767, where T counts the ticks ahead of the spike on
  the link. A tick on the same edge as a packet comes after it.
* A tick snapshots slot T mod 16 of all 512 neurons as four lanes of 16 words, clears the slot
  and moves T on. The expected words join a queue per lane.
* Writes, reads and register accesses take effect in link order. A read pushes its expected
  return packet, which must come back in order with the request's target, lane and address and
  with bits [23:16] zero.
* A feedback moves the stored delay by one, saturating at 0 and 15, unless ``feedback_en`` is low.
* A reset, or the acceptance of a BIST start write, clears the accumulators and the key table. A
  reset marks every synapse lane undefined. A spike that reads an undefined synapse is a
  testbench error.
* The acceptance of a BIST start write also fixes the fail bits that the run must report: none,
  or the bit of the one macro in which the test has set a stuck cell. ``bist_pass`` must be their
  absence, and ``BIST_FAIL_LO`` and ``BIST_FAIL_HI`` must show exactly them from ``bist_done`` until
  the next start or reset. A run that must pass sets every lane of every word of both synapse
  memories to 0xAAAA, the pattern that the interface gives for a passing run, and a run that must
  fail marks them undefined. Packets held behind the start write see the memories as BIST left
  them, since they take effect after ``bist_done``.

A monitor per drain lane takes each word while ``dr_valid[p]`` is high, requires 16 words in
consecutive cycles with indices 0 to 15, and compares each with the head of that lane's queue. A
word that no tick asked for, a gap, a wrong index or a wrong value is an error. The lanes are
checked apart, so they need not be aligned. The return link is checked the same way, with
``rtout_valid`` and ``rtout_data`` held while ``rtout_ready`` is low.

Port rules checked in every run:

.. list-table::
   :header-rows: 1

   * - Rule
     - Check
   * - reset
     - ``rtin_ready``, ``fb_ready``, ``rtout_valid`` and ``dr_valid`` low from the first edge of
       reset until ready, ``rtin_ready`` and ``fb_ready`` low for 250 cycles after release and
       high within 300
   * - ticks before ready
     - ignored: no drain follows them and ``STATUS`` shows timestep 0
   * - ``STATUS``
     - ``ready`` set, ``bad_opcode`` and ``tick_overflow`` as the model has them, the timestep plus
       the pending count equal to the ticks taken (mod 16) when no tick is near the read, BIST
       bits zero before any run, and after one done, with pass exactly when no fail bit is expected
   * - BIST fence
     - no drain of a tick that came after the start write begins earlier than a ``STATUS`` read
       that was accepted later and still shows ``bist_running``
   * - memory pins
     - checked by the memory models (section Memory models)
   * - return link
     - responses in request order, none missing, none extra, at most 8 packets taken while a
       response waits for ``rtout_ready``
   * - outputs
     - no unknown value on ``rtin_ready``, ``fb_ready``, ``rtout_valid``, ``dr_valid`` after reset
       or on drained data
   * - progress
     - a run fails when no port moves for 30,000 cycles while work is outstanding, and at its cycle
       limit (300,000 by default)

The specification leaves open when a pending tick takes effect, so the testbench cannot know the
block's pending count. It holds back a requested tick while the ticks counted but not yet drained
on the slowest lane number 15, an upper bound of that count, so that no run loses a tick by
accident. The ``bist`` run lifts this limit to cause an overflow on purpose. The interface does
name the reasons for which a tick waits (a long row, BIST, a drain still running) and those for
which ``fb_ready`` is low (reset, the clear after it, BIST). A stalled return link is none of
them, so the ``config`` run requires a tick to drain, and a feedback to be taken, within 200
cycles while read responses wait.

The order between feedback and spikes, and between feedback and configuration writes, is free.
The tests therefore keep the synapse words that receive feedback out of every row in flight and
away from writes, and read them back only after the feedback has settled. Two groups of cases in
the ``feedback`` run let them meet on purpose and accept either outcome.

Some values cannot be predicted from the ports, and the testbench does not compare them: the
unnamed bits of ``CONTROL`` and ``STATUS``, the ``STATUS`` timestep and pending count near a tick,
the BIST bits and fail registers during a run, synapse lanes after a reset or a failing BIST until
they are written again, and a lane that a feedback and a write reach together, which the test reads
back and judges itself before it writes the lane again.

Memory models
-------------

``tb/models/`` holds a behavioral model of each SRAM macro, written from the kit's datasheets,
with the ports of the kit's models. ``BIST_EN`` selects the BIST pins, clock included. ``MEN``,
``REN`` and ``WEN`` give no operation, read, write or write-through as in the datasheets'
operation tables. A write changes only the bits whose mask bit is 1, a read returns its word after
the edge, write-through returns the new word, and the read data hold in every other cycle. The
2P model writes each port's word after the edge, so a read on port A sees the old word, and a
read that meets a write of port B to the same word on the same edge returns a spoiled word
(unknown in a four-state simulator, else the complement of the old word), since the datasheet
leaves it undefined and the design must not use it.

The models also check the design's use of the pins, and stop the run with ``$error`` on:

* an operation on the edge just before or just after a change of ``BIST_EN``, within one clock
  period of it (the datasheets ask for no operation one cycle on each side). A reset may cut a
  march short, so nothing is checked while ``rst_n`` is low;
* an operation while ``DLY`` is not 1, or with an unknown address or enable.

A test can put a stuck cell into one macro through variables of the package
``acamar_dls_tb_pkg``, which the models read: ``fault_place``, ``fault_address``, ``fault_bit``,
``fault_value``, and ``fault_serial``, which tells the models to look again. The model whose
instance path contains ``fault_place``, once every run of other characters in the path is reduced
to one underscore, returns ``fault_value`` in bit ``fault_bit`` of every read of word
``fault_address``, on either port and in BIST. The testbench maps the macro numbers of the fail
bits to instance paths as the RTL names them:

.. list-table::
   :header-rows: 1

   * - Macro number
     - Instance path, reduced
   * - 0
     - ``u_key_table_u_sram``
   * - 1, 2
     - ``u_expand_u_sram_0``, ``u_expand_u_sram_1``
   * - 3 + 4p + b
     - ``u_ring_p_u_bank_b``

``fault_kind`` selects the kind of fault. ``FAULT_STUCK``, the default, is the stuck cell above.
``FAULT_NO_FALL`` is a transition fault: bit ``fault_bit`` of word ``fault_address`` cannot fall
from 1 to 0, so once it holds 1 every write keeps it at 1, and reads return what the cell holds.
The 512x64 model and the 2P model of the banks take this kind, on every write of either port,
functional or BIST. The 1P 256-word models would take it as a stuck cell, so the testbench sets it
only in the synapse memories of Acamar-DLS-2K and in the banks.

``FAULT_COUPLING`` is a coupling fault between two cells of one macro. Every write that raises bit
``fault_aggressor_bit`` of word ``fault_aggressor`` (the aggressor) from 0 to 1 sets bit
``fault_bit`` of word ``fault_address`` (the victim) to 1. A write that leaves the aggressor bit
at 1, or raises it from an unknown value, does nothing, and the victim otherwise holds what was
written to it. The 2P model and both synapse models (256x64 and 512x64) take this kind, on every
write of either port, functional or BIST. The key table's model would take it as a stuck cell, so
the testbench sets it only in the banks.

With the aggressor above the victim and the same bit in both, March C- finds the coupling fault
only in a descending element, whatever the march's timing. An ascending element writes the victim
before it raises the aggressor, so the 1 that the coupling sets is the value that the victim
already holds. A descending element raises the aggressor while the victim still holds the
previous element's complement, and then reads the victim.

This table and the bank write probe are the two places where the testbench follows the RTL's
instance names. A renamed instance leaves its macro without the fault, and the ``bist`` run then
fails on a BIST that passes where a fail bit is expected. With ``+no_faults`` the testbench sets no fault and expects
every BIST to pass, so that the whole bench can run on the kit's models.

Bank write probe
~~~~~~~~~~~~~~~~

The 2P model also reports every functional write of port B (``MEN`` and ``WEN`` high with
``BIST_EN`` low) while the package variable ``probe_on`` is set. Each report holds the model's
reduced instance path, the address, the word written and the number of the rising edge, which the
testbench places in ``next_edge`` on every falling edge. The testbench finds the partition and bank
from the words ``ring_p`` and ``bank_b`` of the path, in that order. The sign-off command does not
let a testbench reach into ``dut`` by hierarchical names, and the netlists join the names of the
levels (``u_ring_0.\u_bank_0.u_memory.u_macro``), so the probe goes through the model, which
the netlist simulations use too. The kit's models report nothing, so the probes fail on them.

Before the models were named in the sign-off configurations, the twelve runs were made with
``+no_faults`` once on the kit's models and once on these (runs ``tb2-kit`` and ``tb2-own``,
Verilator, on the RTL of commit 691c6a5): all 24 passed, and every transcript was identical
between the two.

Runs
----

Each run is selected by ``+test=NAME +seed=N``. A run passes when its last line is ``BENCH PASS``.
The top's design description has twelve runs: one per test with seeds 1 to 9 in the order of the
table below, ``invalid_key`` with seed 13, then ``reset`` with seed 11 and ``random`` with seed 12,
both with ``+verilator+rand+reset+2 +verilator+seed+N`` so that Verilator starts every flip-flop
and memory word of the block from random contents. The other runs start from the simulator's initial values.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - What it does and checks
     - Covers
   * - ``workload``
     - Rows of 16 to 64 synapses over 224 words, uniformly random targets, weights and delays.
       Spikes back to back with random keys, a tick every 1,024 cycles, and feedback to 32 words
       that no row uses. Measures events a cycle over 8,192 cycles, reads back the feedback words
       and drains every slot.
     - throughput (3 events a cycle sustained); the activity for power
   * - ``pipeline``
     - One-synapse spikes with a tick on the acceptance edge, and with a tick one edge ahead.
       Forty uncontended spikes of a row that sends one event to each of the 16 banks, then
       32-synapse rows that load one bank each, then uncontended spikes again. For each of the
       16 banks, 13 rounds in which a busy neighbour holds the tick marker at the head of the
       bank's queue while events fill the queue to its depth behind it and events to the other
       banks pass on both lanes; some of the queued events have delay 15. Rows of four events to
       one word with a tick on the spike's edge or the next. Then eight back-to-back rows of 64
       events to each bank in turn, with a tick on the last, whose drain must start at most
       512 / 0.9 cycles after the first spike. Then 160 spikes of 16-synapse rows spread over four partitions and
       banks, measuring the acceptance rate. Then the two probes of section Probes of the
       pipeline.
     - latency (the drained value and the earliest tick that includes it); R1; credits and queue
       entries of every bank at full depth; forwarding into the drain; peak rate of four events
       a cycle; latency to the first accumulator write; the one-cycle accumulate loop
   * - ``config``
     - Reset values of the registers, writes and reads of every register address, the no-operation
       and all twelve undefined opcodes, ``bad_opcode`` clearing. Random data into every word and
       lane of the key table and both synapse memories with random unnamed packet bits, read back
       in random order under random ``rtout_ready``. Reads right behind writes to the same word,
       300 cycles with ``rtout_ready`` low. Twelve reads of ``CONTROL`` with packet bit 8 set
       behind a stalled return link: a tick must drain and a feedback must be taken within 200
       cycles, and no BIST may start. Then spikes through the random configuration.
     - register map, lane rules, read-after-write, return-link backpressure, the start decode
   * - ``feedback``
     - Bursts of up to 20 feedbacks per synapse on delays 0, 1, 14 and 15 next to unrelated spikes
       and writes, read-back of every delay and spikes through the moved delays. Feedback during
       192-synapse rows to one bank, which stall expansion. ``feedback_en`` low drops feedback,
       ``spike_en`` low drops spikes. Eight cases start a spike and a feedback on the same word
       within a few cycles: the event must be drained once, with its weight, at the old delay or
       the new one, and the stored delay must move by exactly one. Sixteen cases send a feedback
       and a write to the same word on one edge or on adjacent edges: a write to the delay's lane
       must read back as written, or as written and then moved by one, and a write to the weight
       lane must keep both the weight and the moved delay.
     - feedback saturation at 0 and 15, feedback order, the enables, atomic update, feedback
       against configuration writes
   * - ``saturation``
     - Rows whose partial sums cross both bounds in row order, both halves of one accumulator
       word in turn, eight words of one bank in one row. Then 400 spikes of full-range weights
       onto 32 neurons in two banks. Then 14 events that fill a bank's queue, followed by events
       to word w, to another word or the other half of w, and to w again, which leave the queue
       back to back. Then two events to one word in one cycle at a bound (32,767, then 1 and -1;
       -32,768, then -1 and 1), with the bank's queue empty and holding events.
     - saturation at both bounds in event order, forwarding in the bank, lane order
   * - ``ticks``
     - A 400-synapse row, a spike with delay 1, then a tick (with the tick on the same edge, and
       one edge later). Ticks during a 1,023-synapse row and during a 64-synapse row of delay 0,
       three and five ticks back to back, ticks on the same edge as a spike, a read and a write. A
       delay-15 spike right behind a tick, to the neuron that the tick drains. A weight write right
       behind a long-row spike and a key write right behind a spike with that key, each followed by
       a second spike. Then random spikes with ticks at random gaps.
     - R6, S2, S4; tick ordering with packets; pending ticks
   * - ``reset``
     - A BIST run right after the power-up reset. Spikes with all 256 keys before any
       configuration. Three rounds of a random configuration with valid rows and random traffic,
       then a reset at a random phase in mid-traffic (once in a drain, once right after a second
       reset inside the clear). After each release a packet and a feedback are held valid before
       ready and must be taken on the first ready edge, ticks during the clear must be ignored, the
       registers must read their reset values and all 256 keys must give empty drains. In one round
       the held packet is a spike, followed by a row of 16 events to one bank and its spike with a
       tick. Then a reset in the middle of BIST, a BIST run right after it, and a reset with
       ``test_mode`` high. After the two BIST runs, every lane of both synapse memories is read at
       32, then 16 words (0, 255 and the rest at random), and must hold 0xAAAA. The run ends with
       two resets of the minimum length from an idle block, with ``scan_en`` low, first with
       ``test_mode`` low and then with it high. For each, the edges from the release of ``rst_n``
       to the first edge with ``rtin_ready`` high are counted, and the count with ``test_mode``
       high must be exactly 3 lower. The banks start the clear whose end sets readiness, and they
       are reset through the partition's stage behind the top's two, so ``test_mode`` bypasses 3
       stages on that path. Both counts are printed in the log (277 and 274 edges on the current
       RTL).
     - R3; reset at the minimum length in mid-traffic, from a random start in the seed 11 run;
       access in the first ready cycle; BIST from a random start, and the pattern it leaves; the
       reset synchronizer bypass of both levels
   * - ``bist``
     - Fills the accumulators, starts BIST, polls ``STATUS``, sends 17 ticks and presents a
       feedback during the run. Requires 15 pending ticks and ``tick_overflow`` during the run,
       no feedback taken before ``bist_done``, done with pass, both fail registers zero, then the
       15 pending drains, every lane of all 256 words of both synapse memories reading 0xAAAA but
       for the delay that the held feedback moved, a key table that reads zero, accumulators that
       drain zero and a block that works again. A second run measures the length again, and a
       third gets a start write in its middle, which must be ignored. Then 19 runs, each with a
       stuck cell in another macro in random order: each must fail with exactly that macro's bit.
       A run without a fault must then pass. A failing run followed by a reset must leave the fail
       bits clear and the next run passing. After the third run and the last two passing runs,
       16 synapse words (0, 255 and 14 at random) are read back as 0xAAAA.
     - BIST length, the 19 fail bits set and cleared, S1 and S5, tick overflow, the pattern that a
       passing run leaves in the synapse memories
   * - ``bist_traffic``
     - Long rows and ticks in flight, three ticks and the start write on a tick edge, then key
       table and synapse writes and spikes right behind the start write, and ticks during BIST.
       Checks the drains of every tick on both sides of BIST, the held writes after it and the
       spikes that use them. A second run starts behind long rows with ticks pending, then
       traffic resumes with ticks back to back. A third run is started while a row of delay-0 and
       delay-1 events expands, with a tick one packet ahead of the start write, one on its edge and
       one on the next edge. A fourth is started while a tick marker waits for a busy bank and
       a queue is full behind it. After each of the four runs, 16 synapse words (after the first)
       or 8 are read back, and every lane that no write after the start reached must hold 0xAAAA.
     - R2, S1, S3; the protocol models' counterexample
   * - ``random``
     - Sixteen ticks before any other packet, whose drains must all be zero, then 2,500 random
       steps: spikes (some invalid or empty rows), memory and key writes, reads, register
       accesses, undefined opcodes, ``spike_en`` changes, ticks and feedback, under random
       ``rtout_ready``.
     - interactions of all of the above; the clear after power-up from a random start in the
       seed 12 run

The ``invalid_key`` run
~~~~~~~~~~~~~~~~~~~~~~~

The run ``invalid_key`` (seed 13) checks ``STATUS.invalid_key``. It came with release 1.4's
change and has been part of the testbench and the design description since release 1.5, which
take it in place of ``random`` seed 10: ``random`` keeps seed 12 from a random start, and no mutant
of the plan's tables is caught by seed 10 alone. The partition's design description keeps
``random`` seed 10, since the run checks the top's register block.
The run was written from the interface, not from the RTL, by an author who did not write the RTL
change. The sign-off configurations of the 150 MHz grade run the workload for power with
``+period_ns=6.666``; every other run is the same at both grades.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - What it does and checks
     - Covers
   * - ``invalid_key``
     - Bit 14 reads 0 after power-up and the first spike on a never-written key sets it three
       edges after acceptance. No set from valid rows, empty rows (valid, length 0), key table
       reads of invalid entries on every lane, key table writes, spikes dropped with ``spike_en``
       low, or a spike on a valid entry written invalid right behind it; a set in mid-traffic.
       Writes of 0 and of other bits leave it set, clearing bit 14 leaves bit 13 and the reverse.
       Reads at a0+1 to a0+4 behind a spike, and behind a synapse read; clearing writes at a0+1,
       a0+2 (the set wins) and a0+3. Eight back-to-back invalid spikes. An invalid spike behind
       one long row in expansion (set within the bound that the first-write latency gives) and
       behind two rows (0 until the waiting row starts), and the key table read that orders it.
       Reads at address 0x01 of the key table and the synapse memories, and of other register
       addresses, carry no bit 14; STATUS responses held under ``rtout_ready`` low keep their
       data while the bit changes. BIST leaves it 0 and the first spike after BIST sets it;
       reset clears it, and the first spike after the clear that follows reset sets it.
     - design review E1, E6, E7, E9; eight RTL mutations of the bit (never set, set by empty
       rows, clear wins, clear without the data bit, set with ``spike_en`` low, set by key table
       reads, not reset, bit 14 on other addresses), each failing the run

The testbench and the reference model predict bit 14 in every run where the interface fixes it:
each invalid spike sets it between three edges after acceptance and the response of a key table
read behind it, a clear acts between the edge after its acceptance and the next read's response,
and a ``STATUS`` read samples between its acceptance and its response. A read is compared only
where every timing gives one value; bit 14 is otherwise open.

The ``bist_descending`` test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's ``bist_traffic`` run (seed 9), at both grades, takes the plusarg ``+descending`` and
runs the ``bist_descending`` test after its own, since a design description holds at most twelve
runs. The test checks that every bank engine takes both descending March C- elements down to word
0. The top's descriptions do not use it.

A single-cell fault that is present when the march starts cannot show this. The ascending elements
read every word for both values (r0 in the second element, r1 in the third, r0 in the sixth), so
they find every stuck cell. A cell that cannot fall already fails in the first three elements,
which write each bit 1 and then 0, and a read of the second, third or sixth element finds the wrong
value even without the descending elements.

A coupling fault from a word above into word 0 can (section Memory models). The victim is a random
odd bit of word 0, and the aggressor the same bit of a random word from 1 to 255. The w0 of the
first, third and fifth elements writes 1 to an odd bit. In the first and third elements, which
ascend, word 0 already holds that 1 when the aggressor rises. The fifth element descends, so the
aggressor rises while word 0 still holds the 0 of the fourth element's w1, and the r1 of the fifth
element then reads 1 in word 0. An engine that stops its descending elements at word 1, or that
ascends, leaves word 0 at the 1 that the r0 of the sixth element expects, and its march passes.
The fault is there from the start write, so the result does not depend on the march's schedule.

A second check arms a cell that cannot fall during the march, at a random even bit of word 0. It
expects the bank's fail bit from the start write on, as every fault run does, but points the
models at the cell only 1,280 cycles after the start write, where the fourth element, the first
descending one, begins. Word 0 takes its last ascending write (the w0 of the third element) 777
cycles after the start write on an idle block and its first descending write 1,799 cycles after it,
so the arming has about 500 cycles of margin on either side. At that point the cell holds 0, the
w1 of the fourth element raises it, the w0 of the fifth cannot clear it and the r0 of the sixth
finds it. An odd bit would be found by the r1 of the fifth element, which the coupling fault
already reaches, so the test leaves it out to keep the run short.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - What it does and checks
     - Covers
   * - ``bist_descending``, after ``bist_traffic`` with ``+descending``
     - Spikes through every bank, then a passing BIST run. Then, for each of the 16 banks in random
       order, a BIST run with a coupling fault from a random odd bit of a random word from 1 to 255
       into the same bit of word 0, set before the start write. Then, in the same order, a BIST run
       with a cell in word 0 that cannot fall, at a random even bit, armed 1,280 cycles after the
       start write. Each run must end with exactly that bank's fail bit. A run without a fault must
       then pass, 16 synapse words must read 0xAAAA, every slot must drain zero and spikes through
       every bank must drain right.
     - the descending elements of all 16 bank engines reaching word 0, independently of the
       march's schedule; the coupling fault and the cell that cannot fall in the 2P model

The clear after a failing march writes zero through the functional port. That raises no
aggressor bit, so a coupling run leaves the bank clear, but it cannot clear the cell that cannot
fall either, so the test drains no slot until the last passing run has written word 0 again. Alone
(``+test=bist_descending``, seed 16) it takes 108,681 cycles, about 100,000 of them in the 32 fault
runs, each of which takes 3,091 cycles from the start write to the ``STATUS`` response that shows
``bist_done``. The partition's ``bist_traffic`` run with it takes 137,816 cycles and 6.6 s of the
26.5 s of the twelve runs in run ``tb7-ring``, against the description's limit of 40 s.

Run ``tb5-ring`` is ``tb/run_bench.py --design designs/dls_ring.json`` on the RTL of commit
c85ab80 with the test as a thirteenth run, and run ``tb5-mutants`` the same run on two copies of
that RTL with the survivor of the partition's draw (section Known survivors) put in by hand, not
kept in the repository. Run ``tb5-armed-at-start`` builds the second copy with a testbench that
arms the cell when the march starts. Both copies pass the partition's twelve earlier runs with the
testbench of that commit. The sign-off's design check allows at most twelve runs, so the test then
moved behind ``bist_traffic`` (``+descending``); run ``tb6-ring`` made the twelve runs of that
description on the RTL of commit aa711f9, all passing with every transcript agreeing with the
reference model, and run ``tb6-mutant`` the same on the copy with line 85 in ``u_march_3`` only,
where ``bist_traffic`` fails (``cell that cannot fall in word 0 of macro 10, bit 17: fail bits
00000, expected 00400``) and the other eleven pass.

The coupling runs took the place of the odd-bit runs of the cell that cannot fall. Run ``tb7-ring``
made the twelve runs of the partition's 150 MHz description on the RTL of commit cc29797 with the
testbench that has them, all passing with every transcript agreeing with the reference model, and
run ``tb7-fourstate`` made its ``bist_traffic`` run in the four-state simulator, which passes with
the same transcript result. Runs ``tb7-skip0`` and ``tb7-ascending`` make ``bist_descending``
alone (seed 16) on two copies of that RTL, not kept in the repository: one with line 85 in every
engine, and one whose ``element_down`` and ``next_down`` are tied to 0, so that all six elements
ascend. The second shows that the ascending elements alone never find the coupling fault. A
directed testbench of the three models (run ``tb7-coupling-check``, not kept in the repository)
sets the victim on every rise of the aggressor bit, and not on a write of 1 over 1, a fall, a
masked write, a rise of another bit or a rise in another word, and it fails with the fault kind
set to a stuck cell.

.. list-table::
   :header-rows: 1

   * - RTL
     - Twelve earlier runs
     - ``bist_descending``
   * - unchanged (``tb5-ring``)
     - pass
     - pass, with every transcript agreeing with the reference model
   * - ``dls_march.sv`` line 85 in ``u_ring_1.u_bist.u_march_3`` only, as the sign-off draws it
     - pass
     - fails on both runs of macro 10 (odd bit 7 and even bit 14): fail bits 00000, expected
       00400, and ``bist_pass`` set
   * - ``dls_march.sv`` line 85 in every engine
     - pass
     - fails on each of its fault runs until the limit of 25 errors stops it, after 8 runs in 4
       banks
   * - line 85 in ``u_march_3`` only, cell armed at the start of the march (``tb5-armed-at-start``)
     - not run
     - passes: the third and sixth elements find both cells without word 0 of the descending
       elements
   * - unchanged (``tb7-ring``), with the coupling runs
     - pass
     - pass, with every transcript agreeing with the reference model
   * - ``dls_march.sv`` line 85 in every engine (``tb7-skip0``)
     - not run
     - fails on each coupling run (``coupling fault from word 228 into word 0 of macro 16, bit 7:
       fail bits 00000, expected 10000``) until the limit of 25 errors stops it, after 6 runs
   * - every element ascending (``tb7-ascending``)
     - not run
     - fails on each coupling run in the same way (``coupling fault from word 176 into word 0 of
       macro 14, bit 7: fail bits 00000, expected 04000``), after 6 runs

The design review's findings map to runs as follows: R1 ``pipeline``, R2 ``bist_traffic``, R3
``reset``, R6 ``ticks``, R7 every run (one monitor per lane), S1 ``bist`` and ``bist_traffic``, S2
``ticks``, S3 ``bist_traffic``, S4 ``ticks``, S5 ``bist``.

Acamar-DLS-2K
-------------

The define ``ACAMAR_DLS_2K``, which the derivative's design description passes to the testbench,
selects the product. The testbench then instantiates ``acamar_dls_2k`` as ``dut``, with an 11-bit
``fb_synapse``, and its own model of the block follows the derivative:

.. list-table::
   :header-rows: 1

   * - Item
     - Acamar-DLS
     - Acamar-DLS-2K
   * - synapse memories in the model
     - 256 words each
     - 512 words each
   * - row base of a key table entry
     - bits [7:0]
     - bits [7:0], with bit [19] as base bit 8
   * - synapse i of a row
     - word (base + i/4) mod 256
     - word (base + i/4) mod 512
   * - address of a write or read to targets 1 and 2
     - bits [31:24]
     - bits [31:24], with bit [16] as address bit 8, which the response must carry as sent
   * - bit [16] for targets 0 and 3
     - ignored, 0 in the response
     - ignored, 0 in the response
   * - feedback synapses
     - 0 to 1,023
     - 0 to 2,047
   * - register 0x04 ``PRODUCT``
     - reads 0
     - reads 1 in bit [0]
   * - BIST pattern after a passing run
     - 256 words of both synapse memories
     - 512 words of both synapse memories

The testbench drives bit 19 of every row it writes with ``set_row`` from the row base, and bit 16 of
every synapse access from the word address. Where a format leaves bits unnamed, the driver still
fills them at random, but on the derivative it keeps bit 16 of synapse accesses. Random
configuration, rows, synapse accesses, feedback and stuck cells in the synapse memories use the
product's address range. Rows of the random tests stay below word 240 (496 on the derivative) and
their feedback goes to the words above, and the workload keeps its feedback in the top 32 words
in the same way. On the base block every draw keeps its value and order, so the base runs
make the same stimulus as in release 1.5 (section Results of the derivative's testbench).

The derivative's design description has twelve runs. It keeps ``workload``, ``pipeline``,
``config``, ``feedback``, ``ticks``, ``bist``, ``bist_traffic`` and ``invalid_key`` with their
seeds, and ``reset`` with seed 11 and ``random`` with seed 12 from random starts, and adds the two
runs below. It leaves out ``saturation`` and ``reset`` with seed 7: the partitions are the base
block's, and the random-start ``reset`` run makes the same steps. On the derivative the base runs
reach the upper half through their random traffic, ``config`` writes and reads all 512 words, and
``bist`` reads all 512 words after its first run and puts the stuck cells of the synapse
memories anywhere in their 512 words. Both new runs fail at once on the base block.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - What it does and checks
     - Covers
   * - ``upper_half``
     - ``PRODUCT`` read on every lane with bit 16 set and clear, and again after a write to it.
       Every lane of words 0 to 511 of both synapse memories written and read back in random order
       under random ``rtout_ready``. Words w and w + 256 written and read back to back. Key table
       and ``CONTROL`` writes and reads with bit 16 set, whose responses must carry 0 there. Then
       rows in the upper half, rows that wrap at word 511 (one of 1,023 synapses from word 511),
       rows that cross from word 255 to 256, pairs of rows whose bases differ only in bit 8, and a
       1,023-synapse row from the upper half, spiked twice each in random order with ticks. Then
       bursts of feedback to 32 words of the upper half, words 256 and 511 among them, on delays
       0, 1, 14 and 15, next to lower-half rows and writes, read back with the words 256 lower,
       and spikes through the moved delays. Last, twelve rounds of a row of 384 to 479 events to
       one bank, with a write to a word of the upper half right behind its spike and feedback to
       that word from the spike until the row has drained (section Stalled crossbar).
     - K7, K8; the derivative's address decode, ``fb_synapse[10]``, bit 16 in both directions,
       the held read word under a stalled crossbar, K5
   * - ``bist_upper``
     - Rows over both halves in flight, then a passing BIST run with ticks and a held feedback.
       Then a stuck cell at a random word of the upper half of each synapse memory in turn, and
       then in each a cell that cannot fall, at an even bit of one of words 256 to 287. Each run
       must fail with exactly that memory's bit. A run without a fault must pass again and leave
       0xAAAA in every lane read. Every run checks the ``bist_done`` bound below, and the block
       must work after the fault runs.
     - K3; BIST of 512 words, the fail bits of macros 1 and 2

Every BIST run of ``bist_upper`` sends ticks and presents a feedback during the run, so the BIST
fence checks of every run (section How the testbench checks) also see that they wait for
``bist_done``. The run also records the acceptance edge of the last ``STATUS`` poll that still
shows ``bist_running``, a lower bound of ``bist_done``, and requires it to be at least 5,120 cycles
after the start write, the synapse memories' march of 10 operations a word (``+bist_floor=N`` sets
another bound). A controller that ended when the partitions and the key table's engine have
reported, after about 2,820 cycles, fails it.

The cell that cannot fall holds 0 when its run starts: the testbench writes 0xAAAA into its lane
first, and the cell is at an even bit, which holds 0 in that pattern. A passing run leaves 0xAAAA
(Acamar-DLS interface, BIST), the march's last write, which is a w0, so the march writes 0xAAAA
as its 0 and 0x5555 as its 1. The cell therefore rises in the second element and fails to fall in
the third, and the descending read of the fourth element finds it. At words 256 to 287 that read comes 3,008 to 3,070 cycles into the march, after
the partitions have reported. The specification says that the fault is read in the third element,
which is this read when the elements are counted from zero. A cell at an odd bit would be found
by the read of the third element counted from one, 2,048 to 2,558 cycles into the march, before the
partitions report, so the test keeps to even bits. The testbench cannot see when the engine finds
the fault, only that the fail bit is set at ``bist_done``.

Stalled crossbar
~~~~~~~~~~~~~~~~

Each round of ``upper_half`` writes a row of 384 to 479 synapses in words 384 to 503, all to one
bank of one partition. The bank takes one event a cycle, so its queue fills, then the partition's
crossbar buffer, and the crossbar stalls with row words in the read word registers for most of the
row. A write to a word of 256 to 383 follows the spike on the link, so it waits until the row has
been read. Feedback to one synapse of that word runs from the spike until about 1.25 times the row
length plus 64 cycles later, one update at a time, alternately later and earlier from a delay of 5
to 10. So whenever the write becomes due, an update of its word is likely between its read and its
write-back, waiting behind the row's last words. The rounds cycle through four lanes:

* the weight lane of the same synapse, or either lane of the other synapse of the word: the model
  predicts the word exactly, with the written lane and the delay moved by every feedback once;
* the delay lane of the same synapse: the lane must read as written, with the delay then moved by
  the updates that came after the write, for some split of the updates in their order. A write
  under an update, which the update's write-back would undo, leaves the old neuron bits, which the
  test makes differ from the written ones.

The testbench cannot see from the ports whether a write ever waited on an update. The rounds vary
the row length by 8 events each, so that the end of the row's read falls at other phases of the
updates.

Results of the derivative's testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``tb4-base`` is ``signoff run signoff/acamar_dls.toml --only lock,design,bench -j 4`` with this
testbench on the RTL of release 1.5 (commit 863c8b4), and run ``tb4-2k`` is ``signoff run
signoff/acamar_dls_2k.toml --only lock,design,bench -j 4`` with it on the RTL of commit 17fc1d5.
Both passed every item. The seconds are Verilator's own wall time of each run.

.. list-table::
   :header-rows: 1

   * - Run
     - ``tb4-base``
     - Cycles
     - Seconds
     - ``tb4-2k``
     - Cycles
     - Seconds
   * - ``workload``, seed 1
     - pass
     - 13,722
     - 0.29
     - pass
     - 15,763
     - 0.32
   * - ``pipeline``, seed 2
     - pass
     - 45,454
     - 0.90
     - pass
     - 45,423
     - 0.98
   * - ``config``, seed 3
     - pass
     - 26,225
     - 0.62
     - pass
     - 37,318
     - 0.67
   * - ``feedback``, seed 4
     - pass
     - 20,920
     - 0.66
     - pass
     - 20,920
     - 0.47
   * - ``saturation``, seed 5
     - pass
     - 11,746
     - 0.20
     - not listed
     -
     -
   * - ``ticks``, seed 6
     - pass
     - 10,877
     - 0.43
     - pass
     - 13,182
     - 0.26
   * - ``reset``, seed 7
     - pass
     - 45,285
     - 1.28
     - not listed
     -
     -
   * - ``bist``, seed 8
     - pass
     - 102,567
     - 2.48
     - pass
     - 168,207
     - 3.68
   * - ``bist_traffic``, seed 9
     - pass
     - 29,488
     - 0.73
     - pass
     - 45,581
     - 0.96
   * - ``invalid_key``, seed 13
     - pass
     - 16,727
     - 0.46
     - pass
     - 23,302
     - 0.47
   * - ``reset``, seed 11, random start
     - pass
     - 44,694
     - 0.88
     - pass
     - 58,673
     - 1.08
   * - ``random``, seed 12, random start
     - pass
     - 41,078
     - 1.14
     - pass
     - 45,384
     - 1.08
   * - ``upper_half``, seed 14
     - not listed
     -
     -
     - pass
     - 63,929
     - 1.06
   * - ``bist_upper``, seed 15
     - not listed
     -
     -
     - pass
     - 40,346
     - 0.85

The runs took 10.1 s together on the base block and 11.9 s on the derivative, against the limit of
40 s. The whole bench step, with its build, took 37 s and 41 s. Run ``tb4-base-150``, the same on
signoff/acamar_dls_150.toml, passed as ``tb4-base`` did. On the base block every transcript and
figure of the twelve runs is the same as with the testbench of release 1.5 (``bist_cycles`` 3,471,
``events_per_cycle`` 3.446), and the same again on the sources of commit 17fc1d5 built without
the define. The derivative's figures are ``events_per_cycle`` 3.454 and ``bist_cycles`` 5,769
(the first run of ``bist``, started behind filled accumulators). In ``bist_upper`` each run from
an idle block took 5,390 cycles from the start write to the first response that showed
``bist_done``, with ``bist_running`` last seen at 5,385 cycles; the specification expects about
5,395. The twelve transcripts of ``tb4-2k`` agree with the reference model of commit 5bd41b9 run
with ``--product acamar_dls_2k``.

The ``bist_done`` bound was seen to fail with ``+bist_floor=5400``: ``bist_upper`` then fails in
its five runs from an idle block (5,385 cycles, below 5,400). The check of the delay lane in the
stalled-crossbar rounds was seen to fail on a copy of the testbench that flips bit 0 of the lane
that it reads back, as a lost write would change it.

Probes of the pipeline
----------------------

The ``pipeline`` run ends with two probes on the bank macros' write ports (section Bank write
probe). Each probe starts only when no packet, tick, feedback, response or drain is outstanding,
and 32 cycles later, so the block is idle. Edge E0 is the edge at which ``rtin_valid`` and
``rtin_ready`` are both high, as in the specification's pipeline table.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - Probe
     - Stimulus
     - Pass criterion
   * - first write
     - Sixteen spikes of one-synapse rows, one to each bank of the four partitions, with delay
       (7i + 3) mod 16 for spike i, so that every delay and a different slot occur. Each spike
       is sent alone, and the probe records the bank writes until 64 cycles after E0.
     - exactly one write, to the event's bank at address {slot, word} with the sum of the model,
       and none before E0; the latency from E0 to the write at most 10 cycles over all sixteen
       (``+latency_limit=N`` sets another limit)
   * - same word
     - Eight rows of 12 events to one accumulator word, one row to each partition in turn, at a
       random bank, word and delay. In even rows every event goes to one neuron, in odd rows to
       either half of the word at random. Weights run from -12,000 to 12,000, so a partial sum
       can reach a bound.
       Twelve events fit in the bank's queue of 13, so none waits for a credit.
     - twelve writes, all to that word, each with the model's partial sum in row order; the
       writes over the edges from the first write to the last, inclusive, at least 1.0 in every
       row (``+update_rate_limit=X`` sets another limit)

Writes of one word on consecutive edges show that each read-modify-write took the sum of the one
before it from the forwarding registers, because each event reads the word before or on the edge
at which the previous sum is written.

Directed runs from the protocol models
--------------------------------------

The protocol models (Protocol models, section Directed runs) list fifteen directed runs. Each is
part of an existing run:

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - No.
     - Directed run
     - Where
   * - 1
     - BIST start write with ticks on its edge and the next, a delay-0 row in expansion, a tick one
       edge ahead (the counterexample of the message model)
     - ``bist_traffic``, third run: the two later ticks must drain zero, and after ``bist_done``
       (BIST fence check); the earlier one drains the row
   * - 2
     - tick on the edge of a delay-0 spike
     - ``pipeline``, one-synapse spikes
   * - 3
     - tick during a 64-synapse row of delay 0
     - ``ticks``, on the next edge and four edges later
   * - 4
     - delay-15 spike after a tick, to a neuron of the slot under drain
     - ``ticks`` (right behind the tick); ``pipeline``, hot banks (behind a waiting marker)
   * - 5
     - more than ``EVENT_QUEUE_DEPTH`` uncontended events to one bank, then a tick and more events
     - ``pipeline``: 40 a bank, then single-bank rows with ticks, then the rate check of every bank
   * - 6
     - three events leaving a full queue back to back, first and third to one word
     - ``saturation``, with another word and with the other half between
   * - 7
     - events to one word one and two cycles ahead of the marker
     - ``pipeline``, rows of four events to one word with a tick on the spike's edge or the next
   * - 8
     - two events to one bank in one cycle at a bound, queue empty and holding events
     - ``saturation``
   * - 9
     - a marker held at the head for other banks while events behind it arrive for the drained slot
     - ``pipeline``, hot banks
   * - 10
     - feedback and a configuration write to one synapse word, same and adjacent cycles
     - ``feedback``
   * - 11
     - delay write right behind a spike whose row holds it, then a second spike
     - ``ticks``, weight and delay write behind a long-row spike
   * - 12
     - spike in the first cycle of ``rtin_ready`` after reset
     - ``reset``: the held spike hits the cleared key table and so gives no events. A row needs its
       synapse and key writes first, so its spike comes about 40 edges after ready, once every
       credit is home (see Not covered)
   * - 13
     - BIST start while events are queued and a marker waits for a drain
     - ``bist_traffic``, fourth run
   * - 14
     - end of a drain with events behind its marker, counting ``ev_credit`` pulses
     - not visible at the ports; the rate check of every bank after the drains shows that no
       more credits are lost than the credit loop can spare (see Not covered)
   * - 15
     - ticks on consecutive edges while a drain runs
     - ``ticks``, three and five back to back; ``bist``, pending ticks

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
   * - ``events_per_cycle``
     - ``workload``
     - events of the spikes accepted in the window over the window's cycles; must be 3.0 or more
   * - ``window_start_ns``, ``window_end_ns``, ``window_cycles``
     - ``workload``
     - the measuring window, for the power run
   * - ``cycles``
     - every run
     - cycles from power-up to the end of the run
   * - ``peak_events_per_cycle``
     - ``pipeline``
     - 16 events per spike over the spacing of accepted spikes in steady state; above 3.0 some
       cycle must have carried four events, since no cycle carries more than four
   * - ``bank_events_per_cycle``
     - ``pipeline``
     - lowest over the 16 banks of 512 events over the cycles from the first of eight spikes to
       the first drained word of the tick on the last; must be 0.9 or more
   * - ``tick_drain_cycles``, ``spike_drain_cycles``
     - ``pipeline``
     - cycles from a lone tick, and from a spike with a tick on its edge, to the first drained
       word of its lane
   * - ``first_write_latency_cycles``
     - ``pipeline``
     - largest number of cycles from E0 to the first accumulator write over the sixteen spikes of
       the first-write probe; must be 10 or less
   * - ``first_write_latency_min_cycles``, ``first_write_latency_max_cycles``
     - ``pipeline``
     - smallest and largest of the same sixteen latencies
   * - ``bank_same_word_updates_per_cycle``
     - ``pipeline``
     - lowest over the eight rows of the same-word probe of the writes per edge, from the first
       write to the last; must be 1.0
   * - ``bist_cycles``
     - ``bist``
     - cycles from the start write's acceptance to the return of the first ``STATUS`` read that
       shows ``bist_done``; must be under 20,000

The window of ``events_per_cycle`` counts events when their spike is accepted. The block can hold
only a few rows and some queue entries at the window's end, against about 28,000 events in the
window, so the figure is within about 1% of the rate at which events reach the accumulators.
``bist_cycles`` includes the latency of the polling read, so it is an upper bound.

Results
-------

Release 1.5: the sign-off of ``so-eb3b0a5`` passed the twelve runs on the RTL (the bench's 15
items), their gate simulation on the synthesis and final netlists of both levels (24 of 24), at
both grades; coverage was 100% of lines and branches at both levels, and the mutants were caught
at 90% and 100% (partition) and 96.7% and 95% (top). The power runs of the 150 MHz configurations
ran the workload at 6.666 ns; the events per cycle come from the bench's run, which counts cycles.

Release 1.4: ``make eco-bench`` made the twelve runs of eco/design.json in Verilator on the patched
sources (build/eco/src) in 17 s together, and every run passed with every transcript agreeing with
the patched reference model. The sign-off of release 1.4 (``so-3cd1510``) passed its bench (the
same twelve runs) and its gate simulation of all twelve on the resynthesised and on the ECO netlist
(24 of 24). The rest of this section is release 1.3's and earlier.

Run ``tb3`` made the twelve runs in Verilator with ``tb/run_bench.py --build build/tb3 --jobs 2``
on the RTL of commit a49823a, with the memory models of this plan. Run ``tb3-four-state`` made them in
the four-state simulator from the same file list, from its unknown start, and the two random-start
runs from a two-state random start of ``acamar_dls`` drawn with their seed. Every run passed in
both, and every transcript of both agrees with the reference model.

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator
     - Cycles
     - Seconds
     - Four-state simulator
     - Cycles
     - Seconds
   * - ``workload``, seed 1
     - pass
     - 13,720
     - 0.2
     - pass
     - 13,720
     - 1.2
   * - ``pipeline``, seed 2
     - pass
     - 42,848
     - 0.5
     - pass
     - 42,848
     - 1.2
   * - ``config``, seed 3
     - pass
     - 26,223
     - 0.3
     - pass
     - 26,222
     - 0.6
   * - ``feedback``, seed 4
     - pass
     - 20,920
     - 0.2
     - pass
     - 20,928
     - 0.5
   * - ``saturation``, seed 5
     - pass
     - 11,762
     - 0.1
     - pass
     - 11,747
     - 0.4
   * - ``ticks``, seed 6
     - pass
     - 10,893
     - 0.1
     - pass
     - 10,906
     - 0.8
   * - ``reset``, seed 7
     - pass
     - 43,258
     - 0.5
     - pass
     - 44,645
     - 1.9
   * - ``bist``, seed 8
     - pass
     - 103,137
     - 1.4
     - pass
     - 103,137
     - 5.6
   * - ``bist_traffic``, seed 9
     - pass
     - 29,509
     - 0.4
     - pass
     - 29,509
     - 1.5
   * - ``random``, seed 10
     - pass
     - 43,282
     - 0.6
     - pass
     - 41,408
     - 1.9
   * - ``reset``, seed 11, random start
     - pass
     - 43,858
     - 0.5
     - pass
     - 43,174
     - 5.6
   * - ``random``, seed 12, random start
     - pass
     - 41,568
     - 0.6
     - pass
     - 48,966
     - 7.3

The twelve runs took 5.3 s together in Verilator (7.5 s in a later repeat under other load),
and the build 63 s on two threads. The four-state simulator's seconds are those of each whole call,
which also compiles the testbench, from the simulator's cache after the first call. The figures of
run ``tb3`` are ``events_per_cycle`` 3.446 over 8,192 cycles (window 27,850.229 to 86,357.493 ns)
and ``cycles`` 13,720 from ``workload``; ``bank_events_per_cycle`` 0.977, ``peak_events_per_cycle``
4.000, ``tick_drain_cycles`` 8 and ``spike_drain_cycles`` 14 from ``pipeline``; and ``bist_cycles``
3,534 from ``bist``. The four-state simulator gave the same figures, but for ``cycles`` in eight
runs. Several calls of the testbench take two random draws as arguments, for example a lane and a
data word, and the language leaves the order in which arguments are evaluated open, so the two
simulators build different random data from the same seed. Both sets of runs pass and agree with the
reference model, but they are not the same stimulus.

The four runs that read the BIST pattern (``reset`` with seeds 7 and 11, ``bist`` and
``bist_traffic``) also passed with ``+no_faults`` on the kit's memory models (run ``tb3-kit``),
and their transcripts agree with the reference model.

Against run ``tb2`` of the earlier testbench, the reads of the BIST pattern and the sixteen empty
drains at the start of ``random`` add about 16,400 cycles over six runs, 9,800 of them in the
``bist`` run, which reads back all 256 words of both synapse memories once. The other six runs
kept their cycle counts.

The probes of the pipeline came after run ``tb3``. With them, on the same RTL, the ``pipeline`` run
with seed 2 passes in Verilator and in the four-state simulator, and its transcript agrees with the
reference model in both. It takes 45,952 cycles instead of 42,848. Its stimulus up to the probes
and its earlier figures are unchanged, and so are the other eleven runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Verilator
     - Four-state simulator
   * - ``first_write_latency_cycles`` (min, max)
     - 10 (10, 10)
     - 10 (10, 10)
   * - ``bank_same_word_updates_per_cycle``
     - 1.000
     - 1.000

Every one of the sixteen spikes is written at E10, at each bank and with each delay, which meets
the specification's limit of 10 cycles with no margin, as its pipeline table has it. Each row of
the same-word probe was written on twelve consecutive edges with every partial sum right.

The testbench of run ``tb3`` also passed all ten fixed runs from an all-ones start and from
Verilator's random starts drawn with seeds 4 and 10 (run ``tb3-starts``), and every transcript
agrees with the reference model. The earlier testbench had also passed them, with the RTL's
assertions turned off at run time (``+verilator+noassert``), from seeds 3, 5, 6 and 7. With the
assertions on, the start drawn with seed 3 stopped every run at the first clock edge, on the
assertion ``marker_alone`` of ``ring_input`` in partition 1, while ``rst_n`` was low. The block's
outputs are not wrong there, since reset has not acted yet, so this is a matter for the assertion's
own reset condition in the RTL.

Sign-off
--------

Run ``tb3_top`` is ``signoff run signoff/acamar_dls.toml --only lock,design,bench,coverage,mutants
-j 2``, and run ``tb3_ring`` is ``signoff run signoff/dls_ring.toml --only lock,design,bench,mutants
-j 2``, both with the testbench of this plan on the RTL of commit a49823a. The partition is tested
in place, as the four instances of ``acamar_dls_tb.dut``, and its mutants are put into
``u_ring_0``. Every check that ran passed:

.. list-table::
   :header-rows: 1

   * - Check
     - ``tb3_top``
     - ``tb3_ring``
   * - bench
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - coverage
     - lines 100 % (714 of 714), branches 100 % (337 of 337)
     - not run
   * - mutants, all
     - 29 of 30 caught (96.7 %, bar 85 %); 20 more were set aside by rule and redrawn
     - 27 of 30 caught (90 %, bar 85 %)
   * - mutants, control
     - 18 of 20 caught (90 %, bar 70 %)
     - 19 of 20 caught (95 %, bar 70 %)

Both draws are those of the earlier sign-off runs of both levels, and the reads of the BIST pattern
changed no verdict in them: none of the drawn mutants changes the pattern that the synapse
memories keep (section Known survivors). The earlier run ``tb2_top``, on the RTL of commit 691c6a5,
gave the same results at the top level, but for coverage (716 lines and 341 branches).

With the probes of the pipeline, these checks pass on the same RTL, each run with ``-j 3``:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``signoff run signoff/acamar_dls.toml --only bench,coverage``
     - 12 of 12 runs pass; lines 100 % (714 of 714), branches 100 % (337 of 337)
   * - ``signoff run signoff/dls_ring.toml --only bench``
     - 12 of 12 runs pass
   * - ``signoff run signoff/acamar_dls.toml --only gatesim``
     - 24 of 24 items pass: every run on the synthesis netlist and on the final netlist, from three
       random starts and from all ones, with the probes at 10 cycles and 1.000 in every
       ``pipeline`` run

The sign-off command reads the new figures as ``bench_first_write_latency_cycles`` 10 and
``bench_bank_same_word_updates_per_cycle`` 1. The mutants were not run again. The probes come after
all earlier stimulus of ``pipeline`` and only add checks, so a mutant that a run caught before is
still caught.

Against the RTL of commit 8ae6a21, six mutants of the same draw survived the plan's earlier
testbench. Three of them are now caught:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Mutant
     - Test that catches it
     - Run
   * - ``dls_link_in.sv`` line 170, ``in_opcode_q == OPCODE_WRITE`` stuck at 1 in the start decode
     - ``CONTROL`` reads with bit 8 set behind a stalled return link: the read is taken as a start
       write on its way, so the tick and the feedback wait as long as the link stalls
     - ``config``
   * - ``ring_queue.sv`` line 72, ``write1_valid`` stuck at 1 in the entry write of
       ``u_ring_3.u_queue_3`` (in the entry write for the last index only, as Yosys unrolls the
       loop)
     - hot banks: a queue at its full depth while lane 1 carries events for other banks, at each
       write position in turn
     - ``pipeline``
   * - ``dls_march.sv`` line 204, the clear of the result at the start stuck at 0 in
       ``u_ring_1.u_bist.u_march_3``
     - the stuck-cell runs: the run after the fault in macro 10 keeps bit 10 set
     - ``bist``

The other three are the known survivors below.

Known survivors
~~~~~~~~~~~~~~~

No test at the ports can catch the seven mutants below, because none changes any output of the
block under the protocol that the block's own top level follows.

Three survive in the top level's draw. Each was also put into a copy of the RTL in every instance
of its module, and the twelve runs of the earlier testbench passed (run ``tb2-mutants``).

* ``dls_march.sv`` line 71: the enable of the engine's clock gate stuck at 1. The engine then
  runs while idle, and in the idle phase every register loads the value it holds: the phase
  stays idle, the macro enables are computed as zero, the compare pipeline shifts zeros, and done
  and fail keep their values. Only the clock power changes.
* ``dls_march.sv`` line 148: ``second_q`` never reset. The engine loads ``second_q`` with 0 in
  its settle phase, which every run passes through before the run phase, the only phase that
  reads it, and a reset always returns the engine to idle. The ``reset`` run starts a BIST right
  after the power-up reset (from a random start in the seed 11 run) and right after a reset in
  mid-BIST; both pass with the mutant, as they must.
* ``ring_bank.sv`` line 106: ``!bist_run`` stuck at 1 in the bank's running condition. During
  BIST the bank would issue an event if one stood at its queue head, but the top starts BIST only
  with every credit home, so the queue and the input register are empty, and it holds spikes at
  its input until ``bist_done``. The read enable is also held off by ``bist_run``. No stimulus at
  the top's ports can place an event in a bank during BIST, and the partition has no bench of its
  own that could break the protocol.

Four survive in the partition's draw. The copies named below are those of run ``tb3-mutants``
(section Checking the checks).

* ``dls_march.sv`` line 106, in the engine of bank 3: the pattern bit that the settle phase sets
  is inverted. The engine then writes and expects the complement in every element, so the march
  still passes and still finds every stuck cell that the memory models can set, and it leaves
  0x5555 instead of 0xAAAA in the bank's words. The partition then clears all 256 words of every
  bank before it raises ``bist_done`` (Acamar-DLS interface, section Partition ``dls_ring``), so
  the pattern never reaches an accumulator or a drain. The interface gives the pattern only for
  the synapse memories, whose engines are the top's. There the reads of the pattern catch the
  same change: a copy with the bit inverted in the engines of both synapse memories fails the
  ``reset``, ``bist`` and ``bist_traffic`` runs and the seed 11 run, on reads that return 0x5555.
  A copy with it inverted in all 16 bank engines passes the twelve runs.
* ``ring_bank.sv`` line 134, in bank 0: bit 3 of the address inverted in the compare that finds the
  last clear write, so that it matches word 0xF7 instead of 0xFF. The bank still clears all 256
  words, since its clear counter stops on a compare of its own that the mutant leaves alone. Only
  the end of the bank's busy flag, and after reset its first credits, come 8 cycles early, while the
  clears of words 0xFA to 0xFF are still being issued. An event or a tick marker in the bank in
  those cycles would be lost or would spoil the drain, but none can arrive. After reset the top
  becomes ready only when it holds every credit of every bank, and the other three banks of the
  partition return theirs at the usual time. After BIST the partition raises ``bist_done`` only when
  all four banks are clear, and the top then clears the key table before its own ``bist_done``. A
  clear that really skipped words 0xF8 to 0xFF (slot 15, words 8 to 15) would be caught: after every
  reset and every BIST, the ``reset`` run drains all 16 slots before any event can reach slot 15,
  and the ``random`` run drains them before any traffic, both from random starts in the seed 11 and
  12 runs. A copy whose bank clear stops at word 0xF7 fails both, on neurons of words 8 to 15 in
  slot 15. A copy with the mutant in all 16 banks passes the twelve runs, with ``rtin_ready`` rising
  269 cycles after the release of reset instead of 277, within the interface's limit.
* ``ring_bank.sv`` line 106, in bank 2: the mutant of the top level's list above, in another bank.
* ``ring_bank.sv`` line 94, in bank 3: ``p1_kind_q != NO_OPERATION`` stuck at 1 in the enable of
  the bank's clock gate, so the bank clock never stops. While the bank is idle, its operation
  registers load "no operation" again, the address, weight and read registers load values that
  nothing uses without an operation, the forwarding registers move only on a write, and the
  macro sees clock edges with its enables low. Only the clock power changes. A copy with the
  enable tied high in all 16 banks passes the twelve runs.

Release 1.6 changed ``dls_march.sv`` (the engine's address width), so both partition draws are
new; the lines of ``dls_march.sv`` below are four higher than in the lists above. In the sign-off
runs of release 1.6 (``so-ed595d9``; the incremental build gave the same draws) the partition's
draw leaves four survivors, 26 of 30 caught (86.7%, bar 85%): the pattern bit of the settle phase
(line 110, bank 3's engine), bit 3 of the last clear write's compare (``ring_bank.sv`` line 134,
bank 0) and ``!bist_run`` stuck at 1 (``ring_bank.sv`` line 106, bank 2), all three above, and one
new one, which the ``bist_descending`` test now catches:

* ``dls_march.sv`` line 85, in bank 3's engine: bit 0 of the address inverted in the compare with
  the first address, which ends a descending March C- element. The descending elements then stop
  at word 1 and leave word 0 out. The ascending elements still read word 0 for both values, so
  every stuck cell and every cell that cannot fall that is there from the start is still found.
  The bank is cleared after the march and its engine ends four cycles early, while the top waits
  for the synapse memories' engines, so nothing else reaches the ports. The ``bist_descending``
  test puts a coupling fault from a word above into word 0 from the start write, and arms a cell
  that cannot fall in word 0 after the ascending elements have passed it. Bank 3 of each partition
  (macros 6, 10, 14 and 18) then ends both runs with no fail bit where one is expected (section
  The ``bist_descending`` test). In the release 1.7 sign-off run (``so-014bb48``) the
  partition's draw, the same as release 1.6's, catches 27 of 30 (90.0%) at both grades, leaving the
  three survivors above. With the coupling runs the 150 MHz draw is again the same and catches 27
  of 30 (90.0%, run ``mut_ring150``, against ``mut_ring150_before`` on the testbench without them),
  with 20 of 20 in control logic. The mutant's ``bist_traffic`` run now first fails on the coupling
  fault (``coupling fault from word 138 into word 0 of macro 6, bit 27: fail bits 00000, expected
  00040``), so its catch no longer depends on the march's schedule.

The top's draws, of Acamar-DLS and of Acamar-DLS-2K, leave only the mutants of the top level's list
above (96.7% and 95%, and 96.7% and 90% on the derivative, whose control draw also leaves
``second_q``'s lost reset, line 152).

The clock gates that release 1.2 adds to holding registers leave the list unchanged. In the clean
sign-off run of the release RTL the partition's draw again leaves the three partition mutants above
that its draw reaches (lines 134 and 106 of ``ring_bank.sv`` and line 106 of ``dls_march.sv``),
and the top's draw the three above. One new mutant, bit 2 of ``write_index_q`` stuck at 0 in the
gate enable of queue entry 11, is proved equivalent by the sign-off: entry 11 is 1011 in binary, so
that bit is compared with 0 anyway. The new gates' registers have no hold multiplexer, so a gate
that opens too often loads a wrong value and the drain checks catch it. The older gates of the
banks and march engines keep their registers' hold logic, so a mutant that only opens them more
often (such as the line 71 mutant above) changes nothing but power. A testbench check on those
gates' enable duty, or a bound on the workload power, would catch it; the testbench has neither.

From release 1.3 the partition's description names ``u_ring_1``, the copy with the most traffic,
so its coverage and mutants are counted on that copy. In the clean sign-off run ``so-b6f920a`` the
partition's coverage is 100% of 310 lines and 121 branches, and its draw leaves the same three
partition mutants (lines 134 and 106 of ``ring_bank.sv`` and line 106 of ``dls_march.sv``); the
top's draw leaves line 71 and line 148 of ``dls_march.sv`` and line 106 of ``ring_bank.sv``.

With the reset synchronizer built of kit cells (RTL of commit 3f57330), the partition's draw also
left ``dls_reset_sync.sv`` line 29 alive: ``test_mode`` stuck at 0 in the partition's own stage, so
that its bypass is lost. The partition then leaves reset one edge later with ``test_mode`` high,
which the one reset with ``test_mode`` high did not notice. The bypass check at the end of the
``reset`` run now catches it (mutant 7 of the partition's draw, caught by ``reset`` with seed 7),
and it is no longer a survivor. A copy of the RTL whose partition ties the stage's ``test_mode``
low fails both ``reset`` runs with ``rtin_ready`` 2 edges earlier instead of 3 (277 and 275
edges).

Reference model and transcript
------------------------------

``model/dls_ref.py`` is the reference model in Python, exact for the order rules: row order within
a spike, packet order on the link, ticks ordered with packets, and saturation at every add. Every
run prints a transcript (see the testbench's README), and ``model/check_transcript.py`` replays
it through the model and compares every drained word and every memory and ``CONTROL`` read with
it. It also checks the testbench's own classification of each tick (counted, lost or ignored), and
takes the expected BIST fail bits from the transcript (``@X``). A drained word or a compared response
bit that the simulator shows as unknown is a mismatch.
The two models were written apart, from the same document, so a shared misreading is the risk
that this cross-check cannot remove.

Checking the checks
-------------------

The testbench was run against a behavioral stand-in of the block, not kept in the repository,
with ten faults put in one at a time: no saturation, events stamped with the latest timestep, a
tick ordered ahead of the packet on its edge, no key table clear after reset, no accumulator clear
after BIST, feedback that wraps from 15 to 0, drain words in reverse order, one undefined opcode
that does not set ``bad_opcode``, ticks dropped during BIST, and input that stops for good after 40
ticks. Every fault failed at least one run. The transcript check was fed a run log with one
drained bit flipped, one with a tick removed, one without its end line and one without a
transcript, and failed on each. It also failed on a log whose compared read response had an
unknown digit.

The checks added with the memory models and the directed runs were seen to fail on copies of the
RTL with one change each, built with ``tb/run_bench.py --rtl`` (run ``tb2-mutants``, not kept in
the repository):

.. list-table::
   :header-rows: 1

   * - Change in the copy
     - Failed check
   * - the start decode of ``dls_link_in`` ignores the opcode
     - ``config``: tick and feedback wait behind stalled ``CONTROL`` reads
   * - ``write1_valid`` stuck at 1 in the entry write of one index of one queue, for each of the
       13 indices of three queues in turn (with ``+verilator+noassert``, from an all-ones start)
     - ``pipeline``: drained values of the hot-bank rounds
   * - the result of one march engine not cleared at start
     - ``bist``: fail bits of the run after a fault
   * - a march engine that raises ``BIST_EN`` one cycle late, with its first operation one cycle
       after it
     - the memory model: operation in the cycle after a ``BIST_EN`` change
   * - the second forwarding register of every bank never hit (with ``+verilator+noassert``)
     - drained values in nine of the twelve runs

The reads of the BIST pattern and the empty drains at the start of ``random`` were seen to fail,
and the partition's survivors to pass, on copies made the same way for run ``tb3-mutants`` (RTL of
commit a49823a, twelve runs each, not kept in the repository):

.. list-table::
   :header-rows: 1

   * - Change in the copy
     - Result
   * - the settle phase sets the pattern bit to 1 in the engines of both synapse memories
     - ``reset`` (seeds 7 and 11), ``bist`` and ``bist_traffic`` fail on synapse reads of 0x5555
       where 0xAAAA is expected, and the transcript check fails on the same responses
   * - the same in the 16 bank engines only
     - all twelve runs pass
   * - the bank clear stops at word 0xF7, both in its counter and in its last-write compare
     - the two random-start runs fail on drained values of slot 15, words 8 to 15: seed 12 in the
       empty drains before any traffic, seed 11 after the first BIST (-21,846, the march's 0xAAAA).
       The ``random`` run from zero contents passes
   * - bit 3 of the address inverted in the last-write compare of all 16 banks
     - all twelve runs pass
   * - the enable of the clock gate of all 16 banks tied high
     - all twelve runs pass

The probes were seen to fail with their limits set below the measured figures by plusarg, and on
copies of the RTL made with ``tb/run_bench.py --rtl`` (``pipeline`` with seed 2, RTL of commit
a49823a, not kept in the repository). The copies ran with ``+verilator+noassert``, so that only
the testbench judged them.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - ``+latency_limit=9``, RTL unchanged
     - fails on the first-write probe (10 cycles, above 9), in Verilator and in the four-state
       simulator
   * - ``+update_rate_limit=1.1``, RTL unchanged
     - fails on the same-word probe (1.000 updates a cycle, below 1.100)
   * - the queue never passes an event straight from the bus to its bank (bypass off)
     - fails on the first-write probe alone, at 11 cycles. The drained values, the other figures
       and the transcript check still pass. The RTL's assertion ``latency_e7_e10`` passes too with
       the assertions on, since its condition needs the bypass
   * - a bank issues an event only when none entered its pipeline on the edge before
     - fails on ``bank_events_per_cycle`` (0.495) in the 16 banks and on the same-word probe: 12
       writes over 23 edges, 0.522 a cycle
   * - neither forwarding register ever hit
     - stops on drained values with 25 errors before the probes, whose word compare is not
       reached

Not covered
-----------

* Faults other than one stuck cell, one cell that cannot fall or one coupling fault a run. The
  memory models give no rising transition, address-decoder or other coupling faults (a victim set
  to 0, inverted, or coupled to a state), and no fault in two macros at once. The 512x64 and 2P
  models take the falling transition fault, the 1P 256-word models do not. The testbench sets the
  coupling fault only in the banks, with the victim in word 0. Only ``bist_descending`` arms a
  fault during a march, and its cell that cannot fall depends on the march's schedule from the
  start write, which it takes from an idle block.
* On Acamar-DLS-2K, the moment at which an engine finds a fault, and whether the configuration
  write of the stalled-crossbar rounds really met a waiting feedback update. The RTL's assertions
  cover the interlock.
* Credits counted exactly. ``ev_credit`` is inside the block, so a bank that loses a few credits
  but keeps enough to cover its credit loop still reaches the rate that ``pipeline`` requires. A
  spike after reset also comes too late to meet the first credits, because its row needs its
  synapse and key writes first.
* The latency to the first accumulator write with other traffic in flight, which the
  specification does not bound, and the probes on the kit's memory models, which report no writes.
* Random start states beyond the two drawn by the random-start runs. Each run starts from one
  drawn state, and the netlist runs from random starts add a few more.
* Scan. ``scan_en`` stays low and ``scan_out`` is not checked. ``test_mode`` rises only around two
  resets in the ``reset`` run, where the specification says that it bypasses the reset
  synchronizer, and the interface leaves the block's function with it high unstated.
* Tick overflow outside BIST, where the pending count depends on timing that the specification
  leaves open.
* The unnamed bits of ``CONTROL`` and ``STATUS``.
* The macros' timing. The memory models check the ``BIST_EN`` rule in clock cycles and return
  read data at the edge, and the equality with the kit's models was shown on the twelve runs only.
