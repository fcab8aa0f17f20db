Integration notes
=================

Acamar-DLS sits beside the neuron core of the node chip. The chip router drives its input link
from across the die, the neuron core takes the four drain lanes on the east edge, and the tick and
feedback signals cross from the neuron core in the channel between partitions 1 and 2. Ports,
packet formats and registers are given in the interface specification.

Clock and reset
---------------

Drive ``clk`` at 150 MHz (the 150 MHz part) or at 140 MHz (the 140 MHz part) in functional use
and in BIST, and at 50 MHz in scan test, for the capture cycles as well as the shift cycles. Both
parts are the same layout, signed off at each rate. The block has no other clock and no
asynchronous domain.

The measured figures in this section and in the sections on supply and power come from the clean
sign-off run of commit c4aa16d (``so-c4aa16d``), a whole ``make signoff`` from a clean checkout of
that commit, where a table names that run. Both levels passed every sign-off check of that run at
both rates. The block's pins are at their release 1.1 positions and the partition's at release
1.4's; the straps, layers and channels are those of release 1.2.

Clock pin
~~~~~~~~~

Each level has one clock pin, ``clk``, on its west edge. You connect only the top's, because the
top's own clock tree drives the partitions' pins. A position is the centre of the pin shape,
measured up the west edge from the south-west corner, as in the Acamar-DLS pin order.

The block's pins are at their release 1.1 positions, because the flow places the top's pins from
the released positions. The partition's pins are at their release 1.2 positions, and its ``clk``
pin at 393.54 um, where release 1.1 had it at 415.38 um.

.. list-table:: Clock pins in the final layouts of releases 1.2 and 1.3
   :header-rows: 1

   * - Level
     - Pin
     - Edge
     - Layer
     - Position (um)
     - Shape (um)
   * - ``acamar_dls``
     - ``clk``
     - west
     - Metal3
     - 2,354.10
     - 0.20 along the edge, 0.72 deep
   * - ``dls_ring``
     - ``clk``
     - west
     - Metal3
     - 393.54
     - 0.20 along the edge, 0.72 deep

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The clock reaches the registers of a level some time after it enters the level's ``clk`` pin. The
table below gives this insertion delay at the register clock pins, counted from each level's own
``clk`` pin, and the skew, which is the latest arrival less the earliest. The rows of Acamar-DLS's
top count its own 1,857 registers, those of Acamar-DLS-2K's top its 2,013 and the partition's rows
its 2,680. The memories' clock pins are left out, because their branch is built to arrive early
(see the specification, section Memories). The arrivals are those of the sign-off timer on the
run's own extraction, with the constraints' 5% derates and ``sg13g2_buf_4`` driving ``clk``.

The figures come from the clean sign-off run of release 1.8, commit c4aa16d (``so-c4aa16d``). Each
is read from the register arrivals (the ``sink`` lines) of the timing report
``timing/func/CORNER/sta.tsv`` of the level's configuration in that run, and the slow corner's mean
and skew are the ``clock_latency_ns`` and ``clock_skew_ns`` of the configuration's ``report.json``.
The 150 MHz configurations (``dls_ring_150``, ``acamar_dls_150`` and ``acamar_dls_2k_150``) and
the 140 MHz ones (``dls_ring``, ``acamar_dls`` and ``acamar_dls_2k``) give the same figures, because
both grades time the same layout, and so do the three modes.

.. list-table:: Insertion delay and skew in ns from each level's clk pin, both grades, clean
   sign-off run of commit c4aa16d
   :header-rows: 1

   * - Level
     - Corner
     - Min
     - Mean
     - Max
     - Skew
   * - ``acamar_dls``
     - slow (1.08 V, 125 C)
     - 2.309
     - 2.367
     - 2.426
     - 0.118
   * - ``acamar_dls``
     - typical (1.20 V, 25 C)
     - 1.469
     - 1.503
     - 1.577
     - 0.108
   * - ``acamar_dls``
     - fast (1.32 V, -40 C)
     - 0.995
     - 1.020
     - 1.104
     - 0.110
   * - ``acamar_dls_2k``
     - slow (1.08 V, 125 C)
     - 2.199
     - 2.268
     - 2.404
     - 0.205
   * - ``acamar_dls_2k``
     - typical (1.20 V, 25 C)
     - 1.406
     - 1.445
     - 1.531
     - 0.125
   * - ``acamar_dls_2k``
     - fast (1.32 V, -40 C)
     - 0.954
     - 0.983
     - 1.040
     - 0.086
   * - ``dls_ring``
     - slow (1.08 V, 125 C)
     - 1.296
     - 1.374
     - 1.512
     - 0.216
   * - ``dls_ring``
     - typical (1.20 V, 25 C)
     - 0.803
     - 0.865
     - 0.957
     - 0.154
   * - ``dls_ring``
     - fast (1.32 V, -40 C)
     - 0.537
     - 0.580
     - 0.653
     - 0.115

Seen from the top's ``clk`` pin, the registers of the four partitions arrive as in the table
below, which comes from the project's flat timing of both levels on the extraction of the clean
sign-off run of commit c4aa16d, at the slow and the fast corner. The top's flow moves each
partition's ``clk`` pin so that the partition's registers meet the mean of the top's own, first
on the tree's estimates and again on the extracted tree. Since release 1.8 the ECO stage does the
second move on the extraction with the coupling bound, and on sign-off's extraction the partitions'
mean arrival lies 0.087 to 0.144 ns behind the top registers' at the slow corner and 0.012 to
0.040 ns behind at the fast corner.

.. list-table:: Insertion delay in ns from the top's clk pin, flat, clean sign-off run of commit
   c4aa16d
   :header-rows: 1

   * - Corner
     - Registers
     - Min
     - Mean
     - Max
   * - slow
     - the top's 1,857
     - 2.309
     - 2.367
     - 2.427
   * - slow
     - the partitions', 2,680 in each
     - 2.376
     - 2.454 to 2.511
     - 2.650
   * - fast
     - the top's 1,857
     - 0.995
     - 1.020
     - 1.104
   * - fast
     - the partitions', 2,680 in each
     - 0.990
     - 1.032 to 1.060
     - 1.133

What your clock tree must provide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block was closed with the clock below, and yours must be no worse.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - period in ``func`` and ``bist``
     - 6.666 ns (150 MHz part) or 7.142 ns (140 MHz part)
   * - period in ``shift``
     - 20.0 ns (50 MHz)
   * - duty cycle
     - 50%, because the lockup latches and the pulse-width checks use both edges
   * - uncertainty
     - 0.21 ns for setup and 0.05 ns for hold, within which your clock's jitter must fit

The port budgets (see Timing at the ports) count from the mean arrival at the block's registers,
not from its ``clk`` pin. Your registers that exchange data with the block must therefore see the
clock edge together with the block's registers, so your tree must reach the block's ``clk`` pin
earlier than those registers by the mean insertion delay of the top in the first table above.

The top's timing views carry this delay for you. ``make handoff`` writes them from the final layout
as ``acamar_dls_slow.lib``, ``acamar_dls_typ.lib`` and ``acamar_dls_fast.lib``, together with the
abstract ``acamar_dls.lef``. Each view gives the insertion delay on its ``clk`` pin as a
``min_clock_tree_path`` and a ``max_clock_tree_path`` arc, and counts the setup, hold and
clock-to-output arcs of every port from the ``clk`` pin with that delay included. Read the view of
each corner into your timer with propagated clocks, and let your clock tree builder balance the
block's ``clk`` pin as a sink whose registers lie the view's insertion delay behind it, as the top's
tree does for its partitions. Set no clock latency of your own on the pin, because the view already
holds it. The views take their delays from the flow's extraction of the final layout, which
extracts as sign-off does (the capacitance times 1.12 at the slow corner and 0.88 at the fast one).
A tree builder that balances the pin to the view's late insertion puts the block's registers early:
the top of this block moves each partition's pin afterwards so that its registers meet the top's
mean, and so should yours.

Reset
~~~~~

``rst_n`` is active low and enters on the west edge beside the router link. You may assert it at
any time without regard to the clock, and it resets the block at once. Keep it low for the time in
the table below with ``clk`` running, and release it at any time. The release passes the two-stage
synchronizer at the top and one more register stage in each partition, and the least time low
covers these three stages and one cycle of margin. After the release the block clears its
accumulators and writes its key table invalid, so wait until ``rtin_ready`` is high before you
expect a packet to be taken.

In scan test (``test_mode`` high) the synchronizer is bypassed and ``rst_n`` reaches every register
directly, so hold it high through every shift and capture cycle. The ``shift`` constraints hold it
high and do not time it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - active level
     - low
   * - assertion
     - asynchronous, at any time
   * - least time low
     - four rising edges of ``clk``
   * - register stages of the release, top
     - 2
   * - register stages of the release, partitions
     - 3
   * - from the release to ``rtin_ready`` high
     - at most 300 cycles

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
   * - every port in scan test, shift and capture cycles
     - 8.0 ns, input and output

Each input expects a driver no weaker than ``sg13g2_buf_4``, and each output drives up to 20 fF.

Parasitics and crosstalk
------------------------

The hand-off SPEF files of each level (``LEVEL_slow.spef``, ``_typ``, ``_fast``) are the sign-off
run's extraction. Every coupling capacitance stands between its two nets, written in both nets'
sections, and each net's total is its ground capacitance plus its coupling capacitance. Coupling
is about a third of the capacitance (31% in the partition, 35% at the tops). The capacitance unit of
each file carries its corner's factor (1.12 at slow, 0.88 at fast).

Read the files with ``-keep_capacitive_coupling``. For the timing that sign-off signed, count each
coupling capacitance once (``-coupling_reduction_factor 1``). To bound crosstalk as the block was
judged, read each file twice with on-chip variation, with factor 2 for the late side
(``read_spef -max``) and 0 for the early side (``read_spef -min``): setup then sees every aggressor
switching against the data and the launch clock and with the capture clock, and hold the reverse,
beyond the common clock path. Without ``-keep_capacitive_coupling`` the reader grounds coupling at
its full value whatever factor is given, except 0, which drops it.

.. list-table:: Worst slack in ns with the coupling bound, past the latches, every mode, clean run
   so-c4aa16d; in brackets the failing endpoints after grounding quiet aggressors and those whose
   switching windows lie apart
   :header-rows: 1

   * - Design
     - Setup, slow, 150 MHz
     - Setup, slow, 140 MHz
     - Hold, fast
   * - ``dls_ring``
     - +0.093
     - +0.569
     - +0.039
   * - ``acamar_dls``, partitions as views
     - +0.113
     - +0.589
     - +0.042
   * - ``acamar_dls`` flat
     - +0.091
     - +0.567
     - +0.034
   * - ``acamar_dls_2k``, partitions as views
     - -0.335 (78)
     - +0.102
     - +0.036
   * - ``acamar_dls_2k`` flat
     - -0.336 (78)
     - +0.101
     - +0.038

Acamar-DLS keeps at least 0.09 ns of setup and 0.034 ns of hold with every coupling capacitance
counted against it. Acamar-DLS-2K keeps 0.10 ns at 140 MHz and misses the bound at 150 MHz on the
paths from the held read word's valid register to the crossbar's level, lane and place registers
(runs/crosstalk.rst). doc/crosstalk.rst describes the method and doc/crosstalk_noise.rst the noise
check: no clock, reset, enable or memory control net of either product is over its noise margin.
For your own analysis, keep the block's port wires away from parallel runs of your own that switch
with the ports, since the ports' budgets above leave the block's margins and no more.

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
   * - make key 0x2A a row of 1 synapse at word 0x10
     - ``202A000110`` (lane 0 holds the base 0x10 and length bits [7:0]) and ``212A000004``
       (lane 1 holds length bits [9:8] and the valid bit)
   * - send spike 0x2A
     - ``100000002A``

From release 1.4, a spike on a key whose entry is not valid sets ``STATUS.invalid_key``
(``STATUS`` bit 14). The bit is not in link order, and a key table read orders it: by the read's
response, every spike ahead of the read has set the bit or not. To learn whether the spikes of a
batch found valid entries, send a key table read (``3000000000``) and wait for its response, write
``STATUS`` with bit 14 set (``2C01004000``), send the batch, send another key table read, and read
``STATUS`` (``3C01000000``) after that read's response has arrived: the bit is then set if and
only if a spike of the batch used an invalid entry. Release 1.3 reads 0 in bit 14 in every case,
so the same sequence after a spike on a never-written key tells the two releases apart.

Supply
------

The block has one supply net, ``VDD``, and one ground net, ``VSS``, with no power domain and no
switch. Their pins at the top are the top's TopMetal2 straps, which run across the whole die from
the west edge to the east edge, and your grid connects there. The partitions' pins are their
TopMetal1 straps, which the top's TopMetal2 straps join from above, so you connect nothing to the
partitions.

The table gives every strap layer of both levels. Positions are strap centres in each level's own
coordinates, from its south-west corner. The flow's settings place the first TopMetal2 strap of the
top 30 um above the core's lower edge and the first TopMetal1 strap of the partition 20 um east of
the core's west edge, and the final layouts agree.

.. list-table:: Supply straps in the final layouts of releases 1.2 and 1.3
   :header-rows: 1

   * - Level
     - Layer and direction
     - Width (um)
     - Pitch of a net (um)
     - Centres (um)
     - Use
   * - ``acamar_dls``
     - TopMetal2, west to east across the die
     - 10.0
     - 100
     - ``VSS`` at y = 33.78 + 100k, ``VDD`` at y = 83.78 + 100k, for k = 0 to 32
     - supply pins, where your grid connects
   * - ``acamar_dls``
     - TopMetal1, south to north over the full height
     - 6.0
     - 80
     - ``VSS`` at x = 22.44 + 80k, ``VDD`` at x = 36.44 + 80k, for k = 0 to 3, over the strip,
       and ``VSS`` at x = 1,531.44, ``VDD`` at x = 1,551.36 in the east margin
     - join the rails of the strip and the margin
   * - ``dls_ring``
     - TopMetal1, south to north over the full height
     - 6.0
     - 80
     - ``VSS`` at x = 20.96 + 80k, ``VDD`` at x = 60.96 + 80k, for k = 0 to 13
     - supply pins, joined by the top's TopMetal2 straps
   * - ``dls_ring``
     - Metal5, west to east over the banks
     - 3.0
     - 24
     - five ``VDD`` and six ``VSS`` straps over each bank
     - join the banks' Metal4 supply pins
   * - both
     - Metal1 rails along the rows
     - 0.44
     - 7.56
     - on the row boundaries
     - standard cells

Continue each of the top's TopMetal2 straps past the west and east edges of the die with TopMetal2
of your own, and join it to your grid there, for example through TopVia2 to TopMetal1 straps of
yours beside the block. Feed every strap at both ends. TopMetal2 is the top layer of the stack, so
the straps cannot be reached from above, and a TopMetal2 line along an edge would short the two
nets. Where a TopMetal2 line of yours wider than 5 um runs beside one of the block's for over 50 um,
keep the two 5 um apart (the kit's rule TM2.bR). The short TopMetal1 pin shapes on the north and
south edges are the ends of the top's own straps and need no connection.

The sign-off run measured the static drop of each level at the power of the testbench workload (see
Power), at the typical corner (1.20 V). It held the level's supply pins ideal, the top's TopMetal2
straps over their whole length and the partition's TopMetal1 straps likewise, so the drop in your
grid and along the top's straps is not in these figures. The top's analysis draws the power of each
partition at the partition's pins. A cell in a partition sees the top's drop at those pins and the
partition's own drop together, so the specification's limit of 3% per rail is shared as 1.5% for
each level, and the two drops are added to check the rail. The sum of the two worst figures bounds
the drop at every cell of a partition.

.. list-table:: Static drop in % of 1.20 V at 150 MHz (140 MHz in brackets), clean sign-off run of
   commit c4aa16d
   :header-rows: 1

   * - Level
     - ``VDD``
     - ``VSS``
     - Allowed
   * - ``dls_ring``
     - 0.144, 1.73 mV (0.135)
     - 0.132, 1.59 mV (0.123)
     - 1.5
   * - ``acamar_dls``, with the partitions' power
     - 0.272, 3.26 mV (0.254)
     - 0.289, 3.47 mV (0.270)
     - 1.5
   * - both levels added
     - 0.416, 4.99 mV (0.388)
     - 0.422, 5.06 mV (0.394)
     - 3

Every rail, strap and via of ``VDD`` and ``VSS`` is within the DC current density limits of the
kit's technology LEF, at the workload and at an activity bound with every pin switching once a
cycle, clocks twice and every memory reading and writing each cycle, at the fast corner (about 17
times the workload's power). The Metal1 rails next to the via stacks carry the most. Feed each
TopMetal2 strap at both ends, as the check did: fed from one end only, a strap carries twice the
current at that end.

.. list-table:: Worst current over limit at 150 MHz (140 MHz in brackets), clean run so-c4aa16d
   :header-rows: 1

   * - Level
     - Workload
     - Activity bound
     - Where, at the bound
   * - ``dls_ring``
     - 0.125 (0.116)
     - 0.451 (0.421)
     - Metal1 rail of ``VDD`` beside a via stack
   * - ``acamar_dls``
     - 0.211 (0.197)
     - 0.566 (0.528)
     - Metal1 rail of ``VDD`` in the top strip
   * - ``acamar_dls_2k``
     - 0.253 (0.236)
     - 0.871 (0.813)
     - Metal1 rail of ``VSS`` in the top strip

The kit gives no limit for signal electromigration. doc/electromigration.rst reports the RMS
current of the clock nets (at most 0.69 mA, on minimum-width Metal1) as a screen only.

Keep-outs and blockages
-----------------------

Treat the block as a hard macro. Place nothing inside its outline and route nothing of yours over it,
on any layer. Every signal pin is on Metal3 at the west or east edge (see the Acamar-DLS pin order),
so reach the pins on Metal3 from outside the outline.

.. list-table:: Layers in use, final layouts of releases 1.2 and 1.3
   :header-rows: 1

   * - Level
     - Signals
     - Supply
     - Abstract
   * - ``acamar_dls``
     - Metal1 to Metal5, in its strip, channels and margins, and none on TopMetal1 or TopMetal2
     - Metal1, TopMetal1, TopMetal2
     - ``acamar_dls.lef`` blocks every layer in use over the whole outline
   * - ``dls_ring``
     - Metal1 to Metal5
     - Metal1, Metal5, TopMetal1
     - ``dls_ring.lef`` blocks Metal1 to TopMetal1 over the whole outline

Inside the block, the floorplan keeps cells off the memories' edges and out of the channels, and
the top's router keeps Metal1 a little further off its memories. These keep-outs concern only the
block's own cells and wires.

.. list-table:: Halos and blockages inside the block
   :header-rows: 1

   * - Level
     - Where
     - Kind
     - Size
   * - ``dls_ring``
     - around each bank
     - placement halo
     - 10 um on the sides without pins, 4 um on the pin side
   * - ``acamar_dls``
     - around each of the three memories
     - placement halo
     - 10 um on the sides without pins, 5 um on the pin side
   * - ``acamar_dls``
     - along every edge of the three memories
     - Metal1 routing blockage
     - 0.10 um wide
   * - ``acamar_dls``
     - every channel in the table below, and the gaps below and above the partition column
     - placement blockage
     - the full channel

The channels of the top hold wires only, apart from the east margin.

.. list-table:: Channels of the top, releases 1.2 and 1.3
   :header-rows: 1

   * - Channel
     - Width (um)
     - Holds
   * - between the strip and the partitions
     - 30.00
     - the spine's wires into each partition's west edge
   * - between ``u_ring_0`` and ``u_ring_1``
     - 30.24
     - wires
   * - between ``u_ring_1`` and ``u_ring_2``
     - 30.24
     - wires, with ``tick`` and ``fb_*`` from the east edge
   * - between ``u_ring_2`` and ``u_ring_3``
     - 30.24
     - wires
   * - east margin
     - 40.32
     - the drain port registers and buffers

The specification's limit for a channel between partitions is 40 um.

Power
-----

The table gives the power of the testbench's workload run (test ``workload``, seed 1) on the final
netlists with extracted parasitics, in the ``func`` mode at the typical corner (1.20 V, 25 C), with
``clk`` at 6.666 ns (150 MHz) or 7.142 ns (140 MHz) over the run. The run writes the memories and then sends
spikes back to back, with rows of 16 to 64 synapses and a tick every 1,024 cycles, and 3.446 events
a cycle are taken. The figures are estimates. The SRAM macros' power comes from their Liberty views,
which are an abstract model of the macros, and glitch power is left out, because the activity comes
from a simulation without cell delays. The four partition copies carry unequal traffic, so each
copy was measured once with sign-off's power check (``make power-copies``), and the partition's
figure and goal are those of ``u_ring_1``, which carries the most. The top counts each of its four
partitions at that figure, so the block's total is an upper bound. No other corner was computed.

.. list-table:: Power in mW on the testbench workload, typical corner, at 150 MHz (140 MHz in
   brackets), clean sign-off run of commit c4aa16d
   :header-rows: 1

   * - Part
     - ``dls_ring`` (``u_ring_1``, the busiest copy)
     - ``acamar_dls``, whole block, every copy at ``u_ring_1``'s figure
   * - total
     - 9.79 (9.14)
     - 63.48 (59.26)
   * - internal
     - 6.96 (6.49)
     - 17.73 (16.55)
   * - switching
     - 2.83 (2.64)
     - 6.57 (6.14)
   * - leakage
     - 0.004
     - 0.004
   * - in macros, part of the total
     - 0.94 (0.88) in the four banks
     - 47.36 (44.21), with the four partitions

.. list-table:: Power of each partition copy in mW, and the block as the top plus the four, at
   150 MHz (140 MHz in brackets), from ``make power-copies`` on the build of ``so-c4aa16d``
   :header-rows: 1

   * - Part
     - Power
   * - ``u_ring_0``
     - 7.66 (7.15)
   * - ``u_ring_1``
     - 9.79 (9.14)
   * - ``u_ring_2``
     - 8.40 (7.84)
   * - ``u_ring_3``
     - 7.77 (7.25)
   * - top's own cells and memories
     - 24.31 (22.69)
   * - block, the top and the four copies
     - 57.94 (54.08)
   * - block with every copy at ``u_ring_1``'s figure (sign-off's figure)
     - 63.48 (59.26)

At the top, the internal, switching and leakage power cover the top's own cells and its three
memories, and the total adds the four partitions to them.

Chip test: memory BIST
----------------------

BIST tests all 19 memory macros at once with March C- at the part's clock rate. You run it from the tester through
the router link after a reset, with ``scan_en`` and ``test_mode`` held low. The link must otherwise
stay quiet until the run has ended, because a spike or memory access sent during the run is held at
the input and blocks the register reads behind it. No-operation and undefined opcodes go on, as
register accesses do.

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
``STATUS`` read that returns ``bist_done``, which is 20.6 us at 150 MHz and 22.1 us at 140 MHz.
The figure includes the latency of that read. It comes from the netlist BIST simulation (``make
check-bist-netlist``) of the clean sign-off run of commit c4aa16d, which ran on the routed netlists
(``final.v``) of both levels of that run. The run in which every macro passes and the run with a stuck read bit in macro 12 took
the same 3,091 cycles. With traffic ahead of the start write, the wait for the expansion and the
drains to finish can add about 300 cycles.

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
you want other values. If ``STATUS`` shows ``tick_overflow``, ``bad_opcode`` or (from release 1.4)
``invalid_key``, clear them by writing 1 to their bits. Ticks that arrive during the run wait as pending ticks and take effect after it, so
the timestep may have moved on when the run ends.

Acamar-DLS-2K
-------------

Acamar-DLS-2K (cell ``acamar_dls_2k``) integrates as Acamar-DLS does: the same outline, the same
partitions, the same clock, reset, supply straps, keep-outs and port budgets in ns at both rates,
and every pin of Acamar-DLS at the same place. What differs for the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - Acamar-DLS-2K
   * - feedback pins
     - ``fb_synapse`` is 11 bits; ``fb_synapse[10]`` is a new pin on the east edge, Metal3, at
       1,661.94 um, two tracks below ``tick`` in the channel between partitions 1 and 2. Drive it
       from the neuron core: tied low, the feedback of synapse 1,500 reaches synapse 476
   * - configuration
     - synapse memories of 512 words; packet bit [16] is word address bit 8 of targets 1 and 2 and
       comes back in the return packet; key table entry bit [19] is row base bit 8; register 0x04
       ``PRODUCT`` reads 1 (Acamar-DLS interface, where each field names its product)
   * - memory BIST
     - 5,389 cycles from the acceptance of the start write to the acceptance of the first
       ``STATUS`` read that returns ``bist_done``: 35.9 us at 150 MHz and 38.5 us at 140 MHz, from
       the netlist BIST simulation of the clean sign-off run of commit c4aa16d (``so-c4aa16d``);
       the packets and fail bits are in the Acamar-DLS-2K memory BIST notes
   * - power on the workload, typical corner
     - 66.48 mW at 150 MHz, 128.3 pJ an event, against 63.48 mW and 122.8 pJ for Acamar-DLS
       (``so-c4aa16d``)
   * - hand-off
     - its own folder with views, constraints by grade, mode and corner, pin order and scan chain
       documents; the partition's folder is the one Acamar-DLS uses

The synapse memories' clock branches run about 1.2 ns ahead of the registers around them at the
slow corner (0.3 ns in Acamar-DLS), inside the block; the clock at the ``clk`` pin is unchanged.
