Runs
====

Each row is one run that decided something. Timing is at the slow corner with ideal clocks before
the clock tree, in ``func`` unless the row says otherwise, and hold is the worst hold slack. Area is
the die's. A dash means the stage did not give that figure. Records of the runs are beside this
file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - syn-1
     - 36637d6
     - dls_ring, depth 16
     - synthesis
     - +0.466
     - 0
     - -
     - -
     - -
     - -
     - synthesis-depth.rst
   * - syn-3
     - 9abc8db
     - dls_ring, depth 13
     - synthesis
     - +0.316
     - 0
     - -
     - -
     - -
     - -
     - synthesis-depth.rst
   * - pl-1
     - 7e46aea
     - dls_ring, depth 16
     - global route
     - -0.177 (scan_out); +0.74 inside
     - -1.352
     - -0.536
     - 0
     - -
     - 0.957
     - top-strip-width.rst
   * - pl-1a
     - 7e46aea
     - acamar_dls, strip 300 um
     - global route
     - -0.20 to -1.18 inside
     - -
     - -
     - 1,335 to 6,623
     - -
     - 5.22
     - top-strip-width.rst
   * - pl-1b
     - 7e46aea
     - acamar_dls, strip 360 um
     - global route
     - -2.110 (scan_out); +0.16 inside
     - -16.20
     - -0.542
     - 73
     - 1 (trial)
     - 5.419
     - top-strip-width.rst
   * - pl-2
     - 3c47a23
     - dls_ring, depth 13
     - global route
     - +0.450 inside, +2.290 ports
     - 0
     - -0.536
     - 1
     - -
     - 0.893
     - placement-depth13.rst
   * - pl-2
     - 3c47a23
     - acamar_dls
     - global route
     - +0.660
     - 0
     - -0.497
     - 177
     - -
     - 5.151
     - placement-depth13.rst
   * - so-ring-3
     - 0e002f6 (see record)
     - dls_ring
     - sign-off
     - 0.000 (latches)
     - 0
     - +0.061
     - -
     - 0
     - 0.905
     - signoff-first.rst
   * - so-top-3
     - ee0c646 (see record)
     - acamar_dls
     - sign-off
     - 0.000 (latches)
     - 0
     - +0.041
     - -
     - 2 router, 3 deck
     - 5.199
     - signoff-first.rst
