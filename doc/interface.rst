Acamar-DLS interface
====================

This document gives what you see at the ports and registers of ``acamar_dls`` and of its partition
``dls_ring``. It is complete enough to verify the block from. Every transfer on a valid/ready pair
takes place on a rising edge of ``clk`` at which both signals are high. A valid, once raised, stays
high with its data unchanged until the transfer. Every output of the block comes from a register.

The same interface serves Acamar-DLS-2K (top ``acamar_dls_2k``), the derivative whose two synapse
memories hold 512 words each instead of 256. It uses the same partition. Where the products
differ, the text and the tables name the product that each item applies to. An item that names no
product applies to both.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 150 MHz, or 140 MHz in the 140 MHz part
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously
   * - ``rtin_valid``, ``rtin_data``
     - in
     - 1, 40
     - packet from the chip router
   * - ``rtin_ready``
     - out
     - 1
     - the block accepts a packet on this edge
   * - ``rtout_valid``, ``rtout_data``
     - out
     - 1, 40
     - return packet (read response)
   * - ``rtout_ready``
     - in
     - 1
     - the router takes the return packet
   * - ``tick``
     - in
     - 1
     - timestep tick, one per cycle in which it is high
   * - ``fb_valid``, ``fb_synapse``, ``fb_later``
     - in
     - 1, 10, 1
     - post-spike feedback for one synapse, on Acamar-DLS
   * - ``fb_valid``, ``fb_synapse``, ``fb_later``
     - in
     - 1, 11, 1
     - post-spike feedback for one synapse, on Acamar-DLS-2K, where ``fb_synapse[10]`` is a new pin
   * - ``fb_ready``
     - out
     - 1
     - the block accepts the feedback on this edge
   * - ``dr_valid``
     - out
     - 4
     - drain lane p carries a word in this cycle
   * - ``dr_word``
     - out
     - 16
     - word index of lane p in bits [4p+3:4p]
   * - ``dr_data``
     - out
     - 512
     - accumulators of lane p in bits [128p+127:128p]
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains

In functional use you hold ``scan_en`` and ``test_mode`` low. ``scan_out`` is low in the RTL, where
the chains are not yet stitched.

Router packets
--------------

A packet has a 4-bit opcode in bits [39:36]. Bits that a format does not name are ignored on input
and zero on output.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Fields
     - Action
   * - 0x0
     - no operation
     - none
     - accepted and dropped
   * - 0x1
     - spike
     - key [7:0]
     - translates the key and expands its row
   * - 0x2
     - write
     - target [35:34], lane [33:32], address [31:24], data [15:0]
     - writes one 16-bit lane
   * - 0x3
     - read
     - target [35:34], lane [33:32], address [31:24]
     - returns one packet on the return link
   * - 0x4 to 0xF
     - undefined
     - none
     - accepted and dropped, and ``STATUS.bad_opcode`` is set

The return packet of a read has opcode 0x3, the request's target, lane and address in the same
bits, and the 16-bit data in bits [15:0]. Read responses leave in request order, one for each
read. While ``rtout_ready`` is low, a response waits, and later packets wait behind it at the
input.

On Acamar-DLS-2K, bit [16] of a write or read to target 1 or 2 is bit 8 of the word address, so
those targets take addresses 0 to 511, and the return packet of such a read carries bit [16] as it
was received. Acamar-DLS ignores bit [16] of every packet. Targets 0 and 3 ignore it on both
products, and every return packet other than a synapse read on Acamar-DLS-2K has bit [16] at 0.
For example, a read of lane 0 of word 300 of synapse memory 1 on Acamar-DLS-2K is ``382C010000``,
and its return packet is ``382C01`` followed by the data. Acamar-DLS reads word 44 for the same
packet and returns ``382C00`` followed by the data. A configuration stream written for Acamar-DLS
must have bit [16] at 0 in its synapse writes and reads before you send it to Acamar-DLS-2K, or
they reach the upper half.

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Memory
     - Lanes
   * - 0
     - key table (256 words of 32 bits)
     - lane 0 is bits [15:0], lane 1 is bits [31:16]; lanes 2 and 3 are not written and read as 0
   * - 1
     - synapse memory 0 (256 words of 64 bits on Acamar-DLS, 512 words on Acamar-DLS-2K)
     - lane k is bits [16k+15:16k]
   * - 2
     - synapse memory 1 (256 words of 64 bits on Acamar-DLS, 512 words on Acamar-DLS-2K)
     - lane k is bits [16k+15:16k]
   * - 3
     - registers (16 bits)
     - the lane is ignored

A write changes only its own 16 bits of the word. A read after a write to the same address returns
the new data, because packets take effect in link order.

Key table entry
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - row base, the synapse word address at which the row starts (its bits [7:0] on
       Acamar-DLS-2K)
   * - [17:8]
     - row length in synapses, 0 to 1,023
   * - [18]
     - valid
   * - [19]
     - Acamar-DLS: not used, stored and read back
   * - [19]
     - Acamar-DLS-2K: row base bit 8, so a row can start at any of the 512 words
   * - [31:20]
     - not used; stored and read back

A spike whose entry is not valid, or has length 0, gives no events. A translated spike (``spike_en``
high) whose entry is not valid also sets ``STATUS.invalid_key`` (from release 1.4); an entry with the
valid bit set and length 0 is an empty row and sets nothing.

A key table image written for Acamar-DLS that has bit 19 set in an entry moves that row by 256 words
on Acamar-DLS-2K. Clear bit 19 in such an image before you load it into Acamar-DLS-2K.

Synapse word
~~~~~~~~~~~~

A 64-bit synapse word holds two synapses, half 0 in bits [31:0] and half 1 in bits [63:32]. In
each half:

.. list-table::
   :header-rows: 1

   * - Bits of the half
     - Field
   * - [15:0]
     - weight, signed
   * - [24:16]
     - target neuron, 0 to 511
   * - [28:25]
     - delay in timesteps, 0 to 15
   * - [31:29]
     - not used; stored and read back

Synapse number i of a row (0 to length-1) lies at word address (base + i/4) mod W, in memory
(i/2) mod 2 and half i mod 2, where W is the number of words of a synapse memory. The row is
expanded in order of i, four synapses a cycle at most. A synapse is also named by its global number
s = 4 * address + 2 * memory + half, which is what ``fb_synapse`` carries.

.. list-table:: Synapse numbering by product
   :header-rows: 1

   * - Item
     - Acamar-DLS
     - Acamar-DLS-2K
   * - words W of each synapse memory
     - 256
     - 512
   * - word address of synapse i
     - (base + i/4) mod 256, so a row wraps from word 255 to word 0
     - (base + i/4) mod 512, so a row wraps from word 511 to word 0
   * - global number s
     - 0 to 1,023
     - 0 to 2,047

A row is at most 256 words long, so on Acamar-DLS-2K it covers at most half of a memory and never
reaches its own start when it wraps. On Acamar-DLS-2K a row of 8 synapses from base 255 takes words
255 and 256, and a row of 12 from base 510 takes words 510, 511 and 0. Synapse 1,500 is half 0 of
memory 0 at word 375.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x00
     - ``CONTROL``
     - read/write
     - [0] ``spike_en`` (reset 1), [1] ``feedback_en`` (reset 1), [8] ``bist_start`` (write 1 to
       start, reads 0)
   * - 0x01
     - ``STATUS``
     - read, write 1 to clear bits 12, 13 and 14
     - [0] ``ready``, [1] ``bist_running``, [2] ``bist_done``, [3] ``bist_pass``, [7:4]
       timestep mod 16, [11:8] pending ticks, [12] ``tick_overflow``, [13] ``bad_opcode``, [14]
       ``invalid_key``
   * - 0x02
     - ``BIST_FAIL_LO``
     - read
     - fail bit of macros 0 to 15
   * - 0x03
     - ``BIST_FAIL_HI``
     - read
     - [2:0] fail bits of macros 16 to 18
   * - 0x04
     - ``PRODUCT``
     - read
     - Acamar-DLS-2K: [0] reads 1. Acamar-DLS has no register here, and 0x04 reads 0.

Bits 12 to 14 are sticky: an event sets its bit, and a write of ``STATUS`` with a 1 in that bit
clears it. A ``STATUS`` write clears bits 12 to 14 on the edge after it leaves the input register,
and an event on that edge leaves its bit set, so a tick lost on the edge at which the clearing
write is accepted is cleared with it. Reset clears them.

``invalid_key`` is set by a spike that is translated while ``spike_en`` is high and whose key table
entry has the valid bit low, such as a key that was never written, or one written invalid by the
clear that follows reset or BIST. It is not set by an empty row (valid, length 0), by a spike
dropped while ``spike_en`` is low, by a key table read or write, or by BIST. Release 1.3 has no
``invalid_key`` and reads 0 in bit 14.

``invalid_key`` is not in link order. It is set on the edge at which expansion takes the spike's
entry from the key table stage, and an entry that is not valid is taken on the first edge after it
reaches the stage. An entry reaches the stage on the edge after the entry ahead of it has left; a
valid row leaves the stage when its expansion starts, not when it ends. A packet or a ``STATUS``
access takes effect in the cycle in which it leaves the input register: the cycle after its
acceptance if nothing waits ahead of it there, later if it waits behind an earlier packet (such as
a read whose response has not left yet, or a spike that waits for the key table stage).

Without contention (the input register, the key table stage and expansion idle), a spike accepted
at edge a0 is looked up at a1, its entry is in the stage from a2, and the bit is set at a3. A
``STATUS`` read that leaves the input register in the cycle after a3 or later returns 1; one that
leaves it earlier returns 0, so a read accepted at a1 or a2, directly behind the spike, returns 0
and one accepted at a3 returns 1. A packet ahead of the spike in the input register, or an entry
ahead of it in the stage, sets the bit later by the cycles that the spike waits. A ``STATUS``
write with bit 14 set clears the bit on the edge after it leaves the input register; if the spike
sets it on that same edge, it stays set, so without contention a write accepted at a1 or a2 leaves
it set and one accepted at a3 clears it.

To read the bit in link order, send a key table read after the spikes and read ``STATUS`` once that
read's response has arrived: a key table read passes the key table stage behind every earlier
spike, so by its response every earlier spike has set the bit or not. Send a clearing write after
such a response, too, to clear only what the earlier spikes set.

You tell the products apart by reading ``PRODUCT``.

Other addresses read as 0 and ignore writes. With ``spike_en`` low, spikes are accepted and
dropped. With ``feedback_en`` low, feedback is accepted and dropped. ``feedback_en`` is applied as
a feedback is accepted; a ``CONTROL`` write changes it on the edge at which the write leaves the
input register. ``bist_done`` and the fail bits keep their values until the next BIST start or
reset, and ``bist_pass`` is ``bist_done`` with no fail bit set.

.. list-table:: Macro numbers in the BIST fail bits
   :header-rows: 1

   * - Number
     - Macro
   * - 0
     - key table
   * - 1, 2
     - synapse memory 0, 1
   * - 3 + 4p + b
     - partition p, bank b

Events and slots
----------------

A synapse gives one event: target neuron n, weight w and slot (T + delay) mod 16, where T is the
timestep of its spike. Neuron n lies in partition n[8:7], bank n[6:5], word n[4:1] and half n[0]
of the accumulator word at address {slot, word} of that bank. Each accumulator is a 16-bit signed
value, and each event adds its weight with saturation at -32,768 and 32,767. Saturation makes the
result depend on order, so events reach each accumulator in this order: row order within a
packet, and packet order on the link.

Ticks
-----

Each rising edge of ``clk`` at which ``tick`` is high counts one tick. A tick is ordered with the
router packets as it arrives: it comes after every packet accepted on an earlier edge or on the
same edge, and before every packet accepted later. When a tick takes effect, slot T is drained
with every event of the packets ahead of the tick, and T becomes T + 1. Events of packets after the
tick use the new timestep, however long earlier rows take to expand.

Ticks that cannot take effect yet (during a long row, during BIST, or while a partition's crossbar
buffer holds events or one of its banks has no free queue entry) wait in a pending count, which
``STATUS`` shows. A tick takes effect, and ``STATUS`` counts it, when all four partitions have its
marker. Each partition drains the slot when the marker reaches the head of its bank queues, so a
lane can start the drain before ``STATUS`` counts the tick, and up to 15 counted ticks can wait for
earlier drains. The block holds at most 15 pending ticks. A sixteenth is lost and sets
``STATUS.tick_overflow``. Ticks during reset and before ``STATUS.ready`` are ignored.

Drain
-----

Partition p drains slot T on lane p in 16 consecutive cycles, with ``dr_valid[p]`` high and word
indices 0 to 15 in order on ``dr_word[4p+3:4p]``. In each cycle, bits [128p+32b+31:128p+32b] of
``dr_data`` hold the word of bank b, with half 0 in the lower 16 bits. So neuron n appears on lane
n[8:7], at word index n[4:1], in bits [128 n[8:7] + 32 n[6:5] + 16 n[0] + 15 : 128 n[8:7] + 32
n[6:5] + 16 n[0]]. Each drained accumulator is cleared to zero. The lanes need not be aligned, and
a slot is complete when every lane has sent its 16 words. Drains of successive ticks leave each
lane in tick order. The neuron core has no ready signal and must take each word when it is valid.
While ``dr_valid[p]`` is low, lane p's ``dr_word`` and ``dr_data`` hold the last drained word, and
``dr_data`` is undefined before the lane's first drain, so read them only with ``dr_valid[p]``.

Feedback
--------

``fb_synapse`` names one synapse by its global number s. ``fb_later`` high moves its delay one
timestep later (saturating at 15), low one earlier (saturating at 0). Feedback is applied exactly
once, in its own order, as an atomic read-modify-write of the delay field. A row read of the same
word sees the delay either before or after the update, never a mix; the order between feedback and
spikes is otherwise free. No configuration write to the same word falls between the read and the
write of a feedback update. Feedback uses the synapse memory port after configuration accesses,
and a row gives up a cycle to a feedback read that has waited 15 cycles. ``fb_ready`` is low
during reset, the clear after it, and BIST.

On Acamar-DLS-2K the neuron core must drive ``fb_synapse[10]``. With the pin tied low, the feedback
of synapse 1,500 goes to synapse 476.

Reset
-----

``rst_n`` low resets the whole block at once, asynchronously. It must stay low for at least four
rising edges of ``clk``. It is released through a two-stage synchronizer at the top and one more
register stage in each partition. A reset loses the configuration: ``CONTROL`` returns to its reset
value, the key table is written invalid (every word zero) and every accumulator is cleared, both
in the same 256 cycles after release. The synapse memories hold undefined words until they are
written. The timestep returns to 0 and pending ticks are dropped.

No port accepts a transfer during reset or before this clear has ended: ``rtin_ready`` and
``fb_ready`` stay low, ``rtout_valid`` and ``dr_valid`` stay low, and ticks are ignored. The clear
ends at most 300 cycles after ``rst_n`` rises, and ``STATUS.ready`` then reads 1. A packet or
feedback presented in the first cycle in which ``rtin_ready`` or ``fb_ready`` is high is accepted.
The first tick that counts is one on the edge before ``rtin_ready`` and ``fb_ready`` first rise
after reset, that is, on the last edge at which both still read low, one edge before the first edge
that can accept a packet or feedback; earlier ticks are ignored.

BIST
----

Writing 1 to ``CONTROL.bist_start`` starts a BIST run, which tests all 19 macros with March C- at
the core clock. From the acceptance of that write until ``bist_done``, spikes and accesses to the three
memories (targets 0 to 2) are held at the input in link order, feedback is held (``fb_ready``
low) and ticks wait as pending. Register accesses go on, so you can poll ``STATUS``. No-operation
and undefined opcodes go on, as register accesses do. A packet that is held blocks the packets
behind it, so send nothing but register accesses until ``bist_done``.

Ticks accepted before the start write take effect, and their drains end, before the march. The run
waits until expansion is idle, every event credit has returned and every drain has ended.
It then runs the 19 march engines at once. Each partition then clears every accumulator through
its banks' functional ports, and once all four have reported, the top writes every key table entry
invalid in the next 256 cycles and sets ``bist_done``. The
synapse memories hold the march's last pattern, 0xAAAA in every 16-bit lane of every word after a
passing run, and must be written again. Held traffic then
resumes in order and the pending ticks take effect. A run takes fewer than 20,000 cycles from the
start write to ``bist_done``. A write of ``bist_start`` while a run is in progress starts nothing,
but the other bits of that ``CONTROL`` write take effect.

On Acamar-DLS-2K the engines of the two synapse memories march 512 words each (5,120 cycles). The
run ends only when all seven engines have reported, so the partitions and the key table's engine
wait for them, and the key table clear follows. A run then takes about 19 + 5,120 + 256 = 5,395
cycles, 36.0 us at 150 MHz. Traffic, feedback and ticks stay held until ``bist_done``, as on
Acamar-DLS.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - spike and configuration on one key table entry
     - link order: a spike uses the entry as written by every earlier packet and by no later one
   * - expansion and configuration on one synapse word
     - link order: a write takes effect after the rows of all earlier spikes have been read, and
       before any row of a later spike
   * - feedback and expansion on one synapse word
     - order free: the row sees the delay before or after the update, never a mix
   * - feedback and configuration on one synapse word
     - order free between the two; the feedback update is atomic
   * - two feedbacks on one synapse
     - in ``fb`` order
   * - events on one accumulator word
     - in the event order above, with saturation at each add
   * - event, drain and clear on one accumulator word
     - an event ahead of the tick is in the drained value; an event after it adds to the cleared
       word and is drained 16 ticks later at the earliest
   * - read and write of one word on one edge of a bank macro
     - never relied on: the bank forwards its two latest sums over the read data
   * - tick and packet on the same edge
     - the packet comes first
   * - tick during a row
     - the tick takes effect after the row; the whole row uses one timestep
   * - back-to-back ticks
     - each is taken, in order; pending ticks are counted
   * - BIST start during traffic
     - traffic ahead of the start write finishes and its drains end; traffic after it waits until
       ``bist_done``
   * - read request behind a write to the same address
     - returns the new data
   * - spike on an invalid key, then a ``STATUS`` read
     - not in link order: the read returns ``invalid_key`` set only if it leaves the input register
       after the edge at which the spike's entry leaves the key table stage (see Registers); a
       ``STATUS`` read after the response of a later key table read always returns it set
   * - spike on an invalid key, then a ``STATUS`` write of 1 to bit 14
     - not in link order: if the spike's entry leaves the key table stage on or after the edge at
       which the write clears the bit, the bit ends set; a clearing write sent after the response
       of a later key table read clears only what earlier spikes set

Latency and throughput
----------------------

Without contention, the first accumulator write of a spike takes place at most 10 cycles after the
edge at which the spike is accepted. Expansion issues up to four events a cycle, each partition
takes up to two a cycle, and each bank performs one read-modify-write a cycle. On uniformly random
targets and delays, with rows of 16 synapses or more and a tick every 1,024 cycles, the block
sustains at least 3 events a cycle. Spikes are taken at most once every two cycles, so rows of
fewer than 8 synapses give fewer than 4 events a cycle.

Partition ``dls_ring``
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, reset synchronized at the top
   * - ``ev_valid``
     - in
     - 2
     - event lane j carries an event
   * - ``ev_data``
     - in
     - 54
     - lane j in bits [27j+26:27j]: neuron [26:20], slot [19:16], weight [15:0]
   * - ``ev_tick``
     - in
     - 1
     - tick marker
   * - ``ev_credit``
     - out
     - 4
     - one pulse per credit that bank b returns
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse that starts the partition's BIST
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 4
     - BIST finished, fail bit of each bank
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - scan
   * - ``dr_valid``, ``dr_word``, ``dr_data``
     - out
     - 1, 4, 128
     - drain lane

The neuron field is n[6:0] of the global neuron: bank [6:5], word [4:1], half [0]. Lane 0 comes
before lane 1 in a cycle. ``ev_tick`` is never high in a cycle with an event.

Credits. The top sends an event to bank b only against a credit of b. After reset the top holds no
credits. Each bank first clears its 256 words and then returns ``EVENT_QUEUE_DEPTH`` credits, one
a cycle. Every event that enters a bank's read-modify-write pipeline, from its queue or through the
bypass, returns one credit. The bank counts the credits that it owes and sends each pulse from a
register, so the top counts a credit no earlier than the edge at which its event's sum is written.
Only with that latency does a full count of credits at the top mean that nothing is in flight.

Tick marker. The top sends a marker only while it holds at least one credit of every bank of the
partition, and the marker takes one credit of each bank. It takes one entry in each bank's queue.
Each bank applies every event ahead of the marker, then the four banks drain slot s together,
word 0 to 15, where s counts markers since reset modulo 16, and each bank returns the marker's
credit once its last clear is written. Events behind the marker wait for it. So when every credit
is home, no event, drain or clear is in flight.

BIST. ``bist_start`` is sent only while every credit is home. The partition runs its four engines,
then clears its 256 words in each bank, then raises ``bist_done`` with ``bist_fail`` valid, and
holds both until the next ``bist_start`` or reset. Credits stay home throughout.
