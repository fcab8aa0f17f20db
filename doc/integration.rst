Integration notes
=================

Acamar-DLS sits beside the neuron core of the node chip. The chip router drives its input link
from across the die, the neuron core takes the four drain lanes on the east edge, and the tick and
feedback signals cross from the neuron core in the channel between partitions 1 and 2. Ports,
packet formats and registers are given in the interface specification.

Clock and reset
---------------

Drive ``clk`` at 140 MHz in functional use and in BIST, and at 50 MHz for scan shift. The block has
no other clock and no asynchronous domain. ``rst_n`` may be asserted at any time without regard to
the clock, and must stay low for at least four cycles of ``clk``. It is released inside the block
through a two-stage synchronizer. After release, wait until ``rtin_ready`` is high (at most 300
cycles) before you expect a packet to be taken.

Timing at the ports
-------------------

The budgets below are those that the block meets, counted from the mean clock arrival at its
registers. Every output comes from a register, and no input reaches an output without one.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget left to the outside
   * - ``rtin_valid``, ``rtin_data``, ``rtout_ready``
     - 3.9 ns input delay
   * - ``rtin_ready``, ``rtout_valid``, ``rtout_data``
     - 3.6 ns output delay
   * - ``tick``, ``fb_valid``, ``fb_synapse``, ``fb_later``
     - 3.2 ns input delay
   * - ``fb_ready``, ``dr_valid``, ``dr_word``, ``dr_data``
     - 2.9 ns output delay
   * - every port in scan shift
     - 8.0 ns, input and output

Each input expects a driver no weaker than ``sg13g2_buf_4``, and each output drives up to 20 fF.

Configuring the block
---------------------

After reset, the key table holds no valid entry and the synapse memories are undefined. Write every
synapse word that a row uses, then the key table entries, before you send spikes. A packet is
written here as ten hexadecimal digits: the opcode, then target and lane in one digit (target
times 4 plus lane), the address, a zero byte and the 16 data bits.

.. list-table::
   :header-rows: 1

   * - Step
     - Packet
   * - write lane 0 of synapse word 0x10 in memory 0 (weight 0x0040)
     - ``2410000040``
   * - write lane 1 of the same word (neuron 0x005, delay 3)
     - ``2510000605``, since bits [24:16] of the half hold the neuron and bits [28:25] the delay,
       so the upper lane holds 3 * 512 + 5
   * - make key 0x2A a row of 4 synapses at word 0x10
     - ``202A000410`` (lane 0 holds the base 0x10 and length bits [7:0]) and ``212A000004``
       (lane 1 holds length bits [9:8] and the valid bit)
   * - send spike 0x2A
     - ``100000002A``

Chip test: memory BIST
----------------------

BIST tests all 19 memory macros at once with March C- at 140 MHz. You run it from the tester through
the router link after a reset, with ``scan_en`` and ``test_mode`` held low. The link must otherwise
stay quiet until the run has ended, because a spike or memory access sent during the run is held at
the input and blocks the register reads behind it.

Send the packets below in order. The write is taken once ``rtin_ready`` is high after reset. Send
the ``STATUS`` read again after each return until the return shows ``bist_done``, then read the two
fail registers once each. Compare each return packet with the table on the bits set in its mask.
The ``STATUS`` mask leaves out bits [15:4], which hold the timestep, the pending ticks and the two
sticky flags. All of them read 0 after a reset when no tick and no bad packet has arrived.

The run has passed when ``STATUS`` returns ``bist_done`` and ``bist_pass`` together and both fail
registers return zero data. Every failing macro sets its own fail bit and leaves ``bist_pass`` low.
Fail bit m is bit m of ``BIST_FAIL_LO`` for m up to 15, and bit m - 16 of ``BIST_FAIL_HI`` above
that. The table of fail bits below gives the memory, the level and the instance path behind each
bit. A run that shows no ``bist_done`` 20,000 cycles after the start write has failed as well,
since that is the specification's limit.

A run takes 3,091 cycles from the acceptance of the start write to the acceptance of the first
``STATUS`` read that returns ``bist_done``, which is 22.1 us at 140 MHz. The figure includes the
latency of that read. It comes from the netlist BIST simulation (``make check-bist-netlist``) of the
routed netlists of both levels as the layout stands (``final.v`` with SHA-256 beginning 72aca8e8 at
the top and 42f068c2 in the partition). The run in which every macro passes and the run with a
stuck read bit in macro 12 took the same 3,091 cycles. With traffic ahead of the start write, the
wait for the expansion and the drains to finish can add about 300 cycles.

.. include:: bist_sequence.rst

BIST leaves the memories as follows.

.. list-table::
   :header-rows: 1

   * - Memory
     - Content after BIST
   * - key table
     - every entry zero, so no key is valid
   * - synapse memories 0 and 1
     - the march's last pattern, 0xAAAA in every 16-bit lane of every word after a passing run,
       and undefined data in a memory that failed
   * - accumulator banks of the four partitions
     - zero

Before you send traffic again, write every synapse word that a row uses and then the key table
entries, in the same way as after reset (see Configuring the block). ``CONTROL`` keeps the enables
that the start write carried, here ``spike_en`` and ``feedback_en`` at 1, so write it again only if
you want other values. If ``STATUS`` shows ``tick_overflow`` or ``bad_opcode``, clear them by writing
1 to their bits. Ticks that arrive during the run wait as pending ticks and take effect after it, so
the timestep may have moved on when the run ends.
