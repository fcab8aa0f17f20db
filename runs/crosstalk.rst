Crosstalk delay of release 1.7 and the repair against it
=========================================================

Release 1.7's layouts (build b15, byte for byte those of so-014bb48) were timed with the coupling
capacitance of the sign-off extraction kept (doc/crosstalk.rst): every coupling capacitance twice on
the late side and not at all on the early side, at every level and flat, in every mode, at both
grades. Hold passed the bound everywhere. Setup failed at 150 MHz at every level, and at 140 MHz at
the tops.

Before: release 1.7
-------------------

Worst setup slack past the latches at the slow corner and worst hold slack at the fast corner, in
ns, with the failing endpoint count. "Windows" is the bound again with quiet aggressors and those
whose switching windows lie apart from the victim's grounded once. ``bist`` gave the same figures as
``func`` to within 0.01 ns and a few endpoints; ``shift`` passed everywhere.

.. list-table:: Release 1.7 at 150 MHz (run xt-b15)
   :header-rows: 1

   * - Design
     - Setup, coupling once
     - Setup, bound
     - Setup, windows
     - Hold, bound
   * - ``dls_ring``
     - +0.309
     - -0.403 (14)
     - -0.273 (9)
     - +0.033
   * - ``acamar_dls`` alone
     - +0.522
     - -0.647 (97)
     - -0.625 (87)
     - +0.023
   * - ``acamar_dls`` flat
     - +0.522
     - -0.646 (164)
     - -0.624 (123)
     - +0.021
   * - ``acamar_dls_2k`` alone
     - +0.102
     - -1.363 (498)
     - -1.307 (467)
     - +0.018
   * - ``acamar_dls_2k`` flat
     - +0.102
     - -1.365 (555)
     - -1.308 (504)
     - +0.018

At 140 MHz the partition passed the bound (+0.073 ns), and the base top alone failed it by
-0.171 ns at 7 endpoints (-0.149 ns at 5 with the windows).

The windows took off little. Quiet aggressors (``scan_en``, ``test_mode`` and the nets that they
hold in ``func``) and aggressors with windows apart made up 21% of the partition's coupling entries
and 12% of the top's, but the failing paths are buses and lanes whose neighbours are bits of the same
bus, launched by the same edge. The nets whose stage delay changed most were weak cells driving long
wires:

.. code-block:: text

   dls_ring func slow, bound against grounded (late arrivals, ns):
      +0.7235  _05473_  (driver _15467_/Y)
      +0.5833  _10335_  (driver _20329_/Y)
      +0.4839  _01191_  (driver _11185_/Y)
      +0.4792  _08265_  (driver _18259_/Y)
      +0.4343  _06965_  (driver _16959_/Y)

The worst partition path runs from ``u_input.g_lane[1].ev_data_q[14]`` through an ``sg13g2_inv_1``
that drives 0.091 pF (0.137 pF with the bound) and an ``sg13g2_a22oi_1`` with a 1.4 ns edge into
the entries of queue 2. The worst derivative path runs from ``u_expand.syn_q[32]`` across the
crossbar to ``u_slot_xbar.g_partition[3].lane_q[0][0]``, 20 stages of which most are ``_1`` and
``_2`` cells on long wires, and it lost 0.18 ns more on the clock: the launch clock read 2.525 ns
with the bound against 2.208 ns plus 0.135 ns of common path for the capture clock.

Cause and fix
-------------

Sign-off and the flow's repair both count coupling once, so the repair left weak drivers on long
coupled wires, within slew and load limits, and the layouts met sign-off with nothing in hand for
crosstalk. The flow's ECO stage on the routed layout now reads its extracted wires with the bound
and repairs against it, in rounds of repair, routing and extraction (flow/eco.tcl). Nothing in the
RTL, the floorplan or the constraints changed.

Attempts
--------

Each attempt was judged on the whole flow, which takes about eight minutes for the three levels,
and then by ``make check-crosstalk`` at 150 MHz on parasitics extracted from the trial's final
layouts with the sign-off run's rules and corner factors. Slacks in ns past the latches, windows
applied where the bound failed, with the failing endpoint count.

.. list-table::
   :header-rows: 1

   * - Attempt
     - ``dls_ring``
     - ``acamar_dls`` alone
     - ``acamar_dls`` flat
     - ``acamar_dls_2k`` alone
     - ``acamar_dls_2k`` flat
   * - A: ECO stage against the bound, in rounds (run rel18a, commit 5f40e74, sign-off extraction)
     - +0.093
     - +0.164
     - -0.097 (10)
     - -0.148 (43)
     - -0.375 (48)
   * - B: A, with the coupling share counted in every setup repair from the tree stage on and the
       partitions' arcs 15% longer (trial4)
     - +0.090
     - +0.096
     - -0.218 (1)
     - -0.254 (21); -0.121 with coupling counted once
     - -0.501 (21)
   * - C: A, with the share counted in the ECO stage only, the partitions' arcs 15% longer and the
       partitions' BIST results registered where they arrive (trial5)
     - +0.093
     - +0.113
     - +0.091
     - -0.335 (78)
     - -0.336 (78)

Hold passed the bound in every attempt (+0.034 to +0.049 ns). In A, every failing path of the base
product and most of the derivative's ran from a partition's BIST done or fail output across the die
into the completion logic of the BIST controller (``u_bist_ctrl.fail_q``, ``state_q``, and the key
table's clear counter behind ``clear_start``). The top's repair sees a partition only through its
timing view, whose output stage was 0.29 ns faster than the same stage read flat with the bound, and
the logic behind the long wire left no room for it. B counted coupling in every repair from the
tree stage on: the partition and the base top needed fewer cells, but the derivative lost its setup
with coupling counted once (-0.121 ns at the top alone), which sign-off would fail, so B was left
out. C is what the flow and the RTL now do. It met the bound in the base product everywhere.

The derivative's remaining paths in C run from the held read word's valid register
(``u_expand.syn_hold_valid_q``) through the expansion's event count to the crossbar's level, lane and
place registers of the four partitions (71 of the 78 endpoints), 37 stages deep, most of them
complex gates with short wires. Coupling adds about 0.5 ns over the path, and the ECO rounds did not
converge on it (49 to 63 misses a round after the third). The path starts in the held read word
that release 1.6 added to keep the derivative at 150 MHz (runs/closure-2k.rst). It is left open,
since three attempts missed it. The fix proposed is in the RTL, a register between the event count
and the crossbar's accept, which changes the crossbar's timing and needs the protocol models run
again.

After: release 1.8
------------------

The release run (so-c4aa16d, the flow and RTL of attempt C) gave the same layouts as trial5, and
the check on the sign-off extraction the same figures to 0.001 ns. Hold passed the bound
everywhere, and ``shift`` passed setup everywhere.

.. list-table:: Release 1.8, setup at the slow corner with the bound (windows where it fails),
   worst of ``func`` and ``bist``, in ns (run so-c4aa16d, make check-crosstalk)
   :header-rows: 1

   * - Design
     - 150 MHz, coupling once
     - 150 MHz, bound
     - 140 MHz, bound
     - Hold, bound
   * - ``dls_ring``
     - +0.441
     - +0.093
     - +0.569
     - +0.039
   * - ``acamar_dls`` alone
     - +0.470
     - +0.113
     - +0.589
     - +0.042
   * - ``acamar_dls`` flat
     - +0.440
     - +0.091
     - +0.567
     - +0.034
   * - ``acamar_dls_2k`` alone
     - +0.185
     - -0.374 (91); windows -0.335 (78)
     - +0.102
     - +0.036
   * - ``acamar_dls_2k`` flat
     - +0.184
     - -0.375 (92); windows -0.336 (78)
     - +0.101
     - +0.038

The nets whose stage delay the bound changed most are now the partition's, at about 0.48 ns where
release 1.7's reached 0.72 ns; the first five of the partition, ``func`` at the slow corner:

.. code-block:: text

   dls_ring func slow, bound against grounded (late arrivals, ns):
      +0.4784  _09932_  (driver _19926_/Y)
      +0.4291  net5673  (driver load_slew5708/X)
      +0.4015  _04013_  (driver _14007_/Y)
      +0.3881  _02474_  (driver _12468_/Y)
      +0.3869  _08103_  (driver _18097_/Y)

Each report (build/checks/crosstalk_GRADE/crosstalk.rpt and build/checks/acamar_dls_2k/...) lists
twenty for each design and corner, before and after the windows.

The repair cost area at the tops and a little power. Sign-off's figures at 150 MHz against release 1.7's in
brackets: cell area of the partition 293,530 um2 (293,708), of the base top 241,054 um2 (232,791), of the
derivative's top 283,202 um2 (247,260); power of the base block 63.48 mW (62.90) and of the
derivative 66.48 mW (65.27). Setup with coupling counted once grew: the derivative's flat margin
is +0.184 ns (+0.102 ns).

What was not checked: coupling across a partition's edge, slew-ratio effects beyond a factor of 2,
and the typical corner.
