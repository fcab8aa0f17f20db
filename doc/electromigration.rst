Electromigration
================

Both levels carry ``VDD`` and ``VSS`` on grids of the same kind. Metal1 rails 0.44 um wide run
along the rows and climb to 6 um TopMetal1 straps through stacks of two-cut vias. In the partition
(``dls_ring``) the TopMetal1 straps are the supply pins, and 3 um Metal5 straps over the banks join
the banks' Metal4 pins. In the top (``acamar_dls`` and ``acamar_dls_2k``) 10 um TopMetal2 straps
cross the die, land on the TopMetal1 straps of the strip and of the four partition copies through
TopVia2 arrays, and are fed by your grid at both ends (Integration notes, section Supply).

The electromigration check solves the DC current in every rail, strap and via of both supply nets
of each level and compares it with the kit's limit for the layer. It does so at the workload of
the sign-off testbench and at an activity bound that no program can exceed. It also reports the RMS
current of the clock nets and of the busiest signal nets, for which the kit gives no limit.

Running the check
-----------------

The targets are in ``scripts/electromigration.mk``, which the Makefile takes in with
``include scripts/electromigration.mk``. They need the final layouts of ``make flow`` and the six
sign-off runs of ``make signoff``, and with Acamar-DLS-2K at 150 MHz also the copies' power runs of
``make power-copies TOP=acamar_dls_2k``.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Fails when
   * - ``check-em``
     - the partition and ``TOP`` at ``SPEED_GRADE``, at the workload and at the bound
     - a supply segment is over its limit, or a figure cannot be computed
   * - ``check-em-case``
     - the partition with every Metal1 rail narrowed to 0.1 um
     - ``check-em`` does not fail on Metal1 at the bound

Run ``check-em`` once for each product and grade::

    make check-em TOP=acamar_dls SPEED_GRADE=150
    make check-em TOP=acamar_dls SPEED_GRADE=140
    make check-em TOP=acamar_dls_2k SPEED_GRADE=150
    make check-em TOP=acamar_dls_2k SPEED_GRADE=140
    make check-em-case

The results go to ``build/checks/grade_GRADE/em`` for Acamar-DLS and to
``build/checks/acamar_dls_2k/grade_GRADE/em`` for Acamar-DLS-2K (``check-em-case`` writes
``build/checks/em_case``). ``electromigration.rpt`` holds the tables of this page, and
``dls_ring.json`` and ``TOP.json`` hold every figure of each level. Each session of the solver has a
folder of its own with its log, the feed points, the solver's current and SPICE files and the
power that it drew. ``EM_JOBS`` sets how many sessions run side by side (``THREADS`` by default),
and each takes one thread. With four, a run of ``check-em`` takes about two minutes and
``check-em-case`` half a minute.

Limits
------

The flow builds every level from the platform's technology LEF,
``$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef``, and the check reads its
``DCCURRENTDENSITY AVERAGE`` of each layer when it runs. The PDK's own copy in
``sg13g2_stdcell/lef`` has the same limits and resistances. The check takes a routing layer's value
in mA per um of drawn width and a cut layer's in mA per cut.

.. list-table:: Limits as read from the technology LEF
   :header-rows: 1

   * - Layer
     - Limit
     - Layer
     - Limit
   * - Metal1
     - 1 mA/um
     - Via1 to Via4
     - 0.4 mA per cut
   * - Metal2 to Metal5
     - 2 mA/um
     - TopVia1
     - 1.4 mA per cut
   * - TopMetal1
     - 15 mA/um
     - TopVia2
     - 10 mA per cut
   * - TopMetal2
     - 16 mA/um
     -
     -

Note that the LEF syntax states a cut layer's ``DCCURRENTDENSITY`` in mA per square micron. Read
that way, a 0.19 um Via1 cut would be allowed 0.014 mA, and the busiest via stacks of every level
would fail at the workload. The check does not apply that reading.

The LEF gives the sheet resistance of every routing layer (0.135 ohm/sq on Metal1, 0.103 on Metal2
to Metal5, 0.021 on TopMetal1, 0.0145 on TopMetal2) and the resistance of a cut (20 ohm on Via1 to
Via4, 4 ohm on TopVia1, 2.2 ohm on TopVia2), so the grid needs no values from the kit's
extraction.

How the grids are solved
------------------------

Each level and activity is one session of OpenROAD's grid solver (``analyze_power_grid`` with
``-enable_em``), run by ``scripts/electromigration.py`` with ``scripts/power_grid_em.tcl``. A
session reads the LEFs and the routed DEF, the corner's Liberty of the cells and memories, the
level's SPEF and the port constraints of the sign-off run's power check, and computes the power of
each instance with OpenSTA. A partition copy in the top has no Liberty of its own, and draws its
copy's power through its supply pins (``set_pdnsim_inst_power``).

The sources sit where the supply enters each level:

* The top is fed at both ends of each TopMetal2 strap, on the west and east edges, 66 points a net,
  where your grid joins the straps. The top's TopMetal2 pin shapes also run the straps' full
  length, but nothing can reach them between the ends.
* The partition is fed where the top's TopVia2 arrays land on its TopMetal1 straps, 112 points a
  net.
  ``scripts/power_grid_feeds.tcl`` takes these from the top's DEF into the partition's frame. The
  copies sit at different heights under the 100 um pitch of the TopMetal2 straps, so the partition
  is solved once for each copy's feed points, and each layer reports its worst copy.

The solver writes one line for each resistor of its network, with the current in amperes. A wire
resistor joins two nodes on one layer. A via array is one resistor of the cut resistance over its
cuts, or for a large array several resistors between different nodes, each standing for some of
the cuts (a 15-cut TopVia2 array became six). The check takes the cut count of each via resistor
from the solver's SPICE netlist (``write_pg_spice``) as the cut resistance over the resistor's
value, and divides the current by it. A wire segment takes its width from the net's own shapes: the
widest wire, via metal or memory or partition pin that holds it, across its main direction.

``scripts/power_grid_known.tcl`` builds a grid of known currents before each run, and the check
stops unless the solver gives these figures:

.. list-table:: The known grid
   :header-rows: 1

   * - Segment
     - Current
     - As read
   * - Metal1 rail west of the via stack, to a 1 mA cell
     - 1.00 mA
     - 0.44 um wire
   * - Metal1 rail east of the via stack, to a 0.5 mA cell
     - 0.50 mA
     - 0.44 um wire
   * - Via1 array of two cuts
     - 1.50 mA
     - 2 cuts
   * - Metal2 strap
     - 1.50 mA
     - 1 um wire
   * - Via2 array of four cuts
     - 1.50 mA
     - 4 cuts
   * - Metal3 wire to the feed point
     - 1.50 mA
     - 2 um wire

The grids are solved in OpenROAD and not in the router, whose current file of the same known grid
has no Metal1 segment. Run ``make check-em EM_TOOL=...`` with the router's command line to see it
stop at the known grid.

The solver meshes the Metal1 pin shapes of the standard cells and ties each pin's node to several
rail nodes. Two things follow. The segments inside a cell's pin are not judged, and the report
counts them with the largest current among them (0.23 mA at most, at the bound). Part of a rail's
current also runs through those ties and not through the rail's own segments, so each rail is
solved again from its cells' currents. Each cell's current goes to the two via stacks beside it in
inverse proportion to its distance from each, as on a uniform rail between stacks at one voltage,
and to the last stack where no stack lies beyond it. Metal1 reports the larger of the two figures.

Workload and bound
------------------

The workload is the sign-off run's own: the activity of the testbench's workload test, at the
typical corner (1.20 V, 25 C), with the grade's period. At the top, each partition copy draws the
power of its own run where the build holds one (``make power-copies``), and otherwise the power of
the partition's run at the grade, which is what sign-off counts for each copy; the release run
holds none. Where both count the
same copies' power, the sessions' power is within 0.6% of sign-off's:

.. list-table:: Workload power, release run so-c4aa16d
   :header-rows: 1

   * - Level and grade
     - Check (mW)
     - Sign-off run (mW)
   * - ``dls_ring``, 150 MHz
     - 9.753
     - 9.793
   * - ``dls_ring``, 140 MHz
     - 9.104
     - 9.141
   * - ``acamar_dls``, 150 MHz
     - 63.137
     - 63.485
   * - ``acamar_dls``, 140 MHz
     - 58.931
     - 59.255
   * - ``acamar_dls_2k``, 150 MHz
     - 66.178
     - 66.484
   * - ``acamar_dls_2k``, 140 MHz
     - 61.769
     - 62.054

The bound sets every pin of the clock network, gated or not, to two transitions a cycle, every
other pin to one transition a cycle with a duty of 0.5, and the ``MEN``, ``WEN`` and ``REN`` pins of
every memory port high, so that each memory reads and writes every cycle at its largest energy. It
is taken at the fast corner (1.32 V, -40 C, memories at -55 C) with the fast parasitics, where a
transition costs the most charge. At the top each copy draws the partition's bound.

The bound holds for any program at the grade. Every register and memory takes the rising edge of
the one clock, directly or through a clock gate, and the workload's activity comes from a
simulation without cell delays, as sign-off's power does. No register or memory output, and no net
behind one, therefore changes more than once a cycle. The busiest data net of the
workload changes 0.62 times a cycle. The BIST run, which keeps every memory busy every cycle, lies
below the bound too. The bound is far above any real use, about 23 times the workload's power in
the partition and 17 times at the top.

.. list-table:: Power at the bound
   :header-rows: 1

   * - Level
     - 150 MHz (mW)
     - 140 MHz (mW)
   * - ``dls_ring``
     - 223.8
     - 208.8
   * - ``acamar_dls``
     - 1,073.0
     - 1,001.4
   * - ``acamar_dls_2k``
     - 1,100.0
     - 1,026.7

Results
-------

The figures come from the release run so-c4aa16d: ``make check-em`` at both grades for both
products, and ``make check-em-case``, in ``make signoff``, on the release 1.8 layouts. Every supply
segment of every level is within its limit at the workload and at the bound. Each table gives the
worst ratio of current to limit on each layer, over both nets, and for the partition over the four
copies' feed points. Locations are in um in the level's own frame. In Acamar-DLS-2K the partition's
copies sit at the same feed points and draw the partition run's power, so its figures equal those
of the first table.

.. list-table:: Partition in Acamar-DLS (ratio of current to limit)
   :header-rows: 1

   * - Layer
     - Workload, 150
     - Bound, 150
     - Workload, 140
     - Bound, 140
     - Worst segment at the bound, 150 MHz
   * - Metal1
     - 0.125
     - 0.451
     - 0.116
     - 0.421
     - VDD, 0.440 um wire, (1100.79, 113.40), fed as u_ring_0, 0.198 mA
   * - Via1
     - 0.045
     - 0.265
     - 0.042
     - 0.247
     - VSS, 2 cuts, (1060.70, 510.30), fed as u_ring_0, 0.212 mA
   * - Via2
     - 0.045
     - 0.265
     - 0.042
     - 0.247
     - VSS, 2 cuts, (1060.96, 510.30), fed as u_ring_0, 0.212 mA
   * - Via3
     - 0.045
     - 0.265
     - 0.042
     - 0.247
     - VSS, 2 cuts, (1060.96, 510.30), fed as u_ring_0, 0.212 mA
   * - Via4
     - 0.045
     - 0.265
     - 0.042
     - 0.247
     - VSS, 2 cuts, (1060.75, 510.30), fed as u_ring_0, 0.212 mA
   * - Metal4
     - 0.001
     - 0.062
     - 0.001
     - 0.058
     - VDD, 2.810 um pin, (705.05, 81.02), fed as u_ring_0, 0.347 mA
   * - Metal5
     - 0.001
     - 0.074
     - 0.001
     - 0.069
     - VDD, 3.000 um wire, (1016.99, 522.32), fed as u_ring_1, 0.445 mA
   * - TopVia1
     - 0.013
     - 0.076
     - 0.012
     - 0.071
     - VSS, 2 cuts, (1060.75, 512.65), fed as u_ring_0, 0.212 mA
   * - TopMetal1
     - 0.001
     - 0.013
     - 0.001
     - 0.012
     - VSS, 6.000 um wire, (900.96, 720.00), fed as u_ring_0, 1.184 mA

.. list-table:: Acamar-DLS top
   :header-rows: 1

   * - Layer
     - Workload, 150
     - Bound, 150
     - Workload, 140
     - Bound, 140
     - Worst segment at the bound, 150 MHz
   * - Metal1
     - 0.211
     - 0.566
     - 0.197
     - 0.528
     - VDD, 0.440 um wire, (195.73, 1580.04), 0.249 mA
   * - Via1
     - 0.085
     - 0.325
     - 0.079
     - 0.303
     - VDD, 2 cuts, (196.13, 1580.04), 0.260 mA
   * - Via2
     - 0.085
     - 0.325
     - 0.079
     - 0.303
     - VDD, 2 cuts, (196.44, 1580.04), 0.260 mA
   * - Via3
     - 0.085
     - 0.325
     - 0.079
     - 0.303
     - VDD, 2 cuts, (196.44, 1580.04), 0.260 mA
   * - Via4
     - 0.085
     - 0.325
     - 0.079
     - 0.303
     - VDD, 2 cuts, (196.23, 1580.04), 0.260 mA
   * - Metal4
     - 0.015
     - 0.089
     - 0.014
     - 0.083
     - VDD, 2.810 um pin, (53.08, 1857.51), 0.498 mA
   * - Metal5
     - 0.003
     - 0.017
     - 0.003
     - 0.016
     - VDD, 2.600 um via, (37.52, 1857.51), 0.087 mA
   * - TopVia1
     - 0.024
     - 0.093
     - 0.023
     - 0.087
     - VDD, 2 cuts, (196.23, 1579.95), 0.260 mA
   * - TopMetal1
     - 0.013
     - 0.213
     - 0.012
     - 0.199
     - VDD, 6.000 um pin, (1491.20, 2076.59), 19.160 mA
   * - TopVia2
     - 0.006
     - 0.110
     - 0.006
     - 0.102
     - VDD, 2 cuts, (1491.20, 1679.57), 2.193 mA
   * - TopMetal2
     - 0.009
     - 0.155
     - 0.009
     - 0.145
     - VDD, 10.000 um wire, (1498.10, 1683.78), 24.840 mA

.. list-table:: Acamar-DLS-2K top
   :header-rows: 1

   * - Layer
     - Workload, 150
     - Bound, 150
     - Workload, 140
     - Bound, 140
     - Worst segment at the bound, 150 MHz
   * - Metal1
     - 0.253
     - 0.871
     - 0.236
     - 0.813
     - VSS, 0.440 um wire, (261.57, 2113.02), 0.383 mA
   * - Via1
     - 0.168
     - 0.510
     - 0.157
     - 0.476
     - VSS, 2 cuts, (262.14, 1712.34), 0.408 mA
   * - Via2
     - 0.168
     - 0.510
     - 0.157
     - 0.476
     - VSS, 2 cuts, (262.44, 1712.34), 0.408 mA
   * - Via3
     - 0.168
     - 0.510
     - 0.157
     - 0.476
     - VSS, 2 cuts, (262.44, 1712.34), 0.408 mA
   * - Via4
     - 0.168
     - 0.510
     - 0.157
     - 0.476
     - VSS, 2 cuts, (262.23, 1712.34), 0.408 mA
   * - Metal4
     - 0.017
     - 0.147
     - 0.016
     - 0.137
     - VDD, 2.810 um pin, (109.78, 1857.51), 0.828 mA
   * - Metal5
     - 0.003
     - 0.028
     - 0.003
     - 0.026
     - VDD, 2.600 um via, (115.12, 1858.70), 0.144 mA
   * - TopVia1
     - 0.048
     - 0.146
     - 0.045
     - 0.136
     - VSS, 2 cuts, (262.02, 1712.34), 0.408 mA
   * - TopMetal1
     - 0.013
     - 0.216
     - 0.012
     - 0.202
     - VDD, 6.000 um pin, (1491.20, 2076.59), 19.470 mA
   * - TopVia2
     - 0.007
     - 0.111
     - 0.006
     - 0.104
     - VDD, 2 cuts, (1491.20, 1679.57), 2.227 mA
   * - TopMetal2
     - 0.009
     - 0.158
     - 0.009
     - 0.148
     - VDD, 10.000 um wire, (1557.58, 1683.78), 25.300 mA

The tightest place of every level is the Metal1 rail at a two-cut via stack, and the stack itself.
At the bound a rail segment beside a via stack in the strip of Acamar-DLS-2K reaches 0.87 of its
limit at 150 MHz (0.81 at 140 MHz). On release 1.7's layouts (run em-b15, build b15) the same place
reached 0.70; the repair's added cells in the strip draw more current from its rails.

Signal nets
-----------

The kit's views give no RMS or peak current limit for signal wires, so no kit limit for signal
electromigration is applied, and this part of the check fails only when a figure cannot be
computed. It covers every clock net and the 20 data nets that move the most charge per second
(transition density times total capacitance), at the workload.

A segment of a net's RC tree in the SPEF carries, at each transition, the charge Q = C V of the
capacitance C downstream of it (wire, coupling counted to ground, and the load pins' Liberty
capacitance), out on a rise and back on a fall. Taking the current of a transition as a triangle of
base t, where t is the driver's slew divided by the kit's slew span (80% less 20%, read from the
Liberty), gives

* I_peak = 2 C V / t, since Q = I_peak t / 2,
* the mean square over one pulse, I_peak^2 / 3, so with D transitions a second
  I_rms = I_peak sqrt(D t / 3) = 2 C V sqrt(D / (3 t)),
* I_avg = C V D in each direction together, and a net DC current of zero.

The check takes the segment next to the driver, which carries the whole net's capacitance. Its
width is the narrowest drawn width of the layers that the net's routed wires use in the DEF (the
clock rule ``CTS_NDR_0`` keeps the layers' least widths and widens only the spacing), which is
0.16 um on Metal1 for every net listed. As a screen only, the RMS density is compared with that
layer's DC limit.

.. list-table:: Highest RMS currents at the workload, 150 MHz, on release 1.7's layouts (run em-b15)
   :header-rows: 1

   * - Level
     - Net
     - Transitions a cycle
     - C (pF)
     - Slew (ns)
     - I_peak (mA)
     - I_rms (mA)
     - Screen
   * - ``dls_ring``
     - ``clknet_2_1_0_clk``
     - 2.00
     - 0.224
     - 0.041
     - 7.93
     - 0.653
     - 4.08
   * - ``dls_ring``
     - ``u_input.g_lane[0].ev_data_q[3]``
     - 0.24
     - 0.145
     - 0.594
     - 0.35
     - 0.038
     - 0.24
   * - ``acamar_dls``
     - ``clknet_9_3__f_clk``
     - 2.00
     - 0.228
     - 0.041
     - 8.09
     - 0.665
     - 4.16
   * - ``acamar_dls``
     - ``net5184``
     - 0.62
     - 0.095
     - 0.059
     - 2.34
     - 0.129
     - 0.80
   * - ``acamar_dls_2k``
     - ``clknet_1_0_0_clk``
     - 2.00
     - 0.233
     - 0.060
     - 5.60
     - 0.560
     - 3.50
   * - ``acamar_dls_2k``
     - ``net2183``
     - 0.30
     - 0.280
     - 0.044
     - 9.08
     - 0.301
     - 1.88

.. list-table:: Clock nets at the workload, on release 1.7's layouts (run em-b15)
   :header-rows: 1

   * - Level
     - Clock nets
     - Highest I_rms, 150 / 140 MHz (mA)
     - Highest screen, 150 / 140 MHz
     - Nets over 1 in the screen, 150 / 140 MHz
   * - ``dls_ring``
     - 705
     - 0.653 / 0.631
     - 4.08 / 3.94
     - 13 / 13
   * - ``acamar_dls``
     - 511
     - 0.665 / 0.642
     - 4.16 / 4.01
     - 28 / 27
   * - ``acamar_dls_2k``
     - 571
     - 0.560 / 0.541
     - 3.50 / 3.38
     - 41 / 39

On the release 1.8 layouts (so-c4aa16d) the highest clock RMS current is 0.662 mA in the partition,
0.646 mA at the base top and 0.685 mA at the derivative's top, with screens of 4.14, 4.03 and 4.28;
each level's report lists its nets. On release 1.7's layouts the clock nets over 1 in the screen
were the partition's clock input and clock buffer outputs, with
driver slews of 0.025 to 0.14 ns into 0.05 to 0.30 pF. In Acamar-DLS-2K one data net (``net2183``)
reached 1.88 too. The DC limit bounds the average current in one direction, which these nets do not
carry, so the screen is no verdict.

Checking the check
------------------

``check-em-case`` copies the partition's DEF with every followpin rail of both nets drawn 0.1 um
wide and runs ``check-em`` on it, fed as ``u_ring_0``. The rails still hold the workload, and the
bound fails on Metal1 (release run so-c4aa16d):

::

    bad case: 371 Metal1 rails of build/flow/dls_ring/final.def narrowed to 0.100 um in build/checks/em_case/dls_ring_narrow.def
    workload VDD  Metal1      0.5487    0.0549    0.1000 0.100 um rail east of stack (460.51, 597.24) u_ring_0 0 of 71374
    workload VSS  Metal1      0.5390    0.0539    0.1000 0.100 um rail west of stack (820.96, 570.78) u_ring_0 0 of 69086
    bound    VDD  Metal1      1.8280    0.1828    0.1000 0.100 um wire      (59.86, 385.56) u_ring_0 781 of 71374 FAIL
    bound    VSS  Metal1      1.8880    0.1888    0.1000 0.100 um wire      (1059.78, 464.94) u_ring_0 758 of 69086 FAIL
    FAIL: 1539 supply segments over their limit, counted over every session (33 s)
    PASS bad case: the check fails on Metal1 with 0.1 um rails

Not covered
-----------

* AC and peak limits of any layer, and signal electromigration against a kit limit, since the kit
  gives none.
* Temperature. The LEF's limits carry no temperature, and the check applies them as they stand to
  currents from the typical corner (workload) and the fast corner (bound).
* The metal inside the standard cells and the memories, which is the kit's. The partition's grid
  is judged in the partition's own sessions, and not again from the top.
* Your grid and the package. The top's straps are judged from their ends inward.
* Glitches, which the activity without cell delays leaves out.
