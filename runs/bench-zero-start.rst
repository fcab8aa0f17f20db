Testbench from a start of zeros
===============================

Run ``tb-1``: the twelve testbench runs in Verilator, as the sign-off command runs them, on the RTL
of the partition at commit 36637d6 with the top RTL of the same hour.

Every run failed at reset: ``rtin_ready`` was still low 300 cycles after reset release. The
four-state simulator passed from an unknown start, and Verilator passed from a start of ones.

Each bank's clock gate was enabled only by state held in registers behind that gate. Verilator
starts every register at zero, so the synchronized reset net starts low and never falls, and its
asynchronous reset acts only at a clock edge. Behind a closed gate there is no edge, so
``clear_after_reset_q`` kept 0, the banks never cleared, and no credit returned. From random
starts, the same cause left march patterns in accumulators after reset.

The bank and march clock gates now also run while the reset is asserted. Run ``tb-2``, at commit
a9b89a7: all twelve runs pass from zero, from ones and from two random starts, and every transcript
agrees with the reference model.

.. list-table::
   :header-rows: 1

   * - Run
     - Runs passed
     - events per cycle
     - BIST cycles
   * - tb-1
     - 2 of 12 (the two with their own random start)
     - not reached
     - not reached
   * - tb-2
     - 12 of 12
     - 3.446
     - 3,438
