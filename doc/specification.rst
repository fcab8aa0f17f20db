Acamar-DLS specification
========================

Acamar-DLS is the axonal delay-line scheduler of a neuromorphic node chip. It takes spike packets
from the chip router, translates each packet's routing key into a synaptic row, expands the row
into events, and adds each event's weight into the accumulator slot that lies the synapse's delay
ahead of the current timestep. On every timestep tick the current slot is drained to the neuron
core and cleared. Post-spike feedback from the neuron core moves a synapse's delay by one slot.

The block is built in IHP SG13G2 for 150 MHz at the slow corner (1.08 V, 125 C), and the same
layout is also sold as a 140 MHz part, with full scan, clock gating and memory BIST. Ports, packet formats, registers and ordering rules are given in
the interface specification (doc/interface.rst). Key translation follows the cell header
translation of a generic ATM switch (A Generic Architecture for ATM Systems, section 10.2.2).

Levels
------

The block has two levels. The top level ``acamar_dls`` holds the link interfaces, the key table,
the expansion engine and its two synapse memories, the slot crossbar, the configuration, feedback
and BIST controllers, and the spine. Four instances of the hardened partition ``dls_ring``
(``u_ring_0`` to ``u_ring_3``) each hold 128 neurons in four accumulator banks.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - top
     - ``dls_link_in``
     - router input register and skid buffer, packet decode, tick ordering, ``rtin_ready``
   * - top
     - ``dls_key_table``
     - key table and its configuration access, clear after reset and BIST
   * - top
     - ``dls_expand``
     - row expansion, synapse memory port arbitration (expansion, configuration, feedback)
   * - top
     - ``dls_feedback``
     - feedback queue and atomic read-modify-write of a synapse's delay field
   * - top
     - ``dls_slot_xbar``
     - slot computation, crossbar with four entries of buffering per partition, per-bank credits,
       tick marker
   * - top
     - ``dls_timestep``
     - tick input, timestep counter, pending ticks
   * - top
     - ``dls_config``, ``dls_link_out``
     - control and status registers, read-back, return link
   * - top
     - ``dls_bist_ctrl``
     - BIST fence, starts the top engines and the four partitions, collects 19 fail bits
   * - both
     - ``dls_march``
     - March C- engine for one macro
   * - both
     - ``dls_clock_gate``, ``dls_reset_sync``
     - wrappers of the clock gate cell and the reset synchronizer
   * - both
     - ``dls_sram_1p256x32``, ``dls_sram_1p256x64``, ``dls_sram_2p256x32``
     - one wrapper per macro type
   * - partition
     - ``ring_input``
     - event bus register, bank decode, tick marker
   * - partition
     - ``ring_queue``
     - per-bank event queue of depth ``EVENT_QUEUE_DEPTH``, two writes and one read per cycle,
       credit return
   * - partition
     - ``ring_bank``
     - bank scheduler and read-modify-write pipeline with forwarding, drain and clear
   * - partition
     - ``ring_drain``
     - lockstep drain of the four banks, 128-bit drain register
   * - partition
     - ``ring_bist``
     - starts the four engines, clears the banks after the march, returns done and four fail bits

``EVENT_QUEUE_DEPTH`` is the sizing parameter, 16 as planned and 8 to 24 accepted. It was set
after the first synthesis to 13, to bring the placed total nearest 77,000 cells. Release 1.2 sets
it to 15, so that the partition keeps its 56% starting utilization in the frozen outline once
clock gating has taken the hold multiplexers out of the queue entries. The sustained rate is
stated for a depth of 16, and the testbench measures it at 15.

Pipeline
--------

One clock, ``clk``, runs everything. The table gives the uncontended path of one spike. Edge E0 is
the edge at which ``rtin_valid`` and ``rtin_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register or macro access
     - Level
   * - E0
     - input register ``in_q`` takes the packet
     - top
   * - E1
     - key table samples its address, driven by ``in_q``
     - top
   * - E2
     - ``kt_q`` takes the key table entry (row base, length)
     - top
   * - E3
     - synapse address counter loads the row base
     - top
   * - E4
     - both synapse memories sample the address
     - top
   * - E5
     - ``syn_q`` takes four synapses
     - top
   * - E6
     - slot = (timestep + delay) mod 16, crossbar output register per partition
     - top
   * - E7
     - partition input register ``ev_q``
     - partition
   * - E8
     - bank macro samples its read address (queue bypass, combinational from ``ev_q``)
     - partition
   * - E9
     - ``rd_q`` takes the read word
     - partition
   * - E10
     - bank macro samples the saturated sum on its write port
     - partition

The first accumulator write is at E10, which meets the latency limit of 10 cycles with no margin.
If the bypass at E8 cannot hold 5% setup slack, the synapse address counter is loaded straight
from the key table's output at E2 instead. Assertions in the RTL hold E0 to E7 at the top and E7
to E10 in the partition, and a directed run of the testbench measures the whole path.

The accumulate loop is one cycle. A bank reads on port A and writes on port B. ``rd_q`` and the two
most recent sums (``fwd1_q``, ``fwd2_q``, each with its address) feed a forwarding mux, whose output
goes through the saturating add straight to port B. A read that meets a write to the same word on
the same edge returns undefined data, so the forwarding covers the two writes that follow a read.
The drain and the clear are operations of the same pipeline (read, output, write zero), so they see
forwarded data too.

Events reach each bank in a fixed order: row order within a packet, packet order on the link,
lane 0 before lane 1 on a partition bus. Saturation makes the result depend on order, so the RTL,
the reference model (model/dls_ref.py) and the testbench keep exactly this order.

Ticks
~~~~~

A tick is placed into the packet stream at the input register, in arrival order. It takes effect
after every row of the packets accepted before it and before any row of a later packet, so the
slot of an event never depends on how long earlier rows took to expand or how congested the banks
were. The crossbar sends the tick marker to each partition only while it holds a credit of every
bank of that partition, and the marker takes one credit of each bank. The banks return it when the
drain of that slot has written its last clear. A marker therefore always finds a queue entry, and
when every credit is at home no event, drain or clear is in flight. Ticks that cannot take effect
yet are counted, up to 15.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Level
     - Use
   * - key table
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - top
     - row base (8 bits), row length in synapses (10 bits), valid
   * - synapse memory 0, 1
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - top
     - two synapses a word: target neuron (9 bits), weight (16 bits, signed), delay (4 bits)
   * - bank 0 to 3 of each partition
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - partition
     - port A reads, port B writes, address {slot, word}, two 16-bit signed accumulators a word

Every macro sits behind a wrapper with ``A_DLY`` and ``B_DLY`` tied to 1. Every functional macro
input is driven by a register or by functional logic from registers, and every read data bit goes
straight to a register. No test mux and no scan cell sits on these paths, and each keeps 5% of the
period (0.357 ns) of setup slack. The capture and launch registers are ordinary scan flip-flops.
BIST uses the macros' own BIST pins, and each engine compares the read data after the functional
capture register, so each read data pin has one load.

The macros' Liberty views give these figures, which set the margins below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - clock to read data, 2P 256x32
     - 5.25 to 5.57 ns
     - 1.91 to 2.03 ns
   * - clock to read data, 1P 256x64
     - 5.15 to 5.46 ns
     - 1.88 to 2.01 ns
   * - hold on inputs, largest
     - 1.03 ns
     - 0.34 ns
   * - setup on inputs
     - negative to -0.07 ns
     - up to 0.11 ns

A read leaves 6.666 - 5.57 = 1.10 ns at 150 MHz (1.57 ns at 140 MHz) for the wire to ``rd_q``, its
setup, the setup uncertainty of 0.21 ns and the 5% late derate on the macro (0.28 ns), so about
0.5 ns of slack before the wire at 150 MHz.
The macro's clock branch arrives ahead of the registers around it by a planned offset (0.3 ns at
the slow corner to start with). The offset adds to the read data's slack and pays part of the input
hold, and it costs setup on the paths into the macro, which have about 3 ns to spare.

The clock tree script aims each memory's branch 0.3 ns ahead of the mean arrival at the registers
that exchange data with it. In the partition a bank's memory shares its clock gate with the bank's
registers, so the gate moves up the tree to the root net and one or two buffers behind it keep the
registers where they were, and the memory takes its own driver from the gate's output. The ECO
stage then moves each memory's driver, on the extracted tree, to the tap of the same gate that
brings it nearest the aim. The offsets end up to 0.058 ns over the aim in the partition and
between 0.063 ns under and 0.009 ns over it at the top, and the memory path margins below hold with
them. The ranges below are the design's offsets, from the flow's report of the final layouts of the
clean sign-off run of release 1.8 (so-c4aa16d).

.. list-table:: Memory clock offsets
   :header-rows: 1

   * - Level
     - Memories
     - Slow corner
     - Fast corner
   * - ``dls_ring``
     - the four banks
     - 0.305 to 0.358 ns
     - 0.124 to 0.160 ns
   * - ``acamar_dls``
     - key table, synapse memories 0 and 1
     - 0.237 to 0.309 ns
     - 0.129 to 0.140 ns

A memory input whose driver sits behind a late gated branch sees more than the offset. Setup repair
therefore holds the top's paths into the memories to 0.4 ns, and the memory path check measures
every memory pin, functional and BIST, in each mode against 5% of the period (0.357 ns) at the slow
corner and against zero hold at the fast corner. The margins that the offsets leave in so-c4aa16d
at 140 MHz, worst over the memories of each level:

.. list-table:: Memory path margins
   :header-rows: 1

   * - Mode
     - Level
     - Input setup, slow
     - Read data setup, slow
     - Input hold, fast
   * - ``func``
     - ``acamar_dls``
     - 1.560 ns
     - 1.001 ns
     - 0.122 ns
   * - ``func``
     - ``dls_ring``
     - 1.351 ns
     - 1.278 ns
     - 0.160 ns
   * - ``shift``
     - ``acamar_dls``
     - 14.418 ns
     - 13.859 ns
     - 0.122 ns
   * - ``shift``
     - ``dls_ring``
     - 14.209 ns
     - 14.136 ns
     - 0.160 ns
   * - ``bist``
     - ``acamar_dls``
     - 4.421 ns
     - 1.001 ns
     - 0.164 ns
   * - ``bist``
     - ``dls_ring``
     - 1.351 ns
     - 1.278 ns
     - 0.160 ns

Clocks, resets and modes
------------------------

One layout serves two speed grades, a 150 MHz part and a 140 MHz part. The layout closes at
150 MHz, and it is signed off at both grades with the same port budgets in ns, uncertainties and
limits otherwise. The constraints take the grade as ``SPEED_GRADE`` (constraints/README.rst).

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk`` in ``func`` and ``bist``
     - Memory margin (5% of the period)
     - Power goal at the typical corner
   * - 150 MHz
     - 6.666 ns
     - 0.333 ns
     - 77.2 mW, 160 pJ an event
   * - 140 MHz
     - 7.142 ns
     - 0.357 ns
     - 77.2 mW, 160 pJ an event

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk`` period
     - ``scan_en``
     - ``test_mode``
     - What is timed
   * - ``func``
     - 6.666 or 7.142 ns
     - 0
     - 0
     - all functional paths and ports
   * - ``shift``
     - 20.0 ns
     - free
     - 1
     - shift and capture cycles together, and every port at 8.0 ns, with ``rst_n`` held inactive by
       case analysis
   * - ``bist``
     - 6.666 or 7.142 ns
     - 0
     - 0
     - the BIST run flag ``bist_run_q`` held at 1 by case analysis, so the fenced functional paths
       drop out and the engines' paths are timed

The ``shift`` mode leaves ``scan_en`` free, so it times every shift cycle (scan data pins, the
lockup latches, ``scan_in`` and ``scan_out``) and every capture cycle in test mode (the functional
paths, with the clock gates on their functional enables and the resets on the bypass) at the 50 MHz
test clock, setup and hold at the slow and the fast corner. ``rst_n`` is held high by case
analysis, because in test mode it drives every register's asynchronous reset directly and chip
test keeps it high through shift and capture. A fifth mode, ``capture``, times the capture cycle in
test mode at the full clock rate (launch on capture at the grade's period, ``scan_en`` low,
``test_mode`` and ``rst_n`` high). Sign-off does not run it, and the project's own check times it
flat across both levels. No mode times ``rst_n`` as an input in test mode.
The functional paths are timed at the grade's rate in ``func`` with ``test_mode`` low, which differs from test
mode only in the source of the registers' resets.

Setup uncertainty is 0.21 ns and hold uncertainty 0.05 ns in every mode. Derates are 5%, early and
late. Hold is checked at the slow and the fast corner. There are no generated clocks and no
asynchronous domains.

Clock gates (``sg13g2_slgcp_1`` in ``dls_clock_gate``, test enable from ``scan_en``) stop each bank
while it is idle, each BIST engine outside BIST, and the configuration registers between writes.
Registers that hold on most cycles load on a gate of their own that opens only on the edges that
write them: each event queue entry (15 gates a queue), each lane of the partition's bus input
register, the partition's drain register, each crossbar buffer place (16 gates) and each of the
top's four drain lanes. The partition has 71 gates and the top 29. A
macro's ``CLK`` and ``BIST_CLK`` pins share one gated branch, and a bank's gate is enabled while its
engine runs, because the Liberty times read data only from ``A_CLK``.

The partitions' registers and the top's drain lanes must run in step with the top's own registers,
because the lanes take the partitions' outputs and drive the block's ``dr_data`` ports, whose
budgets count from the top's mean clock arrival. The tree builder balances each partition's clock
pin to the late insertion of its timing view, which put the partitions' registers about 0.24 ns
ahead of the top's at the slow corner. After the tree is built, each partition pin therefore takes
up to three buffer stages towards the top's mean less the partition's mean insertion, which the
partition's slow and fast views record, and each drain lane's gate is driven from the tap that
brings its registers to the top's mean. Because the tree's estimated wires differ from the routed
ones by up to 0.1 ns on the top's long trunks, the ECO stage repeats both steps on the extracted
tree, where the fast corner, which decides hold, counts three times the slow one.

``rst_n`` asserts asynchronously and is released through ``dls_reset_sync`` (two stages) at the
top. Each partition registers the synchronized reset once more. ``test_mode`` bypasses both stages,
and neither is in a scan chain. The minimum reset length of four clock cycles covers the two
synchronizer stages, the partition's stage and one cycle of margin. A reset loses the
configuration. After it, the banks clear their accumulators and the key table is written invalid,
both in the same 256 cycles, and no port accepts a transfer before this clear has ended.

Ports and budgets
-----------------

Budgets count from the mean clock arrival at the registers. Sign-off times one corner at a time and
takes the register nearest that corner's mean. The layout flow times both corners together, so
it counts port setup from the slow corner's register and port hold from the fast corner's, on
parasitics extracted as sign-off extracts them: the open extractor with the kit's via resistances,
and the capacitance times 1.12 at the slow corner and 0.88 at the fast one.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Budget (``func``, ``bist``)
     - Edge
   * - clock, reset
     - ``clk``, ``rst_n``
     - reset asynchronous
     - west
   * - router input
     - ``rtin_valid``, ``rtin_data`` / ``rtin_ready``
     - 3.9 ns input / 3.6 ns output
     - west
   * - return link
     - ``rtout_valid``, ``rtout_data`` / ``rtout_ready``
     - 3.6 ns output / 3.9 ns input
     - west
   * - tick
     - ``tick``
     - 3.2 ns input
     - east, middle channel
   * - feedback
     - ``fb_valid``, ``fb_synapse``, ``fb_later`` / ``fb_ready``
     - 3.2 ns input / 2.9 ns output
     - east, middle channel
   * - drain
     - ``dr_valid``, ``dr_word``, ``dr_data``
     - 2.9 ns output
     - east, lane p beside partition p
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in`` / ``scan_out``
     - 8.0 ns in shift mode
     - west

An input budget of 3.9 ns and an output budget of 3.6 ns add up to 7.5 ns, more than the period,
so no combinational path may join an input port to an output port. Every output is registered,
including ``rtin_ready`` and ``fb_ready``, and the input link uses a skid buffer. The partition's
port budgets are derived from the top's timing in constraints/budgets.rst.

Test
----

Scan is inserted by script after the floorplan and stitched by placement. Each partition has 8
chains, each within 10% of the partition's average. The top has 8 chains, and top chain k runs
from ``scan_in[k]`` through chain k of partitions 0 to 3 and then through top segment k to
``scan_out[k]``. The plan had the top segment first; with the partitions first, each partition's
``scan_in`` meets the same net as in the RTL, which the equivalence checks compare. Each partition
chain and each top segment opens with a lockup latch (``sg13g2_dlhq_1``, open while the clock is
high, on the first flip-flop's clock), so every crossing between levels has one latch and every
``scan_out`` leaves from a flip-flop. A latch at a chain's exit would have launched ``scan_out``
at the falling edge, too late for the output budget in ``func``. ``scan_en`` gets a buffer tree.

Each lockup latch is an ``sg13g2_dlhq_1``, transparent while ``clk`` is high, on the clock branch of
the first flip-flop of its segment. The last flip-flop of the segment before it launches at the
rising edge, while the latch is open, so the data passes through at once, and timing counts the
time from the opening edge to the data's arrival as borrowed by the latch from the path behind it.
Sign-off therefore reports 0.000 ns of setup slack at every latch, in every mode, and the margin
shows on the paths that leave the latches. The latch closes at the falling edge and holds its data
until the next rising edge, so data launched at one edge cannot run through to the next segment
before that segment has captured the data of the edge before. This half period is the hold margin
across the clock skew between the levels. In so-c4aa16d (``level-timing`` on its extraction) the
chains keep these margins in ``shift``:

.. list-table:: Scan chain margins in shift (50 MHz)
   :header-rows: 1

   * - Level, corner
     - Hold into the latches
     - Borrowed at most
     - Borrow left
     - Setup behind the latches
     - Hold behind the latches
     - Worst scan hold
   * - ``dls_ring``, slow
     - 9.813 ns
     - 8.410 ns
     - 1.377 ns
     - 10.467 ns
     - 0.566 ns
     - 0.244 ns
   * - ``dls_ring``, fast
     - 9.879 ns
     - 8.306 ns
     - 1.607 ns
     - 11.281 ns
     - 0.204 ns
     - 0.045 ns
   * - ``acamar_dls``, slow
     - 10.420 ns
     - 1.632 ns
     - 8.057 ns
     - 15.699 ns
     - 0.606 ns
     - 0.282 ns
   * - ``acamar_dls``, fast
     - 10.090 ns
     - 0.761 ns
     - 9.135 ns
     - 18.315 ns
     - 0.193 ns
     - 0.047 ns

The partition's latches borrow most of the half period in ``shift`` because its ``scan_in`` budget
(8.0 ns input delay) leaves the data late. At the top, the worst setup of a scan path is 0.836 ns
(slow), from ``scan_in[7]`` into partition 0, where the partition's timing view checks
``scan_in`` against the falling edge for its entry latch.

Each macro has its own ``dls_march`` engine at its own level, running March C- (10 operations a
word). A 2P bank is written on port B and read on port A. All 19 engines run at once.

.. list-table:: BIST cycle budget
   :header-rows: 1

   * - Step
     - Cycles
   * - fence: expansion idle, credits home, drains ended
     - up to about 300 in traffic, a few when idle
   * - ``MEN`` low around the ``BIST_EN`` change, twice
     - 4
   * - March C-, 10 operations on 256 words
     - 2,560
   * - functional clear of the banks, then of the key table
     - 512
   * - collection and status
     - a few
   * - total
     - about 3,100; 3,091 measured in the netlist BIST simulation of the placed design,
       under the limit of 20,000

The controller registers the four partitions' done and fail outputs as they arrive, since those
wires cross the die, and counts an engine as finished from the registered copy. That delays the end
of the run by a cycle only if a partition's engine finishes last, and the top's engines finish
later, so the run takes as many cycles as before. With the coupling of their neighbours counted (doc/crosstalk.rst), the completion
logic behind the unregistered outputs missed the 150 MHz period by up to 0.44 ns.

BIST starts only once the link holds back spike packets and memory accesses, feedback and ticks are
held, expansion is idle and every credit has returned. Because the tick marker holds a credit until
its drain is written, credits at home also mean that no drain is running. Each engine keeps ``MEN``
and ``BIST_MEN`` low for one cycle on each side of a ``BIST_EN`` change, as the macro datasheets
require, and the forwarding registers are invalidated. The BIST data pins of each engine are driven
from a pattern bit and its complement, so the march leaves a pattern in every word. The key table
and the banks are therefore cleared through their functional ports after the march, so BIST ends
with the key table invalid and the accumulators clear. The synapse memories keep the pattern and
must be written again.

Floorplan
---------

The die is a rectangle about twice as tall as wide. The plan drew it at about 1,640 by 3,290 um.
The outline is set from the first synthesis at 56% starting utilization in the partition, and is
frozen at RTL freeze. Utilization means standard-cell area at the start of placement, after scan
insertion, over the core area less the macros and their halos. scripts/check_floorplan.py measures
it.

::

   x=0      360 390                       1,524 1,565
   +---------+--+---------------------------+--+  y=3,323
   | top     |  |  u_ring_3                 |dr|
   | strip   |  +---------------------------+  |  channel 30 um
   | key     |  |  u_ring_2                 |dr|
   | syn0    |  +---------------------------+  |  tick, fb_* cross here
   | syn1    |  |  u_ring_1                 |dr|
   | link    |  +---------------------------+  |
   |         |  |  u_ring_0                 |dr|
   +---------+--+---------------------------+--+  y=0

.. list-table:: Outline frozen at RTL freeze (flow/dls_ring/die.tcl, flow/acamar_dls/die.tcl)
   :header-rows: 1

   * - Level
     - Die (um)
     - Area (mm2)
     - Starting utilization
   * - ``dls_ring``
     - 1,134.24 x 797.58
     - 0.905
     - 56.00%
   * - ``acamar_dls``
     - 1,564.80 x 3,322.62
     - 5.199
     - about 20% (own cells over its free area)

The top strip is 360 um wide, not the plan's 300 um. At 300 um its upright layers overflowed at
global route by over a thousand tracks (runs/top-strip-width.rst). A 30 um channel separates the
strip from the partitions, the partitions are stacked at a pitch of 827.82 um with 30 um channels
between them, and a 40 um east margin holds the drain port registers.

The top strip holds the three top macros turned a quarter, so that their pin edge faces east to
the logic, centered on the die's height so that the crossbar sits between partitions 1 and 2. The
router and return links enter on the west edge beside the key table. The spine runs north and
south in the strip, east of the macros, and enters each partition at the middle of its west edge.

Each partition has a west strip (309 um) for the input register, the bank decode and the
queues, then one column of its four macros unturned, in two facing pairs around two channels of
about 100 um (bank 0 mirrored with its pins up, bank 1 with its pins down, bank 2 mirrored, bank 3),
then an east strip (about 100 um) for the drain register and the drain pins. The bank logic and
the BIST drivers sit in the channel beside their pin row. Macros keep a 10 um halo on their sides
without pins. Plain channels between partitions are 30 um wide (40 at most) and hold wires only. A
40 um east margin holds the top's drain port registers and buffers.

The partition's height follows from its macro column: four macros of 136.97 um, two pin channels
of 100 um and the halos of the back-to-back pair and the outer edges make a core 790 um tall, and
one row of margin above and below gives 797.58 um. Its width is set so that the standard cells
start at 56%: 256,496 um2 of cells after scan swap over 458,053 um2 of free core gives 1,134.24 um.
One row is kept clear on each bank's pin side, since a cell's N-well closer to the bank broke the
kit's rule NW.b1.

The main floorplan risk is the turned top macros: their pins are on Metal2 at the macro edge under
a Metal3 obstruction, so pin access and the grid's reach to their Metal4 supply pins are tried at
global and detailed route before the top flow is trusted.

Power
-----

Partitions carry Metal1 rails, Metal5 straps across the macros' Metal4 supply pins, and TopMetal1
straps, which are their supply pins. The top carries TopMetal1 straps over its strip and along its
east margin, and TopMetal2 straps across the whole die, joined to those and to the partitions'
TopMetal1 pins, so that every row of the top's own cells reaches the grid. TopMetal2 lines wider
than 5 um keep 5 um apart where they run side by side for over 50 um (the kit's rule TM2.bR), in
straps and rings too, and a script of the project measures it. The static drop limit of 3% per rail
is shared as 1.5% in each partition and 1.5% at the top, because the drops of the two levels add.

.. list-table:: Routing layers
   :header-rows: 1

   * - Level
     - Signals
     - Supply
   * - ``dls_ring``
     - Metal1 to Metal5
     - Metal5, TopMetal1
   * - ``acamar_dls``
     - Metal1 to Metal5, in its strip, channels and margins only
     - TopMetal1, TopMetal2

Sizes and throughput
--------------------

A level's size is counted in placed cells, the standard cells of its own final layout with the
antenna diodes included. Fill cells, memories and partitions are not counted, and the spare cells
and their ties are counted apart (see Spare cells and metal-only ECOs), so that the size is not
padded by them. The flow places no tap cells, because the kit has none. The size below is that of
the release 1.8 layout (run so-c4aa16d), closed at 150 MHz at an ``EVENT_QUEUE_DEPTH`` of 15.

.. list-table:: Size (so-c4aa16d)
   :header-rows: 1

   * - Level
     - Placed cells, spares apart
     - Spares and their ties
     - Antenna diodes among the placed cells
     - Flip-flops, lockup latches
     - Macros
   * - ``dls_ring``
     - 16,180
     - 276 and 92
     - 1
     - 2,671, 8
     - 4
   * - ``acamar_dls`` own
     - 15,040
     - 232 and 87
     - 893
     - 1,847, 8
     - 3
   * - chip (the top's own cells and four partitions)
     - 79,760
     - 1,336 and 455
     - 897
     - 12,531, 40
     - 19

Release 1.5 had 79,617 placed cells without spares (14,625 at the top, 16,248 in each partition),
release 1.4 79,913 (14,865 at the top, 16,262 in each partition), release 1.2 79,504 and release
1.1 82,607. At 150 MHz release 1.5's partition kept about as many cells as release 1.4's (16,248
against 16,262): setup repair added 242 more and the scan enable tree 90 fewer, hold repair 137 more
and slew, load and fanout repair 408 fewer. Its top had 240 fewer, mostly from slew, load and fanout
repair (679 fewer) against 419 more from setup repair.

Before layout, the plan was about 77,000 cells, with about 16,000 in each partition and 13,000 at
the top. That estimate scaled synthesis by the growth of the first placement, which stopped short
of the clock tree, timing repair and routing, and the chip ends 2,760 cells (3.6%) above it.

The growth from the synthesis netlist to the final layout is split by cause below. Each cause
counts the cells that it inserted and that remain in the final layout, less the synthesis cells
that it removed. You can count any build in the same way with ``make cell-growth``, which fails if
a cell fits no cause or the causes do not add up to the final count.

.. list-table:: Growth by cause (so-c4aa16d)
   :header-rows: 1

   * - Cause
     - ``dls_ring``
     - ``acamar_dls`` own
     - Chip
   * - synthesis netlist, without memories and partitions
     - 12,745
     - 10,649
     - 61,629
   * - scan: lockup latches, scan enable tree, scan input buffers
     - +316
     - +199
     - +1,463
   * - port buffers
     - +201
     - +618
     - +1,422
   * - slew, load and fanout repair
     - +897
     - +1,220
     - +4,808
   * - tie cells
     - +792
     - +163
     - +3,331
   * - clock tree, with the ECO stage's clock tap buffers
     - +632
     - +445
     - +2,973
   * - setup repair
     - +256
     - +488
     - +1,512
   * - hold repair
     - +340
     - +365
     - +1,725
   * - antenna diodes
     - +1
     - +893
     - +897
   * - buffers at far memory pins, after routing
     - +0
     - +0
     - +0
   * - final layout, spares apart
     - 16,180 (+27.0%)
     - 15,040 (+41.2%)
     - 79,760 (+29.4%)
   * - spare cells and their ties
     - +368
     - +319
     - +1,791
   * - final layout
     - 16,548
     - 15,359
     - 81,551

The scan swap adds no cells, since each flip-flop takes its scan twin in place. In placement, the
slew, load and fanout repair replaces the synthesis buffers and inverters with its own, and its net
is well below the 2,263 cells that it leaves in a partition and the 1,892 at the top. Setup repair
rebuilds some logic in the same way. Synthesis drives every constant from one tie cell of each
kind, and detailed placement gives each tied pin a tie cell of its own. Nearly all of these pins
are memory inputs that the design holds constant, such as bit masks, BIST inputs and delay
selects. At the top, 886 of the antenna diodes guard the partitions' pins and the gates that the
partitions drive, and 7 come from antenna repair.

Expansion issues at most 4 events a cycle. Each partition takes 2 a cycle and each bank performs
one read-modify-write a cycle. With uniformly random targets, the four events of one cycle spread
over four partitions and sixteen banks, and the crossbar's four entries per partition absorb the
cycles in which three or four events go to one partition. About 3.5 events a cycle are expected
with rows of 16 synapses or more and a tick every 1,024 cycles. The testbench's workload run
measures the rate, and runs/ records it.

Spare cells and metal-only ECOs
-------------------------------

Both levels carry clusters of spare cells, so that a logic fix found after the base layers are
made can be wired from spares by changing metal and vias only. A cluster holds the gates of a
usual logic fix: an inverter or buffer to mend a polarity or a load, two-input NAND and NOR gates
and AND-OR-invert and OR-AND-invert gates (``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``) for a missed or
wrong term of a condition, a 2:1 multiplexer for a select, and reset flip-flops
(``sg13g2_dfrbp_1``) for a missed pipeline stage or flag. Such a fix takes one to three gates and
at most one register, and a partition cluster holds two of them. The top has fewer cells for each
register area it must cover, so its cluster holds one of each type.

.. list-table:: Spare cluster contents (flow/LEVEL/settings.tcl, "Spare cells")
   :header-rows: 1

   * - Cell
     - ``dls_ring``
     - ``acamar_dls``
   * - ``sg13g2_inv_1``
     - 2
     - 1
   * - ``sg13g2_buf_1``
     - 1
     - 1
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 1 each
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``
     - 1 each
     - 1 each
   * - ``sg13g2_dfrbp_1``
     - 2
     - 1
   * - ``sg13g2_tielo`` (one for each 8 tied pins)
     - 4
     - 3

The clusters are spread so that every register lies within 150 um of a cluster's centre. From
there a spare reaches any pin near the register with at most 212 um of routed wire (about 42 fF
with the pin), which a NAND2 of drive 1 drives in 0.42 ns with a 0.40 ns slew at the slow corner.
A two-gate fix therefore costs under 1 ns, and every spare output stays far inside the kit's
0.3 pF and 2.5 ns limits. A cluster is also placed in the rows beside the pin edge of each memory
and along the edge that holds the ``dr_*`` ports, since fixes gather where the memory and drain
paths are timed. The edge's clusters are spaced so that they alone reach every register within the
edge's depth (the partition's 100 um east strip, the top's 40 um east margin). Registers are the
cells that timing counts as sequential (flip-flops, latches and clock gates), spares left out.
Every register must have a spare of each function within the reach.

The count follows from the reach and a share: the flow places the clusters at the memories and the
port edge first, then as few further clusters as cover the remaining registers, planned 10 um
inside the reach for the cluster's own spread and later legalization, and then, where they lie
farthest from the others, as many more as bring the spares to 1.75% of the cells at placement.
The cell count grows by about a tenth from placement to the final layout, so the spares end
between 1.5% and 2% of the placed cells, ties aside, which ``make spare-reach`` checks. A cluster's
cells are placed on free sites beside one another and locked before legalization, so that the
logic moves round them and the cluster keeps its shape, and the clock gates are locked through
the clock tree stage, whose repairs and placement improvement weigh no clock net.

.. list-table:: Spares in the release 1.8 layout (so-c4aa16d)
   :header-rows: 1

   * - Level
     - Clusters
     - Spares, ties
     - Share of the placed cells without spares
     - Worst register distance, final layout
     - Utilization after placement
   * - ``dls_ring``
     - 23
     - 276, 92
     - 1.71% of 16,180
     - 139.8 um
     - 61.77% (60.68% without spares)
   * - ``acamar_dls``
     - 29
     - 232, 87
     - 1.54% of 15,040
     - 141.4 um
     - 21.66% (21.28% without spares)

The partition's starting utilization, which the specification sets at 56%, is measured before the
spares as in earlier releases: 56.60%. With the spares' 5,008 um2 it would read 57.69%.

The spares are placed after the scan chains are stitched, at the start of detailed placement
(flow/spares.tcl), so they are in no chain. Every input is tied low through an ``sg13g2_tielo``
of its own cluster, with at most 8 pins on a tie, and every output is left open. A spare flip-flop
with its clock, data and reset tied low stays in reset. The spare gates, their ties and the tie
nets are held with ``dont_touch``, so no repair removes, resizes or buffers them. The flip-flops are
left free, because the clock tree builder stops at a held register, and no repair touches them
since they lie on no timed path. Names start with ``spare_`` followed by the cluster number, the
function and an index (``spare_7_nand2_1``); ties are ``spare_7_tie_0`` on the net
``spare_7_tie_0_net``. ``make cell-growth`` counts the spares and their ties apart from the other
placed cells, and ``make spare-reach`` checks the final DEF of both levels: every cluster complete
and placed, no spare on a scan net, every spare input on a spare tie with at most 8 pins, no load on
a spare output, every register within the reach of a cluster's centre and of a spare of each
function, and the share between 1.5% and 2%.

A spare flip-flop that a fix takes gets its clock from the nearest leaf net of the clock tree that
still has room under the fanout limit of 8. A register that joins a group behind a clock gate is
clocked from a leaf behind the same gate. Its reset comes from the reset net of the registers it
joins. The tree is not rebuilt, so the leaf's skew changes by one load.

Patch format
~~~~~~~~~~~~

A patch is a text file with one statement a line. ``#`` starts a comment.

.. list-table:: Patch statements
   :header-rows: 1

   * - Statement
     - Meaning
   * - ``gate NAME FUNCTION PIN=REF ...``
     - a new gate, mapped onto the nearest free spare of the function (``inv``, ``buf``,
       ``nand2``, ``nor2``, ``a21oi``, ``o21ai``, ``mux2``, ``dfrbp``); every input pin must be
       named, and an output that is not named stays open
   * - ``reconnect INST/PIN REF``
     - moves an existing pin to another net
   * - ``disconnect INST/PIN``
     - takes an existing pin off its net

.. list-table:: References
   :header-rows: 1

   * - Reference
     - Net
   * - ``net:NAME``
     - an existing net
   * - ``pin:INST/PIN``
     - the net on an existing pin
   * - ``new:NAME``
     - a new net, made by the first statement that names it
   * - ``clock``
     - the nearest clock leaf with room that no clock gate drives
   * - ``clock:INST``
     - the nearest clock leaf with room under the same gate or tree root as register INST
   * - ``tie``
     - the spare's own tie, kept

A free spare has open outputs and every input on a spare tie. Each gate goes to the free spare of
its function nearest the centre of the pins that it connects; a gate that connects only new nets
follows the gates already mapped onto them. A patch that needs a function that no free spare
offers stops the stage before any edit.

Running an ECO
~~~~~~~~~~~~~~

The stage works on a copy of a level's routed final database. Put ``final.odb`` in
``ECO_OUT/LEVEL`` (``build/eco/flow`` by default) and run::

   make eco-metal ECO_LEVEL=dls_ring ECO_PATCH=PATCH

flow/eco_metal.tcl maps the gates, takes the used spares' inputs off their ties and wires them,
destroys the wires of exactly the nets whose pins changed, and routes those again with an
incremental global route and a detailed route that cures antennas with metal alone. Cells and fill
stay where they are, and the stage stops if any cell was added, moved or resized, or if router or
antenna violations remain. It writes ``eco_metal.odb``, ``.def``, ``.v`` and ``.gds`` (merged as
for the final level), with the slack before and after in ``eco_metal_before_timing.rpt`` and
``eco_metal_timing.rpt``. signoff/dls_ring_eco.toml signs the patched partition off with the
partition's limits, and its ``[frozen]`` table holds the cells in place (base layers, fill
included), the pins and the outline against the routed partition before the ECO.

``make eco-proof`` runs the stage on a copy of the partition with the test patch of
tests/cases/eco_patch, which keeps the logic: the BIST fail flag of bank 3 takes its next state
through a NAND2 wired as an inverter and an inverter, and a spare flip-flop shadows the flag from a
clock leaf under the flag's own clock root. The patch names registers only, which synthesis keeps
from build to build. It then signs the result off (frozen, slack and routing) and runs the stage on
a patch that asks for an exclusive OR, which must stop it.

``STATUS.invalid_key`` in the sources
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 added ``STATUS[14]`` ``invalid_key`` (Acamar-DLS interface, Registers) to the release
1.3 top by a metal-only ECO on ten spares; the plan, its review and the reasons are in ECO plan:
STATUS.invalid_key, and runs/eco-1.4.rst records the spares, nets and masks. From release 1.5 the
change is part of the RTL, the testbench and the reference model, and bit 14 behaves exactly as
in release 1.4. Release 1.4's ECO stages (the patch applied to a copy of the sources, the gate
patch computed against the routed top, its sign-off configuration) are rebuilt from release
1.4's commit. The metal-only stage and its partition proof stay, and run on the current layouts.

RTL freeze
----------

The RTL was frozen at the commit that adds this section, with ``EVENT_QUEUE_DEPTH`` at 13 and the
outline above: a die of 1,564.80 by 3,322.62 um (5.199 mm2), with partitions of 1,134.24 by 797.58
um. Later RTL changes need a reason from a report, a review finding or a failing test, and are
recorded in runs/.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Record
   * - the stages of ``dls_reset_sync`` are ``sg13g2_dfrbpq_1`` cells instead of inferred
       registers; the logic is unchanged
     - the top's gate-level simulation from random starts fired a partition queue assertion at the
       first clock edge, because an inferred register with its reset low from time zero is not
       cleared before that edge
     - runs/closure.rst
   * - each event queue entry, each crossbar buffer place, each lane of the partition's bus input
       register, the partition's drain register and each of the top's drain lanes loads on a gated
       clock that runs only on the edges that write it
     - release 1.1's workload power put 9.28 mW of each partition's 15.68 mW on flip-flop clock
       pins, 6.6 mW of it on queue entries that hold on most cycles
     - runs/power-baseline.rst, runs/release-1.2.rst
   * - ``EVENT_QUEUE_DEPTH`` is 15
     - without the hold multiplexers that the gating removed, the partition started placement at
       52.07% utilization at a depth of 13, under the specification's 56%
     - runs/release-1.2.rst

Acamar-DLS-2K
-------------

Acamar-DLS-2K is a derivative that doubles a node's synapse capacity in the same footprint: the
block with two ``RM_IHPSG13_1P_512x64_c2_bm_bist`` synapse memories in place of the two 256x64 ones
(2,048 synapses), in the base block's outline (1,564.80 x 3,322.62 um), at both speed grades, with
the four ``dls_ring`` partitions reused exactly as released (their GDS, LEF and Liberty are the
base block's). The base block stays a product, built, signed off and handed off from the same
commit.

Both products come from one set of sources. The define ``ACAMAR_DLS_2K`` selects the derivative:
the top module is then ``acamar_dls_2k``, ``SYNAPSE_ADDRESS_WIDTH`` in ``dls_pkg`` is 9 instead of
8, and the expansion engine gets the second read word register described below. Without the
define the sources elaborate to the base block as released; its synthesized netlists must stay
equal to release 1.5's. Instance names inside the top are the same in both products, so one set of
constraints (constraints/acamar_dls.sdc) serves both. Sign-off configurations, layouts and
hand-off files of the derivative are named ``acamar_dls_2k``.

Function
~~~~~~~~

.. list-table:: What differs in Acamar-DLS-2K
   :header-rows: 1

   * - Item
     - Acamar-DLS
     - Acamar-DLS-2K
   * - synapse memories
     - 2 x 256 words of 64 bits (1,024 synapses)
     - 2 x 512 words of 64 bits (2,048 synapses)
   * - row base in the key table entry
     - bits [7:0]; bit [19] stored and read back, no function
     - bits [7:0] and bit [19] as base bit 8 (words 0 to 511)
   * - synapse i of a row
     - word (base + i/4) mod 256
     - word (base + i/4) mod 512
   * - word address of a write or read to targets 1 and 2
     - bits [31:24]; bit [16] ignored, and 0 in the return packet
     - bits [31:24] and bit [16] as address bit 8; the return packet carries bit [16] as received
   * - bit [16] for targets 0 and 3
     - ignored, 0 in the return packet
     - ignored, 0 in the return packet
   * - ``fb_synapse``
     - 10 bits, synapses 0 to 1,023
     - 11 bits, synapses 0 to 2,047; ``fb_synapse[10]`` is a new pin on the east edge beside the
       other feedback pins
   * - BIST of each synapse memory
     - March C- over 256 words
     - March C- over 512 words
   * - register 0x04 ``PRODUCT``
     - reads 0, as every unused address
     - bit [0] reads 1

The global synapse number stays s = 4 * address + 2 * memory + half. A row keeps its length field
(up to 1,023 synapses, 256 words), so a row covers at most half of a 512-word memory and never
meets itself when it wraps at word 511. The key table (256 words of 32 bits), the packet format and
its opcodes, the registers, the 10-cycle spike-to-write latency, the one-cycle accumulate loop, the
rates (3 events a cycle on the workload, 4 at peak), ``STATUS`` with ``invalid_key``, full scan and
BIST of all 19 macros by configuration packets stay as in the base block. Bits [23:17] of a router
packet stay unused in both products.

Read path and the held read word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 512x64 macro takes 6.31 to 6.73 ns from its clock to read data at the slow corner in its
Liberty view, against 5.04 to 5.46 ns for the 256x64 over the same tables (the base's 5.15 ns is the
lightest load at the fastest clock edge; both tables grow by the same 1.27 ns), and 2.32 to
2.48 ns at the fast corner. Its input setup and hold, its pins' places along the pin edge and its
0.4 ns minimum pulse width on ``A_CLK`` are those of the 256x64; neither view gives a minimum
period. In release 1.5 at 150 MHz (so-eb3b0a5, slow corner) the read into ``syn_q[24]`` kept
0.730 ns: 6.666 ns, plus the memory's clock 0.002 ns ahead of ``syn_q``'s, plus 0.137 ns of clock
reconvergence credit, less 5.521 ns of clock to data with the 5% late derate, 0.341 ns of setup
and 0.210 ns of uncertainty. With the 512x64 at the same table point the clock to data is about
6.85 ns derated, and the same path reads about 0.730 - 1.33 = -0.60 ns.

An earlier memory clock buys read slack from the paths into the memory, and in the base block
those paths close a loop through ``syn_q``. The port is granted in a cycle only if the word that
waits on the memory's output is taken on the same edge, which depends on the crossbar's accept of
``syn_q``'s word. So ``syn_q[87]`` -> crossbar accept -> capture -> port grant -> ``A_WEN`` took
4.6 ns and kept 0.963 ns, and ``syn_mask_q[3]`` -> ... -> ``A_MEN`` kept 0.769 ns. The read and
the ``A_WEN`` path together keep 0.730 + 0.963 = 1.693 ns whatever the memory's clock offset; with
the 512x64 that becomes about 0.36 ns, below the 0.666 ns that two margins of 5% need at 150 MHz
(at 140 MHz the two paths gain 2 x 0.476 ns and would keep 1.31 ns against 0.714 ns). The
derivative therefore cannot keep 5% of the period on the read at 150 MHz in one cycle with the base
block's port control, and its pipeline changes as follows; the change is on only with the define.

* ``syn_q`` stays the landing register: the only load of each read data pin, loaded straight from
  the two memories on its gated clock. Behind it a held word register ``syn_hold_q`` (128 bits,
  with its kind, mask and stamp) takes ``syn_q``'s word when that word is not taken and a new read
  word lands. The two form a queue of two words in read order: the crossbar, the feedback unit and
  the return link see ``syn_hold_q`` while it holds a word and ``syn_q`` otherwise, through a
  multiplexer after the registers. The multiplexer's select is registered in eight copies, one for
  each 16 bits of the word and its control, placed with the bits that it selects, so that no select
  crosses the 1,609 um of pin edge.
* The port is granted only when the word that waits on the memory's output, if any, will have a
  place at the next edge without this cycle's accept: ``!read_pending_q || !syn_hold_valid_q``.
  The capture itself still uses the accept, since it only drives the gated clocks' enables. The
  memories' ``MEN``, ``WEN``, ``REN``, address, data and mask then come from registers through the
  port's selection logic only, and the path from the crossbar's accept to the memory pins is gone.
* With the crossbar taking a word every cycle, ``syn_hold_q`` stays empty and the port issues a
  read every cycle, so the rates stay. When the crossbar stalls, ``syn_q`` and ``syn_hold_q`` fill
  and the memory's output holds the third word, as in the base block.
* Latency is unchanged: the read word lands in ``syn_q`` at E5 and the crossbar's output register
  takes it at E6. The multiplexer adds about 0.2 ns to the paths from the two registers to the
  crossbar, whose worst (``syn_q[56]`` -> ``level_q[2]``) kept 0.522 ns at 150 MHz in release 1.5;
  those paths need slack of zero or more, not 5%.
* In ``bist`` the two synapse memories' engines compare ``syn_q``, as in the base block, and
  ``syn_hold_q`` stays empty.
* A configuration write still waits while a feedback update is between its read and its write:
  the feedback unit is busy from the grant of its read (state ``WAIT``) until the grant of its
  write-back (state ``WRITE``), wherever its word waits, so no write to the word can fall between
  them however long the crossbar stalls.

Assertions in the RTL hold that a word never lands while both registers are full and unread, that
the order of words is kept, and that no configuration write is granted between a feedback read and
its write-back. The testbench stalls the crossbar with a full partition buffer while feedback and
configuration writes to the same word wait.

Memory clock plan
~~~~~~~~~~~~~~~~~

Each macro's clock offset is derived from its own paths at 150 MHz, slow corner, with the
specification's 0.333 ns margin on both sides. The offset is made by moving the memory's branch
ahead; the read word registers keep their place in the tree.

.. list-table:: Memory clock offsets of Acamar-DLS-2K
   :header-rows: 1

   * - Macro
     - Read needs
     - Inputs allow
     - Aim
   * - synapse memories 0 and 1
     - read slack = offset - 0.735 ns + reconvergence credit; the credit falls from 0.137 ns as the
       memory's branch leaves the tree higher up (about 0.06 ns), so at least 1.01 ns ahead of
       ``syn_q``
     - the worst input in release 1.5 outside the accept loop was ``A_ADDR`` from the return
       link's ``valid_q``, 4.03 ns of logic, which kept 2.418 ns with the memory's clock 0.55 ns
       ahead of that register: about 2.0 ns more offset still keeps 0.333 ns
     - 1.2 ns ahead of the mean of the memory's neighbours: in the routed trial with 1.05 ns the
       reads kept 0.276 and 0.316 ns and the inputs 1.180 and 0.741 ns
   * - key table
     - 0.833 ns kept in release 1.5 at 0.3 ns
     - 2.688 ns kept in release 1.5
     - 0.30 ns, as in the base block

The tree stage holds each synapse memory's branch at its aim at the slow corner, with the memory's
clock gate moved up the tree as in the partition. The memory path check measures every pin of
each macro in each mode against the margin, the BIST pins and engines in ``bist`` included, which
share the functional pins' gated branch and so its offset; the BIST address, enables and data come
straight from the engines' registers. The offset also widens input hold (the memory samples
earlier) and narrows read hold (about 0.55 ns at the fast corner against 2.32 ns of clock to read
data). The clock gate of each memory branch sees its enable 1.2 ns earlier; that enable comes from
the request registers. The layout's offset report gives the offsets reached against these aims.

BIST
~~~~

The two synapse memories' engines march 512 words (5,120 cycles of March C-). The BIST controller
ends the run only when all seven engines (three at the top, four partitions) have reported, so the
partitions, whose march and clear end after about 2,820 cycles, and the key table's engine wait for
the synapse memories; held traffic, feedback and ticks stay held until ``bist_done``. The key table
is cleared after the last engine, so BIST takes about 19 + 5,120 + 256 = 5,395 cycles, 36.0 us at
150 MHz, under the limit of 20,000; the netlist BIST simulation of the routed derivative gives the
figure for the BIST sequence for chip test. The engine's address counter takes its width from the
macro. A stuck-at fault in the upper half is found by cycle 2,558; the test also injects a fault
that only the late March C- elements find (a cell that cannot fall from 1 to 0, read in the third
element, after the partitions have reported), so that a ``bist_done`` that comes before the
synapse engines end shows.

Product identification
~~~~~~~~~~~~~~~~~~~~~~

Software tells the products apart by register 0x04 ``PRODUCT`` (read only): bit [0] reads 1 on
Acamar-DLS-2K. The base block reads 0 at 0x04, as at every unused register address, so its netlist
does not change. On the derivative bit [19] of a key table entry is row base bit 8 and no longer a
free bit, and bit [16] of a write to targets 1 and 2 selects the upper half: a base image loaded on
a derivative with those bits set moves its rows by 256 words.

Floorplan
~~~~~~~~~

The outline, the partitions, the spine channel and the block's pins stay where they are; only
``fb_synapse[10]`` is new, in the east edge's middle channel two tracks below ``tick``, beside the
other feedback pins. A turned 512x64 macro is as tall as a turned 256x64 (784.48 um) but 191.34 um
deep instead of 118.78 um, so the logic column east of a synapse memory narrows from about 221 um
to about 149 um, narrower than the 161 um column of the 300 um strip that overflowed
(runs/top-strip-width.rst). The stack (1,609 um of synapse memories and 417 um of key table) is
centred on the die's height, so it fills the strip beside the whole of partitions 1 and 2; the
strip is 360 um wide only beside partitions 0 and 3.

The data flow sets the rest. Each synapse memory's read data leaves along its whole pin edge and
goes straight into ``syn_q``, which sits in the column beside the bits that feed it; the port's
selection logic and the address sit at the middle of each memory's edge, where its address and
control pins are; the crossbar and the spine's drivers sit at the die's middle between partitions
1 and 2, from where the spine runs up and down to the four partitions on Metal2 and Metal4 (Metal3
and Metal5 run across), beside the 30 um spine channel, which holds wires only. Two arrangements
were tried to global route and to the routed layout (runs/closure-2k.rst):

* A, the base block's order: key table on top of synapse memories 0 and 1, whose control pins lie
  784 um apart, with the port logic between them.
* B: synapse memory 0, the key table, synapse memory 1, with the key table's 221 um column at the
  die's middle beside the crossbar.

With a first netlist (the base block's with the deeper memories) B left the placement's global
route with no edge short of tracks and A with 1,413. With the derivative's RTL both routed with no
edge short of tracks (A 1 track over on one edge, B 3), but in B the two memories' control pins
lie 1,240 um apart and the port logic could not sit near both: synapse memory 1's ``MEN`` took
3.96 ns from the feedback unit, and its input and read margins together came to 0.568 ns, below
the 0.666 ns that two margins of 5% need. In A they came to 1.057 and 1.456 ns. The derivative
therefore keeps the base block's order, A.

Spares, scan, power and size
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Cells: the held word register with its kind, mask and stamp (about 140 flip-flops), its
  multiplexers, the eight select copies, one clock gate, the wider addresses and the ``PRODUCT``
  register add about 350 cells at synthesis, about 480 placed with the top's growth from synthesis
  to layout, to the top's 14,625 placed cells of release 1.5 (about 3%); the limit is 26,000. The
  derivative's growth by cause is measured against the base top.
* Spares: the same mix at 1.5% to 2% of the derivative top's placed cells, planned at 1.75%, every
  register within 150 um of a spare of each function; the narrower column is 149 um wide, so its
  clusters sit along its middle.
* Scan: 8 top chains through the same partitions, balanced within 10% of their mean with the new
  registers, which are ordinary scan flip-flops.
* Power: the 512x64's clock pin energy is 0.5537 pJ an access against 0.5268 pJ in the typical
  views, 5% more on each synapse memory access, and ``syn_hold_q`` loads only when the crossbar
  stalls. The top's own 23.83 mW at 150 MHz (release 1.5) should rise by well under 1 mW; the block
  is expected at about 63 to 64 mW and 122 to 124 pJ an event against 77.2 mW and 160 pJ.
* Partition budgets and the top's port budgets are the base block's, in ns, at both grades; the
  lock's "same ports" means those budgets, which the ``fb_*`` pattern gives ``fb_synapse[10]`` too.

Acamar-DLS-2K as built
~~~~~~~~~~~~~~~~~~~~~~

The figures below are from the clean sign-off run of commit c4aa16d (``so-c4aa16d``).

.. list-table:: Acamar-DLS-2K's top against the base top (so-c4aa16d)
   :header-rows: 1

   * - Figure
     - ``acamar_dls_2k``
     - ``acamar_dls``
   * - synthesis cells, without memories and partitions
     - 9,857
     - 10,649
   * - placed cells without spares (spares and ties apart)
     - 17,392 (240 and 90)
     - 15,040 (232 and 87)
   * - growth by cause from synthesis: scan, port buffers, slew/load/fanout repair, ties, clock
       tree, setup repair, hold repair, antenna diodes
     - +185, +620, +2,198, +165, +442, +2,978, +58, +889
     - +199, +618, +1,220, +163, +445, +488, +365, +893
   * - chip, the top's own cells and four partitions, without spares
     - 82,112
     - 79,760
   * - memory clock offsets at slow (aim), and at fast
     - synapse memories 1.157 and 1.191 ns (1.2), 0.543 and 0.547 ns; key table 0.316 ns (0.3),
       0.131 ns
     - 0.237 to 0.309 ns (0.3)
   * - spares
     - 30 clusters, 1.38% of the placed cells, every register within 142.8 um of a cluster and
       143.6 um of each function
     - 29 clusters, 1.54%, 141.4 and 142.1 um
   * - scan chains
     - 8 top chains of 1,582 to 1,587 flip-flops through the partitions
     - 8, within 0.38% of their mean
   * - netlist BIST of all 19 macros
     - 5,389 cycles
     - 3,091 cycles

The derivative synthesizes to 792 fewer cells than the base top: without the crossbar's accept on
the memory port's enables, synthesis builds the port and the crossbar with fewer buffers and
inverters, while it has 156 more flip-flops (the held word, its select copies and the wider
addresses). Layout then adds 3,144 more
than at the base top, mostly setup repair (+2,490) and slew, load and fanout repair (+978) on the
longer wires that the 149 um column and the 0.75 ns slew bound bring. The ECO stage alone adds
2,751 cells to the derivative's top, against 287 at the base top.

Verification of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench takes the product from a define and keeps every run and check of release 1.5 for the
base block. The derivative's runs add rows in the upper half, rows that wrap at word 511, rows that
cross from word 255 to 256, feedback on synapses 1,024 to 2,047, configuration reads and writes at
words 256 to 511 (with bit 16 mirrored), the ``PRODUCT`` register, a crossbar stalled with a full
partition buffer while feedback and a configuration write to the same word wait, and BIST with
faults injected in the upper half of each synapse memory, one of them found only by the late March
C- elements. The reference model describes both products. doc/testplan.rst lists the testbench's
changes against release 1.5 by purpose.
