Synthesis and the event queue depth
===================================

Runs ``syn-1`` to ``syn-6``, slow corner, ideal clocks, the partition alone. ``syn-1`` is the
first synthesis of the partition at commit 36637d6. ``syn-2`` to ``syn-6`` are the same RTL with
``EVENT_QUEUE_DEPTH`` changed, each with the testbench's workload run on the same RTL.

The depth is the sizing parameter of the specification. It was set once, from these counts, to
bring the placed total nearest 77,000 cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Depth
     - Partition cells
     - Flip-flops
     - Worst slack (ns)
     - Workload events per cycle
   * - syn-1
     - 16
     - 15,590
     - 2,784
     - +0.466
     - 3.446
   * - syn-2
     - 14
     - 14,161
     - 2,568
     - -0.125
     - 3.446
   * - syn-3
     - 13
     - 13,691
     - 2,464
     - +0.316
     - 3.446
   * - syn-4
     - 12
     - 13,038
     - 2,360
     - +0.132
     - 3.446
   * - syn-5
     - 10
     - 11,828
     - 2,152
     - -0.232
     - 3.455
   * - syn-6
     - 8
     - 10,265
     - 1,936
     - +0.260
     - 3.443

The first placement (run ``pl-1``, depth 16) turned 15,590 synthesized partition cells into 17,938
placed cells, a factor of 1.15. Most of the growth is tie cells on the reset pins of flip-flops
without a reset (795), the scan enable tree and repair buffers. The top's own cells grew from
11,157 to 13,888.

.. list-table:: Placed total, estimated from the synthesized counts
   :header-rows: 1

   * - Depth
     - Partition placed
     - Four partitions and the top
   * - 16
     - 17,938 (placed)
     - 85,640
   * - 14
     - about 16,290
     - about 79,000
   * - 13
     - about 15,750
     - about 76,900
   * - 12
     - about 15,000
     - about 73,900

Depth 13 comes nearest 77,000 and lies inside the accepted range of 8 to 24. The workload's rate
does not move with depth, because expansion, not the bank queues, limits it: the crossbar's four
entries per partition and the per-bank credits keep the queues short on uniform targets. The worst
slack moves by some tenths of a nanosecond between depths, because the pointer wrap logic of a
depth that is not a power of two changes shape. These are synthesis estimates and say nothing of
the placed timing.
