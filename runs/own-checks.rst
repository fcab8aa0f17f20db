Own checks on the routed levels
===============================

Runs ``oc-1`` and ``oc-2``: the project's own checks on the routed layouts that sign-off runs
``so-ring-3`` and ``so-top-3`` judged (runs/signoff-first.rst), with the parasitics that those runs
extracted (``make check-netlists`` and ``make check-layout``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - scan shift simulation (oc-1)
     - PASS
     - 8 top chains of 1,456 to 1,461 cells and 8 partition chains of 307 and 308, each pattern out
       after exactly its traced length
   * - netlist BIST (oc-1)
     - PASS
     - all 19 macros pass, 3,091 cycles from the start write to done; a stuck read bit in macro 12
       shows only fail bit 12
   * - unknowns after reset, four-state (oc-1)
     - PASS
     - no control output unknown in the flat netlists or the RTL; scan_out is printed, not judged
   * - flat timing, top and four partitions (oc-2)
     - PASS
     - func, shift and bist at slow and fast: setup +0.29 ns past the lockup latches (func, slow),
       hold +0.026 ns (fast)
   * - macro paths (oc-2)
     - PASS
     - 19 memories, no test logic or scan cell between a memory pin and its flip-flop, slack above
       0.357 ns
   * - TopMetal2 spacing, TM2.bR (oc-2)
     - PASS
     - 66 wide lines, closest pair 40.0 um apart
   * - clock path slew (oc-2)
     - N/A
     - the constraints set no clock path slew limit
   * - utilization, channels, clock tree (oc-2)
     - PASS
     - channels 30.24 um, east margin 40.32 um; partition 61.26% and top 22.95% of free core after
       routing; latency 1.11 to 1.82 ns at slow
   * - IR share (oc-2)
     - PASS
     - partition 0.058%, top 0.275%, each against its 1.5% share

``report_clock_skew`` gives 1.13 ns of setup skew at the slow corner, which includes the planned
early clock of the memories and the clock gates; the registers at the ports stay within sign-off's
limits (``clocks`` passed at both levels).
