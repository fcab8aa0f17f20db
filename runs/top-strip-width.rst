Top strip width
===============

Runs ``pl-1a`` and ``pl-1b``: the top level placed and globally routed on the partition's
placement-stage abstract, with the RTL of commit a9b89a7 (top 11,157 synthesized cells) and the
partition at depth 16. Slow corner, ideal clocks, ``layout`` mode.

With the plan's 300 um strip, global routing overflowed by 1,335 to 6,623 tracks, depending on the
run, all of it vertical on Metal2 and Metal4 inside the strip, between the turned memories and the
spine. The worst internal slack at global route lay between -0.20 and -1.18 ns, because repair
buffers and detours grew with the overflow.

.. list-table::
   :header-rows: 1

   * - Run
     - Strip (um)
     - Overflow (tracks)
     - Worst internal slack at global route (ns)
     - Die (um)
   * - pl-1a
     - 300
     - 1,335 to 6,623
     - -0.20 to -1.18
     - 1,571 x 3,323
   * - pl-1b
     - 360
     - 73 (Metal2 52, Metal4 21)
     - +0.16
     - 1,631 x 3,323

The memories take 119 um of the strip's width once turned, plus their keep-outs, so a 300 um strip
leaves about 150 um for the link logic, the key table stage, expansion, the crossbar and the spine.
The strip is now 360 um, and the die stays near the plan's 1,640 um width. At 360 um the turned
memories' pins were all reached at global route (346 of 346 on each synapse memory, 186 of 186 on
the key table).

A detailed-route trial outside the flow left one Metal2 spacing marker at the pin edge of synapse
memory 0. A 10 um pin-side keep-out left four. This is still open, and is the plan's main
floorplan risk.
