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

BIST tests all 19 macros at once with March C- at 140 MHz. Run it through the router link, with
the link otherwise quiet:

1. Write ``CONTROL`` with ``bist_start`` set and the enables kept: ``2C00000103``.
2. Read ``STATUS`` (``3C01000000``) until bit 2, ``bist_done``, is set. A run takes about
   3,100 cycles from the start write (3,091 in the netlist BIST simulation of the placed
   design), and fewer than 20,000 in every case.
3. Read ``BIST_FAIL_LO`` (``3C02000000``) and ``BIST_FAIL_HI`` (``3C03000000``). Bit
   m is set when macro m failed. Macro 0 is the key table, 1 and 2 the synapse memories, and
   3 + 4p + b bank b of partition p. ``STATUS`` bit 3 reads 1 when all 19 passed.
4. Write the synapse memories and the key table again before use. BIST leaves the key table
   invalid and every accumulator clear, and the synapse memories hold the march pattern.

Ticks that arrive during the run wait as pending ticks and take effect after it.
