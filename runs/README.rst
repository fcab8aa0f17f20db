Runs
====

Each row is one run that decided something. Timing is at the slow corner with ideal clocks before
the clock tree, in ``func`` unless the row says otherwise, and hold is the worst hold slack. Rows
that reach detailed routing give the flow's own figures on extracted wires with the built tree, and
sign-off rows the sign-off command's. Overflow is the top's global route before detailed routing.
Area is the die's. A dash means the stage did not give that figure. Records of the runs are beside this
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
   * - rt-2
     - 5b2dbf2 + route edits
     - acamar_dls, Metal1 strip, off-track spreading
     - detailed route
     - 0.000 (latches)
     - 0
     - +0.034
     - 1,259
     - 2 router
     - 5.199
     - closure.rst
   * - rt-3
     - 5b2dbf2 + route edits
     - acamar_dls, escapes
     - detailed route
     - 0.000 (latches)
     - 0
     - +0.029
     - 609
     - 0
     - 5.199
     - closure.rst
   * - rt-4
     - 5b2dbf2 + route edits
     - acamar_dls, escapes, lower margins (two builds)
     - detailed route
     - 0.000 (latches)
     - 0
     - +0.029
     - 14
     - 0
     - 5.199
     - closure.rst
   * - rt-5
     - 5b2dbf2 + route edits
     - acamar_dls, escapes, Metal2 0.3
     - final
     - 0.000 (latches)
     - 0
     - +0.030
     - 6
     - 0
     - 5.199
     - closure.rst
   * - rt-6
     - 5235c8e, 6 threads
     - both levels, narrow rail vias (two builds)
     - final
     - 0.000 (latches)
     - 0
     - +0.040
     - 0
     - 0
     - 5.199
     - closure.rst
   * - so-ring-5006dde
     - 5006dde
     - dls_ring, clean run
     - sign-off, SIGNOFF PASS
     - 0.000 (latches); +0.708 past them
     - 0
     - +0.032
     - -
     - 0
     - 0.905
     - closure.rst, release.rst
   * - so-top-5006dde
     - 5006dde
     - acamar_dls, clean run
     - sign-off, SIGNOFF PASS
     - 0.000 (latches); +0.288 past them
     - 0
     - +0.053
     - 0
     - 0
     - 5.199
     - closure.rst, release.rst
   * - sc-1
     - 20fb130 + shift and corner edits
     - both levels, release 1.0 layouts, PDK's cell library, sign-off timing only
     - sign-off timing
     - 0.000 (latches); +0.647 and +0.278 past them
     - 0
     - +0.013 and +0.039
     - -
     - -
     - -
     - release-1.1.rst
   * - gr-1
     - b63acb6 + two-column rail vias
     - dls_ring
     - sign-off
     - 0.000 (latches)
     - 0
     - +0.059
     - 0 (partition)
     - 0
     - 0.905
     - release-1.1.rst
   * - sc-2
     - 44e9d86
     - acamar_dls, scan_en free in shift, tree not yet repaired
     - sign-off
     - -1.360 (shift, scan_en into u_ring_3)
     - -1.360
     - +0.038
     - 0
     - 0
     - 5.199
     - release-1.1.rst
   * - rc-b533505
     - b533505
     - both levels, clean run
     - sign-off, SIGNOFF PASS; hand-off read-back failed
     - 0.000 (latches)
     - 0
     - +0.033 and +0.038
     - 0
     - 0
     - 5.199
     - release-1.1.rst
   * - so-ring-b86ed2f
     - b86ed2f
     - dls_ring, clean run
     - sign-off, SIGNOFF PASS
     - 0.000 (latches); +0.311 past them
     - 0
     - +0.033
     - 0 (partition)
     - 0
     - 0.905
     - release-1.1.rst
   * - so-top-b86ed2f
     - b86ed2f
     - acamar_dls, clean run
     - sign-off, SIGNOFF PASS
     - 0.000 (latches); +0.396 past them
     - 0
     - +0.038
     - 0
     - 0
     - 5.199
     - release-1.1.rst
   * - pw-1
     - 4fd7456
     - dls_ring, depth 13
     - routed, sign-off power and slack only; floorplan check failed at 52.07% utilization
     - 0.000 (latches)
     - 0
     - +0.026
     - 0 (partition)
     - 0
     - 0.905
     - release-1.2.rst
   * - so-54c2ad8
     - 54c2ad8
     - both levels, clean run
     - sign-off, SIGNOFF PASS; flat timing failed hold by 0.010 ns
     - 0.000 (latches)
     - 0
     - +0.016 and +0.050
     - 0
     - 0
     - 5.199
     - release-1.2.rst
   * - so-c507adf
     - c507adf
     - both levels, clean run
     - sign-off, SIGNOFF PASS, release bars passed; the block's pins had moved
     - 0.000 (latches)
     - 0
     - +0.013 and +0.067
     - 0
     - 0
     - 5.199
     - release-1.2.rst
   * - so-ring-dc359ab
     - dc359ab
     - dls_ring, clean run
     - sign-off, SIGNOFF PASS
     - 0.000 (latches); +0.003 past them
     - 0
     - +0.013
     - 0 (partition)
     - 0
     - 0.905
     - release-1.2.rst
   * - so-top-dc359ab
     - dc359ab
     - acamar_dls, clean run
     - sign-off, SIGNOFF PASS
     - 0.000 (latches); +0.355 past them
     - 0
     - +0.080
     - 0
     - 0
     - 5.199
     - release-1.2.rst
   * - pw-copies
     - fef4fae
     - dls_ring, each copy on release 1.2's layouts
     - sign-off's power check alone, four runs
     - -
     - -
     - -
     - -
     - -
     - 0.905
     - release-1.3.rst
   * - so-f5f4d3e
     - f5f4d3e
     - both levels, clean run
     - sign-off, SIGNOFF PASS, every own check passed; lane alignment found not to hold
     - 0.000 (latches)
     - 0
     - +0.037 and +0.033
     - 1 and 3 tracks
     - 0
     - 5.199
     - release-1.3.rst
   * - so-758c86d
     - 758c86d
     - both levels, clean run
     - sign-off, SIGNOFF PASS; cell count failed on the clock tap buffers
     - 0.000 (latches); +0.023 at the bank gates
     - 0
     - +0.035 and +0.055
     - 3 and 13 tracks
     - 0
     - 5.199
     - release-1.3.rst
   * - so-d473f8d
     - d473f8d
     - both levels, clean run
     - sign-off, SIGNOFF PASS, every own check and both release bars passed
     - 0.000 (latches); +0.065 past them (partition)
     - 0
     - +0.035 and +0.038
     - 3 and 4 tracks
     - 0
     - 5.199
     - release-1.3.rst
   * - so-ring-b6f920a
     - b6f920a
     - dls_ring, clean run
     - sign-off, SIGNOFF PASS
     - 0.000 (latches); +0.065 past them
     - 0
     - +0.035
     - 3 tracks
     - 0
     - 0.905
     - release-1.3.rst
   * - so-top-b6f920a
     - b6f920a
     - acamar_dls, clean run
     - sign-off, SIGNOFF PASS
     - 0.000 (latches); +0.238 past them
     - 0
     - +0.038
     - 4 tracks
     - 0
     - 5.199
     - release-1.3.rst
   * - eco-b6f920a
     - b6f920a
     - dls_ring, metal-only ECO on a copy
     - ECO sign-off of frozen, slack and routing, PASS
     - 0.000 (latches)
     - 0
     - +0.035
     - -
     - 0
     - 0.905
     - release-1.3.rst
   * - eco-1
     - 3af8665
     - acamar_dls, metal-only ECO on the routed top (first patch), build b14
     - ECO sign-off of frozen, slack, routing, electrical and clocks, PASS; one fanout violation in the stage's own report
     - 0.000 (latches)
     - 0
     - +0.038
     - -
     - 0
     - 5.199
     - eco-1.4.rst
   * - eco-3
     - 38181ce
     - acamar_dls, ECO with taps of room and low wires, kept wires, build b14
     - ECO sign-off of every check that needs no bench, PASS
     - 0.000 (latches)
     - 0
     - +0.038
     - -
     - 0
     - 5.199
     - eco-1.4.rst
   * - eco-4
     - 3cd1510
     - acamar_dls_eco, whole sign-off, build b14
     - sign-off, SIGNOFF PASS (31 checks)
     - 0.000 (latches)
     - 0
     - +0.038
     - -
     - 0
     - 5.199
     - eco-1.4.rst
   * - so-ring-3cd1510
     - 3cd1510
     - dls_ring, clean run
     - sign-off, SIGNOFF PASS; release bars PASS
     - 0.000 (latches); +0.065 past them
     - 0
     - +0.035
     - 3 tracks
     - 0
     - 0.905
     - release-1.4.rst
   * - so-top-3cd1510
     - 3cd1510
     - acamar_dls (release 1.3's layout), clean run
     - sign-off, SIGNOFF PASS; release bars PASS
     - 0.000 (latches); +0.238 past them
     - 0
     - +0.038
     - 4 tracks
     - 0
     - 5.199
     - release-1.4.rst
   * - so-eco-3cd1510
     - 3cd1510
     - acamar_dls_eco (release 1.4's top), clean run
     - ECO and sign-off, SIGNOFF PASS with frozen; release bars PASS
     - 0.000 (latches); +0.238 past them
     - 0
     - +0.038
     - -
     - 0
     - 5.199
     - release-1.4.rst, eco-1.4.rst
   * - trial-150
     - 6163d3e
     - dls_ring, 6.666 ns, build b15
     - global route
     - -0.056 (``rst_n`` into a march clock gate)
     - -0.056
     - -0.482 (ideal clocks)
     - -
     - -
     - 0.905
     - closure-1.5.rst
   * - trial-150
     - 6163d3e
     - acamar_dls, 6.666 ns, build b15
     - global route, then routed and signed off (slack, clocks)
     - -1.086 at global route (the reset release into ``u_ring_1``); routed 0.167 past the latches, flat
     - -1.743
     - +0.030 flat, routed
     - 0 edges short
     - 0
     - 5.199
     - closure-1.5.rst
   * - so-60c0cb2
     - 60c0cb2
     - both levels, both grades, clean run
     - sign-off, SIGNOFF PASS of all four; own checks pass but the ECO proof (hold -0.018)
     - 0.000 (latches); +0.167 past them at 150 MHz, flat
     - 0
     - +0.030
     - 0 edges short
     - 0
     - 5.199
     - closure-1.5.rst
   * - b15-spares
     - 4fa8a32 to 0ef3e49
     - both levels, build b15
     - routed; spare check (share and function reach), tree stage
     - -
     - -
     - -
     - -
     - 0
     - -
     - closure-1.5.rst
   * - so-eb3b0a5
     - eb3b0a5
     - both levels, both grades, clean run (release 1.5)
     - sign-off, SIGNOFF PASS of all four; every own check passes
     - 0.000 (latches); past them see README
     - 0
     - +0.038 (partition), +0.039 (top)
     - 0 edges short
     - 0
     - 5.199
     - release-1.5.rst, closure-1.5.rst
   * - trial-2k-a
     - 863c8b4 (first netlist)
     - acamar_dls_2k, base order, base netlist with 512x64 memories, trial build
     - global route; clock tree and repair
     - -1.054 at global route; -0.105 after repair
     - -
     - -
     - 1,413 edges short at the placement stage, 0 with the routing stage's adjustments
     - -
     - 5.199
     - closure-2k.rst
   * - trial-2k-b
     - 863c8b4 (first netlist)
     - acamar_dls_2k, key table between the synapse memories, base netlist with 512x64 memories
     - global route; clock tree and repair
     - -0.873 at global route; 0.000 after repair
     - -
     - -
     - 0 edges short
     - -
     - 5.199
     - closure-2k.rst
   * - b15-2k-b
     - 17fc1d5
     - acamar_dls_2k, key table between the synapse memories, build b15
     - routed; sign-off slack at 150 MHz; memory margins
     - 0.000 (latches); synapse memory 1's input 0.344 and read 0.224 (under 0.333)
     - 0
     - +0.039
     - 0 edges short (1,256 at the placement stage)
     - 0
     - 5.199
     - closure-2k.rst
   * - trial-2k-a2
     - 5bd41b9
     - acamar_dls_2k, base order, aim 1.05 ns, trial build
     - routed; sign-off slack at 150 MHz; memory margins
     - 0.000 (latches); 0.032 functional; reads 0.276 and 0.316
     - 0
     - +0.035
     - 0 edges short (785 at the placement stage)
     - 0
     - 5.199
     - closure-2k.rst
   * - b15-2k-a
     - dd9ca6e
     - acamar_dls_2k, base order, aim 1.2 ns, slews bounded at 0.75 ns, build b15
     - sign-off of acamar_dls_2k_150 (all but the record, which needs --record), own checks
     - 0.000 (latches); 0.102 functional; memory input 0.474, read 0.410
     - 0
     - +0.035
     - 0 edges short
     - 0
     - 5.199
     - closure-2k.rst
   * - so-b0d46f2
     - b0d46f2
     - all three levels, six configurations, clean run
     - stopped in its third configuration: the incremental build had shown the derivative's 140 MHz
       configuration repeating its limits' power goals (goals check stopped on the energy formula)
     - -
     - -
     - -
     - -
     - -
     - -
     - release-1.6.rst
   * - so-ed595d9
     - ed595d9
     - all three levels, both products, both grades, clean run (release 1.6)
     - sign-off, SIGNOFF PASS of all six; every own check of both tops passes; release bars pass
     - 0.000 (latches); past them see README (derivative 0.102 at 150 MHz)
     - 0
     - +0.038 (partition), +0.039 (base top), +0.035 (derivative top)
     - 0 edges short
     - 0
     - 5.199
     - release-1.6.rst, closure-2k.rst
   * - cap-b15
     - e3b94ab
     - both tops flat with their partitions, ``capture`` mode at 150 MHz, on so-ed595d9's layouts
     - own check on the sign-off extraction
     - 0.000 (latches); past them +0.522 (base), +0.102 (derivative)
     - 0
     - +0.036 (base), +0.037 (derivative)
     - -
     - -
     - 5.199
     - capture-timing.rst
   * - atpg-b15
     - aa711f9
     - both products flat, stuck-at patterns on so-ed595d9's final netlists
     - patterns validated on the netlists, 0 mismatches
     - -
     - -
     - -
     - -
     - -
     - 5.199
     - atpg.rst
   * - so-014bb48
     - 014bb48
     - all three levels, both products, both grades, clean run (release 1.7)
     - sign-off, SIGNOFF PASS of all six; every own check and make atpg pass; release bars pass
     - 0.000 (latches); past them +0.522 (base), +0.102 (derivative) at 150 MHz
     - 0
     - +0.038 (partition), +0.039 (base top), +0.035 (derivative top)
     - 0 edges short
     - 0
     - 5.199
     - release-1.7.rst, atpg.rst
   * - xt-b15
     - 5f40e74
     - every level alone and flat, crosstalk bound, on so-014bb48's layouts, 150 MHz
     - own check on the sign-off extraction
     - -0.403 (partition), -0.646 (base flat), -1.365 (derivative flat), with coupling twice
     - -29.4 (base flat), -194.6 (derivative flat)
     - +0.021 (base flat), +0.018 (derivative)
     - -
     - -
     - 5.199
     - crosstalk.rst
   * - rel18a
     - 5f40e74
     - all levels, ECO stage against the coupling bound (attempt A), clean build
     - sign-off (record only failed), crosstalk check
     - +0.093 (partition), -0.097 (base flat), -0.375 (derivative flat), with windows
     - -
     - +0.034 to +0.042 with the bound
     - 0 edges short
     - 0
     - 5.199
     - crosstalk.rst
   * - trial4
     - 5f40e74 and an uncommitted flow change
     - all levels, coupling share in every setup repair (attempt B)
     - flow and crosstalk check on its own extraction
     - -0.218 (base flat), -0.501 (derivative flat), with windows; derivative -0.121 with coupling once
     - -
     - +0.034 to +0.049 with the bound
     - -
     - 0
     - 5.199
     - crosstalk.rst
   * - trial5
     - the content of 3017ccc
     - all levels, attempt C (ECO share, partition arcs, registered BIST results)
     - flow and crosstalk check on its own extraction
     - +0.093 (partition), +0.091 (base flat), -0.336 (derivative flat), with windows
     - -9.07 (derivative flat)
     - +0.034 to +0.039 with the bound
     - -
     - 0
     - 5.199
     - crosstalk.rst
   * - so-c4aa16d
     - c4aa16d
     - clean run of the release, all levels, both grades
     - sign-off, SIGNOFF PASS of all six; release bars pass; make atpg passes; own checks fail on 2K crosstalk, partition noise, 2K memory read margin and spare share at 150 MHz
     - 0.000 (latches); past them +0.440 (base flat), +0.184 (derivative flat) at 150 MHz; with the coupling bound +0.091 and -0.375
     - 0
     - +0.044 (partition), +0.047 (base top), +0.042 (derivative top)
     - 0 edges short
     - 0
     - 5.199
     - release-1.8.rst, crosstalk.rst
