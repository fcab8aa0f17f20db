Sign-off of the first routed levels
===================================

Runs ``so-ring-1`` to ``so-ring-3`` and ``so-top-1`` to ``so-top-3``: whole sign-off runs of the
partition and the top, after the flow first reached GDS. Both levels were built by ``make synth
flow`` in one folder. The runs took 7 minutes (partition) and 10 to 17 minutes (top) on 8 to 12
cores.

``so-ring-1`` ran on a back-end trial. Sign-off's netlist reader refused the final netlist, because
the scan_en tree and the lockup latches gave a net the name of its driving cell, and 327 nets had
no parasitics for the same reason. The scan input ports met the lockup latches without a buffer,
and one NW.b1 marker lay where a cell's N-well came within 1.8 um of a bank's pin edge. The
stitch now names nets apart from cells and buffers each scan input, and one row is kept clear on
the banks' pin side. The synthesized netlist's BIST fault run also failed, because the testbench
found a faulty macro by a path that the netlist renames; it now matches words of the path in
order.

``so-ring-2`` (at a960aa9, with back-end edits in the working tree that were committed later, in
b462bb2) gave SIGNOFF PASS, and ``so-ring-3`` (at 0e002f6, the same way) repeated it on the
partition that the top was then built on:

::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        57 of 57 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   SIGNOFF PASS dls_ring: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table:: Partition figures (so-ring-3)
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells, cell area
     - 16,715, 280,588 um2
   * - setup slack, every mode and corner
     - 0.000 ns (the lockup latches borrow)
   * - hold slack, worst
     - +0.061 ns
   * - clock latency, skew, slew at typical
     - 1.01 ns, 0.21 ns, 80 ps
   * - power on the workload, static drop
     - 15.5 mW, 0.058%
   * - coverage, mutants, control mutants
     - 100% lines and branches, 90%, 95%

``so-top-1`` failed three checks. ``structure`` found eight unread inputs, bits 23 to 16 of the
router packet, which no format uses; they are now listed. ``equiv`` and ``rtl`` found all 32
partition scan inputs different from the RTL, since the top segment came first in each chain. The
chains now run through the partitions first and then through the top segment, which opens with
its own lockup latch, and the top's ``scan_in`` setup is left to ``shift``. ``so-top-2`` stopped at
once, because ``[[inserted]]`` takes top ports only.

``so-top-3`` (at ee0c646, on a layout built while back-end edits were still being made in the working
tree) passed every check but ``routing`` and ``drc``:

::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        66 of 66 items passed
   PASS  lvs          12 of 12 items passed
   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/Metal2: 2 in routing/violations.txt: net4739 and
           pin_buffer_net5373 at 129.120 1045.580 um, net4739 and pin_buffer_net5373 at 129.600 1045.613 um

The kit's deck, in ``drc``, found the same two markers (M2.b) and a third one 12 um away, a Metal1
spacing marker (M1.e at 128.95, 1034.04 um). The other 28 checks passed, with setup slack 0.000 ns
(the top segments' lockup latches borrow), hold slack +0.041 ns and 89.2 mW on the workload.

The markers lie at the pin edge of synapse memory 0, which is turned a quarter so that its
pins face east: pins 0.51 um apart on Metal2 under the macro's Metal3 obstruction, reached along
the edge. This is the floorplan risk that the plan names. The router's rounds cleared it in some
runs and not in others; the flow's own check counted none where sign-off's checker found two.

The flat timing check on ``so-top-3``'s extraction, with the partitions' own, passed in all three
modes at both corners: setup +0.29 ns past the lockup latches at the slow corner, hold +0.026 ns at
the fast corner.

Run ``rt-1`` tried the pin edge once more, from the same placement: the global router's Metal2
capacity in front of the turned memories' pins down to 5% (from 20%) and up to eight routing rounds
with seeds of their own. The same two markers stayed through rounds 0, 1 and 2 while the antenna
violations fell from 77 to 3, so the run was stopped. Earlier tries with a 5 um and a 10 um pin-side
keep-out, memories snapped to the Metal3 pitch, and a buffer beside each far-driven memory pin
(runs/top-strip-width.rst and the ECO stage) each left one to four markers. The markers remain
open in signoff/pending.
