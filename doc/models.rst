Protocol models
===============

Two Murphi models check the ordering, credit and pipeline rules of Acamar-DLS. The message model
(``model/dls_messages.m``) holds the top level and one partition as units that exchange messages.
The bank pipeline model (``model/dls_bank_pipeline.m``) holds one bank cycle by cycle, from the
partition input register to the write port. Both are checked by explicit state search with
``rumur``, and both check the same four properties: ownership, data, order and deadlock.

Each model keeps a reference beside the design. The reference adds every event to its accumulator
in the order that the Acamar-DLS interface requires (section Events and slots), with
saturation, and takes a copy of the slot when the tick takes effect. A drained value must equal
that copy.

Running the models
------------------

``make model`` generates a checker for each run below, compiles it with ``-O2 -mcx16`` and runs it
on two threads with a limit of 300 s. It fails on any error, on a run that is not seen to finish
with no error, and on a run over the limit. The checkers, their logs and the generated sources go
to ``build/model/``. The figures are from one ``make model`` run, which took 3 min 30 s in all.
``make model`` first runs ``make model-ref``, the reference model's worked cases of both products
(section Acamar-DLS-2K), which take under a second.

.. list-table::
   :header-rows: 1

   * - Run
     - Model
     - Settings changed from the file
     - States
     - Time
   * - ``messages_traffic``
     - message
     - no configuration, feedback or BIST
     - 332,506
     - 4 s
   * - ``messages_bist``
     - message
     - no configuration, two ticks
     - 2,962,914
     - 51 s
   * - ``messages_config``
     - message
     - one tick, no BIST
     - 2,429,427
     - 32 s
   * - ``pipeline``
     - bank pipeline
     - none
     - 2,132,483
     - 104 s

``make model-faults`` seeds one fault at a time (section Seeded faults) and passes only when each
run fails on the check that is expected to catch it. These runs use one thread, so that each finds
the same first error every time. The 26 runs took 2 min 54 s.

Message model
-------------

The message model holds the input register, expansion, the crossbar buffer with its credit
counters, the timestep counter with its pending ticks, the feedback update, the return link and
the BIST controller at the top, and the bank queues, read-modify-write stages, accumulators,
drain and BIST engines of one partition. Every step is atomic, and the model lets the steps of the
units interleave in every order. A unit that receives a message that its state does not expect
stops the search with an error.

.. list-table:: Messages
   :header-rows: 1

   * - Message
     - From, to
     - Error when
   * - spike
     - router, top
     - never (held at the input during BIST)
   * - configuration (delay write, key table write, delay read)
     - router, top
     - never (held at the input during BIST)
   * - tick
     - neuron core, top
     - never (ignored before the clear after reset ends)
   * - event
     - crossbar, bank
     - the bank is clearing or under BIST, or its queue is full
   * - tick marker
     - crossbar, every bank of the partition
     - the bank is clearing or under BIST, or its queue is full
   * - credit
     - bank, crossbar
     - the crossbar already holds every credit of the bank
   * - drain
     - partition, neuron core
     - no tick is waiting for it, or its slot or values differ from the reference
   * - feedback
     - neuron core, top
     - never (held during BIST)
   * - BIST start
     - top, partition
     - a bank has an event or marker queued, a sum in flight, or a drain running

The model is sized so that every pair of requests in the Acamar-DLS interface (section Where
requests meet) can meet.

.. list-table:: Size of the message model
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - partitions, banks
     - 4, 4 each
     - 1, 2
   * - neurons
     - 512
     - 2, one in each bank
   * - slots, delays
     - 16, 0 to 15
     - 2, 0 and 1
   * - accumulator range
     - -32,768 to 32,767
     - -2 to 2
   * - queue depth (credits of each bank)
     - 8 to 24
     - 2
   * - crossbar buffer of the partition
     - 4
     - 2
   * - row
     - up to 1,023 synapses
     - one key, two synapses in one word (weights 2 and -1)
   * - start configurations
     - any
     - 8: the delay of each synapse, and whether synapse 1 hits neuron 0 or 1
   * - traffic of one run
     - unbounded
     - 2 spikes, 3 ticks, 1 configuration packet, 1 feedback, 1 BIST start

At the full size the search had explored 58 million states when it was stopped after 300 s, so
``make model`` checks the model in the three cuts listed above. The cuts leave out these combinations: a
configuration packet with a BIST start, a BIST start with three ticks, and a configuration packet
with more than one tick.

.. list-table:: Checks of the message model
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - no configuration write falls between the read and the write of a feedback; no functional
       write reaches a bank under BIST; a BIST start finds every bank empty; credits are conserved
       (credits at the top, credits on their way back and queue entries add up to the depth)
   * - data
     - every drained value equals the reference; the synapse memory and key table equal the
       reference, which applies configuration writes in link order and feedback once; a read
       returns the data that link order gives
   * - order
     - every event uses the timestep of its spike; events reach each bank in the order in which
       they left expansion; the partition's marker count equals the top's timestep; no
       configuration write goes ahead of the row read of an earlier spike
   * - deadlock
     - no state with work left has nothing enabled (the search reports a deadlock); from every
       state a state with no work left can be reached (liveness "every spike and tick completes")

The message model leaves out more than one partition (so lanes that drain at different times), the
two lanes and four synapses a cycle, rows longer than one word, more than one key, configuration
writes of weights and targets, two feedbacks in a row, a 16th pending tick, undefined opcodes,
register accesses during BIST, ``spike_en`` and ``feedback_en``, and a reset in mid-traffic. The
row is configured at reset, as if the first packets after the clear had written it. The bus from
the crossbar to a bank is one step, because it keeps its order and never stalls. The
march itself is one step that leaves the synapse memories zero, as March C- does.

Bank pipeline model
-------------------

The bank pipeline model holds one bank at each rising edge of ``clk``: the partition input
register (E7), the queue with its bypass, the read stage, ``rd_q``, the two forwarding registers,
the write port, the drain and clear sequences, the march, the credit return, and the top's credit
counter and BIST start. The top may put any event into either lane in any cycle in which it holds
the credits, or a marker, or a BIST start. The other banks of the partition are left open, so the
drain can start at any cycle after this bank's marker has reached the queue head.

.. list-table:: One event through the bank
   :header-rows: 1

   * - Edge
     - What happens
   * - E7
     - the input register takes up to two events, or a marker
   * - E8
     - port A samples the address of the queue head, or of lane 0 when the queue is empty (lane 1
       goes into the queue); the event leaves a credit in the owed count
   * - E9
     - ``rd_q`` takes the word; the bank pulses ``ev_credit`` from the owed count
   * - E10
     - port B writes the saturated sum of the newest matching forwarding register, or of
       ``rd_q``; the sum enters ``fwd1_q`` and the old ``fwd1_q`` moves to ``fwd2_q``; the top
       counts the credit

A read on the edge of a write to the same word marks ``rd_q`` undefined. Drain and clear go
through the same stages. A drain outputs the forwarded word at E10 and writes zero; a clear writes
zero and reads nothing.

.. list-table:: Size of the bank pipeline model
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - slots, words of a slot, halves of a word
     - 16, 16, 2
     - 2, 2, 2
   * - accumulator range, weights
     - 16 bits
     - -1 to 1, weights -1 and 1
   * - queue depth
     - 8 to 24
     - 3
   * - traffic of one run
     - unbounded
     - 3 events, 2 markers, 1 BIST start
   * - march
     - about 2,600 cycles
     - 2 cycles, leaving every word undefined

At a queue depth of 2 the credit loop never lets three operations follow each other into the
pipeline, so the second forwarding register and the lane order into the queue were never used, and
two seeded faults passed. Depth 3 is the smallest at which they collide.

.. list-table:: Checks of the bank pipeline model
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - no functional access while the march owns the ports; a BIST start finds the stages, the
       queue and the input register empty; at most one credit pulse a cycle; credits are
       conserved; no credit of an event still in the pipeline has reached the top; every credit
       home means an empty pipeline
   * - data
     - every drained word equals the reference; the accumulators equal the reference whenever the
       bank is quiet; a valid forwarding register holds the word in the macro; no sum or drain
       uses data read on the edge of a write to the same word
   * - order
     - events reach the accumulators in the order sent; each drain is of the marker's slot
   * - deadlock
     - from every state a state with every event applied, every marker drained and every credit
       home can be reached (liveness "every event and marker completes"); a clock edge is always
       enabled, so this is the only deadlock check of this model

The bank pipeline model leaves out the other banks and partitions, the crossbar, the timing of
``MEN`` and ``BIST_EN`` around the march, the march data, a reset in mid-traffic, scan, and runs
of more than three events.

Rules decided for the models
----------------------------

The models hold these rules, which the specification and the Acamar-DLS interface leave open.
The testbench can take each as a directed run (section Directed runs).

#. Each accepted packet carries the number of ticks ordered before it. Its events wait until that
   many ticks have taken effect, and a tick takes effect only when no spike or BIST start ordered
   before it is still in the input register or in expansion.
#. A BIST start write is ordered with ticks as a spike is. Ticks ahead of it take effect and drain
   before the march starts. Ticks after it stay pending until ``bist_done``.
#. A partition gets a tick's marker once its crossbar buffer is empty and each of its four banks
   has a credit, and the tick takes effect when all four partitions have its marker. A tick does
   not wait for a drain: its marker waits in each bank queue behind earlier events and markers,
   so up to ``EVENT_QUEUE_DEPTH`` ticks that have taken effect can wait for earlier drains. The
   message model is narrower than the RTL here, since it also holds a tick back until the
   partition's drain has ended; the bank pipeline model, which sends a marker on any credit,
   covers several markers in one queue.
#. Expansion reads a synapse word once, so both halves of a row word see one version of a delay.
#. A configuration write to a synapse memory waits while a feedback update is between its read
   and its write, and until the rows of all earlier spikes have been read. Feedback accepted before
   a BIST start completes before the march.
#. A spike or memory access behind a BIST start waits in the input register. It keeps the tick
   count of the edge on which it was accepted.
#. An event takes the bypass only when the queue of its bank is empty. A queued marker therefore
   blocks the bypass.
#. A bank keeps a count of credits owed and pulses ``ev_credit[b]`` from that count, once a
   cycle, from a register. An event owes its credit at E8, so the top counts it at E10 at the
   earliest, on the edge of the event's write. The message model relies on this latency.
#. The marker stays at the queue head until the last clear of the drain is written. It then
   leaves the queue and owes its credit, and the events behind it issue from the next edge.
#. A bank is ready to drain as soon as its marker reaches the queue head, while events ahead of it
   may still be in E9 and E10. The drain reads their sums through forwarding.
#. The forwarding registers take every write (sum, drain or clear), the newest matching register
   wins, and both are invalidated at BIST start.
#. After reset a bank clears every word through the pipeline and owes its credits once the last
   clear is written. After the march it clears the same way and ends BIST after the last clear.
#. The top raises ``bist_start`` only while its counters hold every credit, and the bank acts on
   it on the next edge. The top sees its credits and the BIST handshake, and nothing of the clear
   after reset.

Counterexamples
---------------

The first run of the message model at full size found a deadlock. A BIST start write
was accepted, a tick arrived on a later edge, and the tick took effect before the top had taken
the write from its input register. The BIST then waited for the timestep of its own acceptance,
which had already passed, and never started. Rules 1 and 2 were changed so that a tick waits for a
BIST start ordered ahead of it. Seeded fault 11 of the message model puts the old rule back and
finds the same deadlock in 20 steps.

The pipeline model first ran at a queue depth of 2, where faults 2 and 10 of the pipeline model
passed. This was a gap in the model and not in the design, and the model now runs at depth 3.

Fault 9 of the pipeline model (forwarding registers kept at BIST start) passed until the check
that a valid forwarding register holds the word in the macro was added. No drained value goes
wrong with that fault, because the clear after the march writes both registers before any event
reads. The invalidation is kept as the specification states it.

Seeded faults
-------------

Each fault was run by ``make model-faults``. The steps are those of the counterexample that the
checker printed, counting the start state.

.. list-table:: Faults seeded in the message model
   :header-rows: 1

   * - Fault
     - Change
     - Caught by
     - Steps
   * - 1
     - a bypassed event returns no credit
     - credits are conserved
     - 9
   * - 1, without the credit check
     - the same
     - deadlock, after two bypassed events to bank 0
     - 25
   * - 2
     - a marker leaves without a credit of every bank and takes none
     - marker reaches a bank that is still clearing
     - 5
   * - 3
     - a tick takes effect during a row of its own timestep
     - event uses another timestep than its spike's
     - 8
   * - 4
     - a configuration write does not wait for a feedback update
     - configuration write between the read and the write of a feedback
     - 6
   * - 5
     - BIST starts without every credit home
     - BIST start reaches a bank with work in flight
     - 5
   * - 6
     - a bank returns the marker's credit when the marker arrives
     - credits are conserved
     - 9
   * - 7
     - the crossbar holds every credit after reset
     - credits are conserved
     - 2
   * - 7, without the credit check
     - the same
     - credit beyond the queue depth
     - 3
   * - 8
     - an event bypasses a queue that holds only a marker
     - drained value differs from the reference
     - 17
   * - 9
     - a tick does not wait for a spike accepted ahead of it
     - event uses another timestep than its spike's
     - 8
   * - 10
     - a configuration write goes ahead of an earlier row read
     - configuration write ahead of an earlier row read
     - 6
   * - 11
     - a tick does not wait for a BIST start accepted ahead of it
     - deadlock
     - 20

.. list-table:: Faults seeded in the bank pipeline model
   :header-rows: 1

   * - Fault
     - Change
     - Caught by
     - Steps
   * - 1
     - a bypassed event returns no credit
     - credits are conserved
     - 11
   * - 1, without the credit checks
     - the same, at depth 2 with two events and one marker
     - liveness, every event and marker completes
     - 12
   * - 2
     - one forwarding register
     - forwarding mux selects data read on the edge of a write to the same word
     - 15
   * - 3
     - the older forwarding register wins
     - accumulators follow the reference when the bank is quiet
     - 14
   * - 4
     - the drain takes ``rd_q`` without forwarding
     - drain takes data read on the edge of a write to the same word
     - 16
   * - 5
     - an event behind the marker issues while the bank waits for its drain
     - drained word differs from the reference
     - 17
   * - 6
     - an event's credit pulses on its E8 edge, past the owed count
     - no credit of an event in the pipeline has reached the top
     - 12
   * - 7
     - the top starts BIST without every credit home
     - BIST start reaches a bank with work in flight
     - 3
   * - 8
     - the bank owes its credits from reset, before the clear ends
     - credits are conserved
     - 1
   * - 8, without the credit checks
     - the same
     - event or marker reaches a bank that clears or is under BIST
     - 5
   * - 9
     - the forwarding registers are kept at BIST start
     - forwarding registers hold the word in the macro
     - 15
   * - 10
     - two events of one cycle enter the queue lane 1 first
     - events reach the accumulator out of order
     - 18
   * - 11
     - the bypass goes ahead of the queue head
     - events reach the accumulator out of order
     - 15

Directed runs
-------------

These runs come from the rules and counterexamples above. Each names the fault that it would
catch.

#. Accept a BIST start write and raise ``tick`` on the same edge and on the next edge, with a row
   of delay-0 synapses in expansion. Both ticks stay pending until ``bist_done`` and then drain
   zero. A tick one edge before the write drains the row before the march (rules 1 and 2,
   message fault 11).
#. Raise ``tick`` on the edge that accepts a spike with delay 0. The spike's events are drained by
   that tick (rule 1, message fault 9).
#. Raise ``tick`` during a row of 64 synapses with delay 0. The whole row is in the drain of that
   tick (message fault 3).
#. After a tick, send a spike with delay 15 to a neuron whose slot T has events. The new event is
   not in the drain of slot T and appears 16 ticks later (rule 9, message fault 8, pipeline fault
   5).
#. Send more than ``EVENT_QUEUE_DEPTH`` uncontended events to one bank, then a tick and more
   events to it. Every event is drained and the credits come home (rule 8, message and pipeline
   fault 1).
#. Send three events to one bank so that they issue on consecutive cycles, the first and third to
   one word and the second to another. Fill the queue first, so that they leave it back to back
   (rule 11, pipeline faults 2 and 3). Repeat with the halves of one word.
#. Send events to word w of slot s one and two cycles before the marker of slot s reaches the
   queue head. The drain holds their sums (rule 10, pipeline fault 4).
#. Send two events to one bank in one cycle, once with its queue empty and once with it holding
   events, with weights that saturate (for example 32,767, then 1 and -1). Their order shows in
   the drain (pipeline faults 10 and 11).
#. Keep a bank's marker waiting for the other banks while events behind it arrive for the slot
   being drained. None of them is in the drain (rule 9, pipeline fault 5).
#. Send feedback and a configuration write to the same synapse word in the same cycle and in
   adjacent cycles. The write is kept and the feedback is applied once (rule 5, message fault 4).
#. Write a synapse delay right after a spike whose row holds it, and send a second spike right
   after the write. The first sees the old delay and the second the new one (rule 5, message
   fault 10).
#. Send a spike in the first cycle in which ``rtin_ready`` is high after reset. Its events wait
   for the credits and drain correctly (rule 12, message fault 7, pipeline fault 8).
#. Write the BIST start while events sit in the queues and a marker waits for a drain. The march
   starts only after every credit is home, and no bank has a sum in flight then (rule 13, message
   fault 5, pipeline fault 7).
#. End a drain while events wait behind its marker, and count the ``ev_credit`` pulses of that
   bank. Never two in one cycle, and every credit comes home (rules 8 and 9, pipeline fault 6).
#. Send ticks on consecutive edges while a drain is running. Each tick drains in order, and the
   pending count rises only while the bank queues have no free entry (rule 3).

Acamar-DLS-2K
-------------

The derivative changes the size of the synapse memories and the addresses that reach them, and the
two Murphi models hold neither. Their rules of order, credits and the feedback interlock are the
same in both products, so their results stand for Acamar-DLS-2K too. They do not hold the
derivative's held read word (``syn_hold_q``), its port grant rule or the queue of two read words
that it makes, so no state search covers them. They are left to the RTL's assertions and to a
testbench run with the crossbar stalled (Acamar-DLS specification, section Read path and the held
read word).

The reference model in Python (``model/dls_ref.py``) describes both products. ``DlsRef()`` is
Acamar-DLS as before, and ``DlsRef("acamar_dls_2k")`` is the derivative. The transcript check
takes the product as ``--product acamar_dls_2k`` and replays Acamar-DLS without it.

.. list-table:: What the reference model holds for each product
   :header-rows: 1

   * - Item
     - Acamar-DLS
     - Acamar-DLS-2K
   * - words of each synapse memory
     - 256
     - 512
   * - row base
     - key table entry bits [7:0], bit [19] stored only
     - bits [7:0] and bit [19] as bit 8
   * - word of synapse i of a row
     - (base + i/4) mod 256
     - (base + i/4) mod 512
   * - word address of targets 1 and 2
     - packet bits [31:24], bit [16] ignored and 0 in the return packet
     - bits [31:24] and bit [16] as bit 8, which the return packet carries
   * - bit [16] for targets 0 and 3
     - ignored, 0 in the return packet
     - ignored, 0 in the return packet
   * - feedback synapses
     - 0 to 1,023
     - 0 to 2,047
   * - register 0x04 ``PRODUCT``
     - reads 0, as every unused address
     - reads 1
   * - words that BIST leaves at 0xAAAA
     - 256 in each synapse memory
     - 512 in each synapse memory

The model is untimed, so it does not count BIST cycles. Where the products agree it is the same
model, and every result of Acamar-DLS is unchanged.

``make model-ref`` runs ``model/dls_ref_cases.py``, which drives the model through its packet,
tick and feedback calls and compares each result with a value worked out by hand from the
Acamar-DLS interface. It fails when any case differs. Each case also runs on Acamar-DLS, where the
same packets must give the base block's result.

.. list-table:: Worked cases of the reference model
   :header-rows: 1

   * - Case
     - Acamar-DLS-2K
     - Acamar-DLS
   * - row of 4 from base 300 (entry bits [7:0] 0x2C and bit [19]), words 44 and 300 written
       with different weights
     - word 300 is expanded
     - word 44 is expanded with the weights written last, because the writes to word 300 also
       reached word 44
   * - row of 12 from base 510, word 256 written with other weights
     - synapses 8 to 11 come from word 0, after words 510 and 511
     - base 254, synapses 8 to 11 from word 0
   * - row of 8 from base 255, words 0 and 256 written with different weights
     - synapses 4 to 7 come from word 256
     - synapses 4 to 7 come from word 0
   * - feedback later on synapse 1,500, delay 3 at words 375 and 119
     - delay 4 at word 375, word 119 keeps 3
     - the synapse is 476 (word 119), which reads 4 at both addresses
   * - read of lane 0 of word 300 of synapse memory 1, a key table read and a ``PRODUCT`` read with
       bit [16] set
     - ``382C01...`` with word 300's data, ``302C00...``, ``3C0400...`` with 1
     - ``382C00...`` with word 44's data, ``302C00...``, ``3C0400...`` with 0
   * - BIST start, then a read of the last word of each synapse memory
     - 0xAAAA at word 511
     - 0xAAAA at word 255

Each case was seen to fail on a copy of the model with one change: bit [19] ignored, the row
wrapped at 256, bit [16] left out of the address, ``PRODUCT`` reading 0, or the memories kept at
256 words. The copy that takes bit [19] on the base block as well passed, because the base block's
wrap at 256 makes that bit no different there.
