Crosstalk delay
===============

Sign-off times every net with its coupling capacitance counted once, as if to ground. A net whose
neighbours switch against it is slower than that, and one whose neighbours switch with it is
faster. This note describes how the project bounds that effect on the routed layouts of both
products, how the bound is refined where it fails, and how the layout flow repairs against it.
Crosstalk noise and electromigration have notes of their own (doc/crosstalk_noise.rst,
doc/electromigration.rst).

Parasitics
----------

The check reads the SPEF files that the sign-off run extracts from each level's final layout
(build/signoff/RUN/parasitics), the same files that sign-off times and that the hand-off carries.
The extractor writes each coupling capacitance in both nets' sections, and each net's total equals
its ground capacitance plus its coupling capacitance. ``make crosstalk-spef`` checks both for every
net of every level read, and fails on a total that does not add up or a coupling capacitance
without its twin.

Coupling threshold. The extractor runs with its default threshold. On the partition's layout,
thresholds of 0, 0.1, 0.5 and 5 fF gave the same capacitance on every net: the threshold grounds
nothing here, and 0 only writes 161,042 more coupling entries, all of value zero. Coupling is 31%
of the partition's capacitance and 35% of the base top's.

Reader. The timer's ``read_spef`` has two options for coupling. Without
``-keep_capacitive_coupling`` each coupling capacitance is grounded as it is read:
``-coupling_reduction_factor 0`` then drops it, but 0.5 and 2 were seen to count it once, as 1
does. With ``-keep_capacitive_coupling`` the factor scales it: on one partition net the wire
capacitance read 0.063, 0.091 and 0.120 pF at factors 0, 1 and 2. The check therefore keeps the
coupling and sets the factor, and reads the file twice, once for the late side of the analysis
(``-max``) and once for the early side (``-min``), with on-chip variation.

Bound
-----

Every coupling capacitance counts twice on the late side and not at all on the early side:

* setup, at the slow corner: the data path and the launch clock see every aggressor switching
  against them (factor 2), and the capture clock sees every aggressor switching with it (factor 0);
* hold, at the fast corner: the data path and the launch clock see factor 0, the capture clock
  factor 2.

Common-path pessimism removal takes the difference back on the clock path that launch and capture
share, so the bound applies beyond the common clock path, on clock and data nets alike. The
sign-off constraints of each mode are read unchanged, with their 5% derate. The check runs for each
level alone (the partition, each top with the partitions as their timing views, read from the
routed DEF) and flat (each top with its four partition copies from their netlists and SPEF files),
in ``func``, ``shift`` and ``bist``, at both grades.

Refinement by switching windows
-------------------------------

Where the bound fails, the session runs again with the coupling of some aggressors grounded once,
as sign-off counts it:

* an aggressor that the mode holds constant (``scan_en`` and ``test_mode`` in ``func``, nets they
  drive through case analysis, tie nets) is quiet;
* an aggressor whose switching window lies apart from the victim's cannot switch while the victim
  does.

A net's window is read from the bound's own session: for rising and for falling edges separately,
from the earliest arrival at any of its pins less that pin's slew to the latest arrival plus the
slew. Windows are compared modulo the mode's clock period, so an aggressor late in one cycle
overlaps a victim early in the next. A window as long as the period overlaps everything, and a net
with no arrival that the mode does not hold constant is taken to switch at any time. The windows
come from the bound's session, whose late arrivals are the latest and early arrivals the earliest
of any run, so they are at least as wide as the refined run's own. Every other coupling capacitance
keeps its factor, and no net is dropped.

The refinement writes a copy of each SPEF file with the grounded entries moved to the victim's
node (build/checks/.../crosstalk_GRADE/DESIGN/refined_spef), one for each partition copy in a flat
session, since the copies' windows differ.

Delay change
------------

For the functional mode, the check also times each design with the coupling counted once and
lists the twenty nets whose stage delay changed most. A net's stage runs from the driver's input
that sets its output's arrival (a register's or memory's clock pin, otherwise the latest input that
arrives before the output, or the earliest on the early side) to its worst load.

Running it
----------

.. code-block:: sh

   make check-crosstalk TOP=acamar_dls SPEED_GRADE=150        # partition, base top, base flat
   make check-crosstalk TOP=acamar_dls_2k SPEED_GRADE=150     # derivative top and flat
   make check-crosstalk-cases                                 # the bad inputs must fail

Run it with ``-j 4`` (each session on ``XTALK_THREADS`` threads, 2 by default). The report is
build/checks/crosstalk_GRADE/crosstalk.rpt (build/checks/acamar_dls_2k/... for the derivative), with
a JSON of the figures beside it. The check fails where any endpoint keeps a negative slack after
the refinement, where a session stops, and where a net has no parasitics. ``make signoff`` runs it
for both tops at both grades.

The first bad case holds two long wires side by side, launched by the same clock, at a period that
they meet with coupling counted once (2.2 ns, +0.30 ns) and miss with it counted twice
(-0.39 ns); the windows overlap, so the refinement keeps the failure. The second is a SPEF file in
which one net's total does not add up and one coupling capacitance has no twin.

Repair in the layout flow
-------------------------

The flow's ECO stage on the routed layout (flow/eco.tcl) reads its extracted wires with the same
bound and repairs slew, setup and hold against it, then routes the changed nets, extracts them again
with the bound and repeats, for up to six rounds. Two settings make up for what the repair cannot
see:

* Repair estimates the wires that it changes without their neighbours, so in this stage it counts a
  third of their capacitance (the coupling share of these layouts) twice for setup and not at all
  for hold (``coupling_share``).
* A partition's timing view comes from its own wires with coupling counted once, so the tops' ECO
  stage lengthens the views' late arcs and checks by 15% (``block_late_derate``), the share that a
  partition's output stage lost with the bound when read flat.

The stage writes its result with the bound into 9_eco_coupled_timing.rpt. The check above stays the
judge, on the sign-off extraction.

The BIST controller registers the partitions' done and fail outputs where they arrive, because the
completion logic behind those cross-die wires missed the period with the bound (the specification,
BIST).

What is not covered
-------------------

* Coupling across a partition's edge: the top sees each partition as an abstract that blocks every
  layer it uses, and the partition sees nothing of the top, so wires of the two levels that run
  side by side at the partition's edge are coupled in neither extraction.
* A factor of 2 bounds the aggressors' charge, not every waveform: with an aggressor much faster than
  the victim the 50% delay can change by more. The check does not model slew ratios.
* Noise from the supply and from inductance is out of scope.
