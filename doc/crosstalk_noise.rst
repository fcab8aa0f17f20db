Crosstalk noise
===============

A routed net that is held at 0 or 1 by its driver picks up a glitch when the nets beside it
switch, through the coupling capacitance between the wires. If the glitch passes the switching
threshold of an input that the net reaches, a register can take a wrong value, a clock can pulse
twice or a reset can fire. Sign-off does not measure this noise. The project's own check bounds
the glitch on every net of each level (``dls_ring``, ``acamar_dls`` and ``acamar_dls_2k``) at both
speed grades and compares it with the DC noise margin of the inputs that the net reaches.

The check reads each level as the level timing reads it: the routed DEF, the SPEF files that the
sign-off run extracted at the slow and the fast corner (coupling capacitances kept as ``*CAP``
entries between nets), the kit's Liberty views and the constraints of the modes ``func``,
``shift`` and ``bist``. Inside a top, the partition is its timing view. The noise margins come
from DC transfer curves of the kit's transistor netlists, simulated with ngspice.

Running the check
-----------------

The levels follow ``TOP`` and ``CHECK_PARTITION`` as in the level timing, so ``TOP=acamar_dls``
checks the partition and the base top, and ``TOP=acamar_dls_2k`` checks the derivative's top.
``make signoff`` runs it for both tops at both grades, and the bad case once.

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``make noise-margins``
     - writes the margin file ``build/checks/noise/margins.json`` from the DC transfer curves,
       again whenever its generator ``scripts/noise_margin.py`` changes
   * - ``make check-noise TOP=... SPEED_GRADE=...``
     - checks every level of the top at the grade and fails where a net is over its margin
   * - ``make check-noise-LEVEL``
     - checks one level
   * - ``make noise-pins-LEVEL-MODE-CORNER``
     - runs one timing session, so that ``make -j2 NOISE_THREADS=2`` runs two at once
   * - ``make check-noise-case``
     - runs the check on the bad input in ``tests/cases/noise`` and passes only if the check
       fails there with the lines that ``expected.txt`` lists

Each session writes every pin of every net with its slews, arrivals, slacks, constant value and
clocks to ``LEVEL/MODE_CORNER.tsv`` (``scripts/noise_pins.tcl``, which loads the level with the
procedures of ``scripts/flat_design.tcl``). ``scripts/crosstalk_noise.py`` then judges the level
and writes the report ``LEVEL.rpt`` and the figures ``LEVEL.json`` into
``build/checks/noise/grade_GRADE`` (``build/checks/acamar_dls_2k/noise/grade_GRADE`` for the
derivative).

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``NOISE_MODES``
     - ``func shift bist``
     - modes timed; a net must pass in every one
   * - ``NOISE_CORNERS``
     - ``slow fast``
     - corners, each with its own supply, parasitics, slews and margins
   * - ``NOISE_THREADS``
     - 4
     - threads of each timing session
   * - ``NOISE_MACRO_FRACTION``
     - 0.30
     - margin of a memory input, as a fraction of the supply
   * - ``NOISE_PORT_DRIVER``
     - ``sg13g2_buf_4/X``
     - driver of the input ports, as the constraints set it
   * - ``NOISE_COUPLING_SCALE``
     - 1
     - factor on every coupling capacitance, to see how far a level is from failing
   * - ``NOISE_SHOWN``
     - 10
     - nets listed among the worst

Glitch bound
------------

The victim is taken as one node. Its driver holds it at the rail through a resistance *R*, and
its total capacitance *C*\ :sub:`tot` includes the ground capacitance, every coupling capacitance
and the receivers' pin capacitances. An aggressor *i* coupled through *C*\ :sub:`c,i` ramps over
the supply *V*\ :sub:`DD` in the time *t*\ :sub:`r,i` and injects the current
*C*\ :sub:`c,i` *V*\ :sub:`DD` / *t*\ :sub:`r,i` while it ramps. The node then follows

   *C*\ :sub:`tot` d\ *v*/d\ *t* + *v*/*R* = *C*\ :sub:`c,i` *V*\ :sub:`DD` / *t*\ :sub:`r,i`

and peaks at the end of the ramp at

   *V*\ :sub:`i` = *R* *C*\ :sub:`c,i` (*V*\ :sub:`DD` / *t*\ :sub:`r,i`) (1 − exp(−*t*\ :sub:`r,i` / *R* *C*\ :sub:`tot`))

Because 1 − e\ :sup:`−x` ≤ *x*, the peak never exceeds the charge-sharing limit
*V*\ :sub:`DD` *C*\ :sub:`c,i` / *C*\ :sub:`tot`. The check sums the peaks of all aggressors as
if they switched together in the same direction, which bounds the peak of their sum. Rising
aggressors are summed onto a victim held low and compared with the low margin, falling ones onto a
victim held high and compared with the high margin. An aggressor that the mode holds constant by
case analysis is quiet, and one outside the timing session counts as a step, at the
charge-sharing limit. Each corner is evaluated with its own supply (1.08 V slow, 1.32 V fast),
resistances, slews and margins, and the worse corner and mode are reported.

The terms come from the following sources.

.. list-table::
   :header-rows: 1

   * - Term
     - Source
   * - *R*, cell driver
     - slope d(delay)/d(load) of the driver's ``cell_fall`` table for a victim held low
       (``cell_rise`` for one held high), at the slew of the driving input from the timing session
       and at the net's total capacitance, the largest over the driver's arcs
   * - *R*, memory or partition output
     - the same slope in the memory's Liberty view or the partition's timing view
   * - *R*, input port
     - the constraints' driving cell ``sg13g2_buf_4/X``
   * - *R*, tie cell
     - ngspice, output pulled to the margin (table below)
   * - *R*, wire
     - added in full: the largest resistance in the SPEF's RC tree from the driver's pin to a
       receiver's pin
   * - *C*\ :sub:`tot`
     - total capacitance of the net in the SPEF times ``*C_UNIT``, plus the receivers' pin
       capacitances from Liberty; the 20 fF load on output ports is left out
   * - *C*\ :sub:`c,i`
     - every SPEF coupling entry between the two nets, each counted once
   * - *t*\ :sub:`r,i`
     - the fastest slew at any pin of the aggressor (``slew_min_rise`` or ``slew_min_fall``),
       stretched to the full ramp by the Liberty thresholds of the aggressor's driver: 20 to 80%
       for the kit's cells (slew / 0.6), 30 to 70% with a slew derate of 0.5 for the memories
       (slew × 1.25)

The table slope is the delay that the output adds per unit of load while one transistor network
drives the output across the supply. The generator checks it against the kit's inverter: with
the output pulled to the noise margin, ngspice gives a holding resistance of 3.47 kΩ (held low)
and 4.32 kΩ (held high) at the slow corner, while the inverter's tables give a least slope of
3.68 and 4.32 kΩ. Every slope is multiplied by the ratio of the two where the resistance is larger.
The ratio came out at 1.000 at both corners, so the slopes stand as they are. The resistance of
a holding transistor grows the farther its output is pulled, so its value at the margin bounds
every glitch up to the margin.

Noise margins
-------------

The kit's Liberty views hold no noise tables. ``scripts/noise_margin.py`` reads the cells'
transistor netlists from the kit (``sg13g2_stdcell.spice``) at run time and sweeps every input of
every logic cell (antenna, decap, fill, tie, signal-hold and three-state cells are left out, and
the design uses none of the last two kinds) from 0 V to the supply in 400 steps, for every state
of the cell's other inputs. The first stage behind the input is the channel-connected group of
transistors that it gates, and its outputs are the nodes where n- and p-channel devices meet. On
each curve that swings over half the supply, the unity-gain points give *V*\ :sub:`IL` (first
point with a gain magnitude of 1) and *V*\ :sub:`IH` (last such point). A held CMOS driver sits at
its rail, so the low margin is *V*\ :sub:`IL` and the high margin *V*\ :sub:`DD` − *V*\ :sub:`IH`.
Each input keeps the least over its curves. The slow corner uses the section ``mos_ss`` of the
kit's MOS corner library at 125 C, and the fast corner ``mos_ff`` at −40 C.

Every input is held to its own margin. A receiver that has none, such as a partition's pin seen
from the top or an output port, is held to the least margin over all inputs. The memories come
with no transistor netlist. Their inputs are held to 30% of the supply, about two thirds of the
least cell margin, to leave room for input stages that may not switch in the middle of the
supply. This figure is an assumption, not a measurement.

.. list-table:: Margins from the generator's run on the kit, in V
   :header-rows: 1

   * - Input
     - Low, slow
     - High, slow
     - Low, fast
     - High, fast
   * - ``sg13g2_inv_1`` A
     - 0.477
     - 0.471
     - 0.579
     - 0.569
   * - ``sg13g2_nand2_1`` A
     - 0.485
     - 0.466
     - 0.596
     - 0.553
   * - ``sg13g2_sdfrbpq_1`` D / SCD
     - 0.469
     - 0.479
     - 0.566
     - 0.586
   * - ``sg13g2_sdfrbpq_1`` SCE
     - 0.482
     - 0.469
     - 0.582
     - 0.566
   * - ``sg13g2_sdfrbpq_1`` RESET_B
     - 0.512
     - 0.458
     - 0.619
     - 0.536
   * - ``sg13g2_sdfrbpq_1`` CLK
     - 0.477
     - 0.471
     - 0.579
     - 0.569
   * - ``sg13g2_slgcp_1`` GATE
     - 0.474
     - 0.477
     - 0.563
     - 0.586
   * - ``sg13g2_slgcp_1`` SCE
     - 0.477
     - 0.482
     - 0.569
     - 0.586
   * - ``sg13g2_slgcp_1`` CLK
     - 0.463
     - 0.485
     - 0.559
     - 0.592
   * - least over all 186 inputs
     - 0.455 (``nor4`` C)
     - 0.452 (``buf_4`` A)
     - 0.530 (``nor4`` D)
     - 0.526 (``nand4`` A)
   * - memory input (0.30 *V*\ :sub:`DD`)
     - 0.324
     - 0.324
     - 0.396
     - 0.396

The same run gives the holding resistances of the tie cells with the output pulled to the least
margin: ``sg13g2_tielo`` 2.86 kΩ and ``sg13g2_tiehi`` 4.20 kΩ at the slow corner, 1.15 kΩ and
1.70 kΩ at the fast one.

Classes of nets
---------------

A glitch on a clock, an asynchronous reset, an enable of a clock gate or of scan, or a memory's
control pin acts at once, whenever it comes. Such nets are judged without switching windows and
none may be over its margin. A net takes the first class in the table that fits it.

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
     - Judged
   * - clock
     - any pin on the clock network, as the timer propagates the clocks
     - without windows
   * - reset
     - reaches ``RESET_B`` or ``SET_B`` of a register, or the partition's ``rst_n`` in a top
     - without windows
   * - enable
     - reaches ``GATE`` or ``SCE`` of a clock gate or ``SCE`` of a scan register, lies in the
       buffer and inverter tree of ``scan_en`` or ``test_mode``, or reaches the partition's
       ``scan_en`` or ``test_mode`` in a top
     - without windows
   * - memory control
     - reaches ``CLK``, ``MEN``, ``WEN``, ``REN``, ``BIST_EN``, the BIST clock and enables, or
       ``DLY`` of an ``RM_IHPSG13`` memory
     - without windows
   * - data
     - every other net
     - window test

Window test
-----------

A data net over its margin is harmless when no aggressor that can switch while its receivers
sample it is large enough to pass the margin. In each mode and corner:

1. The victim may change from *L* to *H*. At each receiver, *H* is the earliest late arrival plus
   the setup slack and *L* the latest early arrival less the hold slack, and over the receivers
   the check takes the latest *L* and the earliest *H*. A glitch that ends before *H* settles
   before any register behind the receiver takes its value, as a late transition would, and one
   that starts after *L* does not disturb the previous capture.
2. Each aggressor switches from its earliest to its latest arrival in the glitch's direction over
   all its pins, widened at each end by its full ramp. The end is extended by the time the
   victim takes to decay to a tenth of the margin, *R* *C*\ :sub:`tot` ln(10 *V* / *M*).
3. The times are compared modulo the clock period, since every arrival counts from the same
   edge of ``clk``. The check fails when a mode holds other than one clock.
4. The aggressors whose extended window does not lie within *L* to *H* are summed. The net is
   harmless if that sum stays under nine tenths of the margin, because the others leave less than a
   tenth of it.

A receiver without required times is handled as follows. An input of a gate whose arc the
mode's constants disable (it has an arrival but no required time, while the gate's output has
one) or whose output the constants hold is left out. A gate's other inputs are followed through
its fanout. A register or memory pin is judged by its clock pin's arrivals and its own setup and
hold tables, and a check whose condition the constants make false samples nothing (for example
a memory's data setup with ``A_MEN`` held off in ``bist``). A partition's pin that the mode leaves
untimed samples nothing, because the partition's timing view holds a check for every pin that a
register inside samples in that mode. Any other receiver without required times fails the test.

Results
-------

.. list-table:: Worst glitch over margin by class, release 1.8 layouts (run so-c4aa16d),
   ``make check-noise``, the same at both grades; data as worst ratio (nets over the margin /
   harmless by window / failures)
   :header-rows: 1

   * - Level
     - Clock
     - Reset
     - Enable
     - Memory control
     - Data
   * - ``dls_ring``
     - 0.115
     - 0.730
     - 0.370
     - 0.506
     - 1.074 (1 / 0 / 1)
   * - ``acamar_dls``
     - 0.079
     - 0.660
     - 0.677
     - 0.769
     - 1.083 (2 / 2 / 0)
   * - ``acamar_dls_2k``
     - 0.273
     - 0.572
     - 0.958
     - 0.677
     - 1.206 (15 / 15 / 0)

No clock, reset, enable or memory control net is over its margin. The closest is the derivative's
clock gate enable ``net4113`` (0.958, ``func``, fast corner). One data net fails the window test,
in the partition at both grades: ``u_bank_2.p2_weight_q[10]``, a register output held by an
``sdfrbpq_1`` (4.75 kOhm) with 65 loads and 65.5 of its 105.5 fF coupled, reaches 503 mV against
468 mV at the slow corner (1.074). It is shown harmless in ``func`` and ``shift``, but in ``bist``
the run flag fences the accumulate path that it feeds, its receivers have no required times, and
the rule above cannot show the glitch harmless. It is listed as open.

On release 1.7's layouts (build b15, before the ECO stage repaired against the coupling bound)
three data nets failed: ``_10335_`` in the partition at 150 MHz (1.195, an ``o21ai_1`` whose slow
decay carried the glitch past its register's span), and in the derivative's top ``net6220``
(1.127, a neighbour falling 26 ps before the receivers' hold bound) and ``net5457`` (1.031, into
``A_MEN`` and ``A_WEN`` of ``u_expand.u_sram_1`` through an inverter, untimed in ``bist``). The
worst memory control net was then at 0.970 of its assumed margin. The repaired layouts no longer
have them.

The sessions take 12 to 18 s each and the judgement about 17 s a level. ``make check-noise``
took 210 s for the partition and the base top and 108 s for the derivative's top, with two
threads a session and both grades run at once. The margin file takes about 7 min, with one
ngspice thread.

A bad input
-----------

``make check-noise-case`` runs the check on a layout of six cells (``tests/cases/noise``). A
``sg13g2_buf_8`` aggressor is coupled by 50 fF each to the clock net behind a ``buf_1``, to the
reset net behind another ``buf_1`` and to the data net of the register, and it is launched 4.8 to
4.9 ns after the clock, just before the next edge at 5 ns. The check fails as it must::

  FAIL noise noise_case 150: reset net rst_buf at 1.307 of its margin (func slow fall), failing in func slow fall 1.307: over its margin (fall)
  FAIL noise noise_case 150: clock net clk_buf at 1.302 of its margin (func slow fall), failing in func slow fall 1.302: over its margin (fall)
  FAIL noise noise_case 150: data net d_net at 1.270 of its margin (func slow fall), failing in func slow fall 1.270: 1 aggressors switch while it is sampled, largest aggr_net (50.0 fF, 4.804 to 5.326 ns) against 0.350 to 5.084 ns
  PASS case noise_case: failed as expected

With ``NOISE_COUPLING_SCALE=1.5`` the partition fails on 16 nets, among them its reset net
``net614`` (1.035).

Limits
------

The check does not cover the following.

* A glitch that passes a gate is not added to the glitch of the gate's output net. The DC margin
  assumes a glitch long enough to pass the input stage, which overstates narrow glitches but does
  not cover a chain of gates that each amplify a little.
* A partition's pin is judged from the top with the top's wire and from the partition with its own
  port net, which the partition's constraints drive with ``sg13g2_buf_4``. The glitches of the two
  sides of one pin are not summed.
* The typical corner and the skewed process corners are not evaluated, and no supply drop is taken
  off the margins.
* The memories' margins are assumed, not simulated.
* The extractor's coupling threshold grounds no capacitance on these layouts (doc/crosstalk.rst),
  so every coupling capacitance is in the SPEF.
* The arrivals do not include the delay that crosstalk adds to a switching net.
