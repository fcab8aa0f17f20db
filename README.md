# Acamar-DLS

Acamar-DLS is the axonal delay-line scheduler of a neuromorphic node chip. It takes spike packets
from the chip router, translates each packet's key into a synaptic row, expands the row into
events, and adds each event's weight into the accumulator slot that lies the synapse's delay
ahead of the current timestep. On every tick the current slot is drained to the neuron core. It is
built in IHP SG13G2 for 150 MHz at the slow corner (1.08 V, 125 C), and the same layout is also
signed off as a 140 MHz part, with full scan, clock gating and memory BIST, as a top level
`acamar_dls` with three SRAMs and four hardened partitions `dls_ring` with four SRAMs each.

<img src="doc/images/acamar_dls_final.png" alt="Routed top level" width="180"> <img src="doc/images/dls_ring_final.png" alt="Routed partition" width="300">

**Release 1.5.** A 150 MHz speed grade in the released outline, pins, board and package, so that
one layout serves the 150 MHz part and the 140 MHz part. It is a new implementation: release 1.4's
`STATUS[14]` `invalid_key` is now in the RTL, testbench and reference model (it behaves as in
release 1.4), and every level was placed and routed again with the clock at 6.666 ns. The closure
was planned from a trial at 6.666 ns (doc/closure_150.rst, reviewed in doc/design_review.rst,
rows C1 to C12); the trial met the grade without an RTL change, and the work on the way went into
the spare cells, the clock gates' placement and the released pins (runs/closure-1.5.rst). One
`make signoff` from a clean checkout of commit eb3b0a5, with `build/` linked to an empty folder
(2,830 s on 15 cores), gave SIGNOFF PASS for all four configurations, `dls_ring_150` and
`acamar_dls_150` (150 MHz) and `dls_ring` and `acamar_dls` (140 MHz), with the lock compared, and
every own check passed at 150 MHz and, where it depends on the period, at 140 MHz. The release bars
then passed for all four, and `make handoff` at commit 7790707 wrote the hand-off. The figures
below are from that run, `so-eb3b0a5`, unless a row names another. Release 1.5 is described in
runs/release-1.5.rst. Releases 1.4 (`so-3cd1510`), 1.3 (`so-b6f920a`), 1.2 (`so-dc359ab`), 1.1
(`so-b86ed2f`) and 1.0 (`so-5006dde`) are accepted as they stood, and are rebuilt from their
commits (see Rebuilding earlier releases).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| sign-off at 150 MHz, partition | SIGNOFF PASS of signoff/dls_ring_150.toml | SIGNOFF PASS, 29 checks | so-eb3b0a5 |
| sign-off at 150 MHz, top | SIGNOFF PASS of signoff/acamar_dls_150.toml, lock compared | SIGNOFF PASS, 30 checks, lock compared | so-eb3b0a5 |
| sign-off at 140 MHz, same layouts | SIGNOFF PASS of signoff/dls_ring.toml and signoff/acamar_dls.toml | SIGNOFF PASS, 29 and 30 checks, lock compared | so-eb3b0a5 |
| release bars | nothing open | SIGNOFF PASS with the release bars for `dls_ring_150` (30 checks), `acamar_dls_150` (31), `dls_ring` (30) and `acamar_dls` (31, repeated after the partition's 140 MHz run, see runs/release-1.5.rst) | release-eb3b0a5 |
| function | `STATUS[14]` `invalid_key` in the sources, as in release 1.4; every run passes on the RTL and in gate simulation | the twelve runs pass on the RTL (bench 15 of 15) and in sign-off's gate simulation on the synthesis and final netlists (24 of 24), at both levels and both grades | so-eb3b0a5 |
| cell library | one library for layout and sign-off | the PDK's standard-cell Liberty at slow, typical and fast, in synthesis, layout, views, sign-off and every own check | so-eb3b0a5 |
| setup, every mode, slow and fast, each level, both grades | slack not negative | 0.000 ns as reported (the lockup latches borrow); past the latches and on functional paths, see the table below | so-eb3b0a5 |
| hold, every mode and corner, both grades | slack not negative | partition +0.038 ns, top +0.039 ns (fast corner) | so-eb3b0a5 |
| flat timing, top and four partitions, 3 modes, slow and fast | slack not negative | 150 MHz: setup +0.522 ns past the latches, hold +0.036 ns; 140 MHz: setup +0.998 ns, hold +0.036 ns | own check on so-eb3b0a5's extractions |
| memory paths | no test logic; at least 5% of the period at slow in every mode (0.333 ns at 150 MHz, 0.357 ns at 140 MHz); every live pin timed | no test logic; 150 MHz: input setup at least 0.769 ns (`u_sram_1/A_MEN`), read data 0.728 ns (`u_sram_0`), at slow; 140 MHz: 1.245 and 1.204 ns; input hold at least 0.137 ns (fast), BIST pins included; no live pin without slack; 353 constant pins in `bist`, as its rule expects, none in `func` and `shift` | own memory path check at each grade |
| capture in test mode | timed at the test clock, setup and hold, slow and fast | `shift` leaves `scan_en` free: setup 0.760 ns past the latches at the top, hold +0.039 ns; `scan_en` timed with no exception | so-eb3b0a5 |
| layout, sign-off and flat timing on port paths | within 20 ps at the slow and fast corners | not met at 150 MHz: setup at slow up to 0.190 ns below sign-off at the top (`rtout_data[8]`) and 0.148 ns in the partition (`ev_credit[2]`), hold at fast up to 0.106 ns (`dr_data[89]`) (open, see below) | make port-agreement on so-eb3b0a5's build |
| static IR drop, each level's share of 3% | 1.5% a level | 150 MHz: partition 0.144%, top 0.352%; 140 MHz: partition 0.135%, top 0.328% | so-eb3b0a5 |
| power on the workload, typical corner, 150 MHz | block at most 77.2 mW, busiest partition copy at most 13.3 mW | block 62.90 mW with every copy at the busiest copy's 9.77 mW; copies 7.65, 9.77, 8.38 and 7.75 mW (the top's own cells and memories 23.83 mW, the block as the top and the four 57.38 mW) | so-eb3b0a5, goals; make power-copies |
| energy per event at 150 MHz | at most 160 pJ | 121.7 pJ (62.90 mW at 3.446 events a cycle and 150 MHz) | so-eb3b0a5, goals |
| power and energy at 140 MHz | 77.2 mW, 160 pJ an event, 13.3 mW a partition copy | block 58.71 mW, 121.7 pJ an event, busiest copy 9.12 mW; copies 7.14, 9.12, 7.82 and 7.23 mW | so-eb3b0a5, goals; make power-copies SPEED_GRADE=140 |
| sustained events per cycle | at least 3.0 | 3.446 | testbench workload |
| peak events per cycle | 4 | 4 in one cycle | testbench pipeline |
| spike packet to first accumulator write, no contention | at most 10 cycles | 10 cycles, each of 16 probes | testbench pipeline |
| accumulate loop | one cycle | 1.000 updates a cycle on one word; loop setup at 150 MHz +0.799 ns (selects) and +1.210 ns (read data) at slow | testbench pipeline; level timing |
| BIST, all 19 macros | under 20,000 cycles at 150 MHz | 3,091 cycles (20.6 us at 150 MHz) on the routed netlists, pass and fail per macro | own netlist BIST check |
| memory clock offsets | 0.3 ns ahead at slow (the tree's aim) | top 0.273 to 0.305 ns, partition 0.315 to 0.407 ns | flow's report on so-eb3b0a5 |
| spare cells | 1.5% to 2% of each level's placed cells, every spare function within 150 um of every register, outside scan | partition 276 spares and 92 ties (1.70% of 16,248), top 232 and 87 (1.59% of 14,625); every register within 139.9 um (partition) and 143.4 um (top) of a cluster, and within 147.0 um of a spare of each function; none on a scan net | make spare-reach on so-eb3b0a5 |
| metal-only ECO | base layers, pins and outline kept, timing holds, stops on a patch that no spare serves | test patch on the partition at 150 MHz: frozen 3 of 3, slack (hold 0.038 ns after the ECO) and routing pass; the patch with an exclusive OR stops the stage | make eco-proof in so-eb3b0a5 |
| scan chains | 8 a level, within 10% of the average | 8 a level, 0.26% (partition) and 0.25% (top) off the mean; every chain shifts in simulation | own checks |
| channels between partitions | at most 40 um | 30.24 um (east margin 40.32 um is no channel between partitions) | own utilization check |
| clock tree, partition | none set | insertion 1.393 ns, skew 0.252 ns, slew 71 ps (insertion and skew at slow, slew at typical) | so-eb3b0a5 |
| clock tree, top | none set | insertion 2.257 ns, skew 0.211 ns, slew 83 ps | so-eb3b0a5 |
| global-route overflow | no edge short of tracks, clean detailed route | 0 at both levels after the extra iterations (the last report: 1 track on 1 edge in the partition and 2 tracks on 2 edges at the top, none short of tracks); detailed routing and antennas clean | so-eb3b0a5 build logs |
| die area, frozen outline | 5,199,236 um2 top, 904,648 um2 partition | 5,199,236 um2 and 904,647 um2 | so-eb3b0a5 |
| released pin positions | the block's pins as in release 1.1, the partition's as in release 1.4 | both, placed from flow/acamar_dls/released_pins.tcl and flow/dls_ring/released_pins.tcl | doc/pinout.rst |
| placed cells | against the planned 82,607 (release 1.1), with the growth by cause | 79,617 without spares (top 14,625 and 4 x 16,248), and 1,336 spares with 455 ties apart; release 1.4 had 79,913; growth by cause in the specification (Sizes and throughput) | so-eb3b0a5, make cell-growth |
| partition starting utilization | 56% | 56.60% (57.69% with the spares' area); 61.77% with spares after placement | floorplan check |
| coverage | 90% of lines and branches | 100% and 100% at both levels | so-eb3b0a5 |
| mutants | 85% of 30, 70% of 20 in control | partition 90% and 100%, top 96.7% and 95% | so-eb3b0a5 |
| event queue depth | 8 to 24, 16 planned | 15, unchanged | floorplan check |
| repeatable layout | same result from one commit | the incremental build (six and eight threads) and the clean run (four) gave byte-identical final DEF of both levels, as did the trial and the first clean run | runs/closure-1.5.rst |

Worst slacks by grade, level, mode and corner, from the level timing on the sign-off runs'
extraction (`make level-timing`, and `make check-grade SPEED_GRADE=140`), which reproduces each
run's worst setup and hold exactly, on the same cell library. "Past the latches" leaves out the
lockup latches, whose setup reads 0.000 ns because they borrow. "Functional" leaves out scan data
and scan enable pins, the partitions' scan pins, `scan_out` and every latch, and names the
endpoint. In `shift` the functional paths are the capture cycles at 50 MHz, the same at both
grades.

| Grade | Level | Mode | Corner | Setup past the latches | Functional setup, endpoint | Hold, all | Functional hold, endpoint |
|---|---|---|---|---|---|---|---|
| 150 MHz | dls_ring | func | slow | 0.309 ns | 0.309 ns, `u_bank_3.u_clock_gate.u_cell/GATE` | 0.253 ns | 0.263 ns, `u_input.g_lane[0].ev_data_q[13]$_DFF_P_/D` |
| 150 MHz | dls_ring | func | fast | 1.640 ns | 2.160 ns, `u_bank_3.u_clock_gate.u_cell/GATE` | 0.038 ns | 0.046 ns, `u_input.g_lane[0].ev_data_q[21]$_DFF_P_/D` |
| 150 MHz | dls_ring | shift | slow | 4.636 ns | 9.559 ns, `u_bist.bist_run_q$_DFFE_PP0P_/D` | 0.253 ns | 0.263 ns, `u_input.g_lane[0].ev_data_q[13]$_DFF_P_/D` |
| 150 MHz | dls_ring | shift | fast | 8.809 ns | 10.973 ns, `u_bist.bist_run_q$_DFFE_PP0P_/D` | 0.038 ns | 0.046 ns, `u_input.g_lane[0].ev_data_q[21]$_DFF_P_/D` |
| 150 MHz | dls_ring | bist | slow | 0.402 ns | 0.402 ns, `u_bist.u_march_0.u_clock_gate.u_cell/GATE` | 0.253 ns | 0.263 ns, `u_input.g_lane[0].ev_data_q[13]$_DFF_P_/D` |
| 150 MHz | dls_ring | bist | fast | 1.640 ns | 2.196 ns, `u_bist.u_march_0.u_clock_gate.u_cell/GATE` | 0.038 ns | 0.046 ns, `u_input.g_lane[0].ev_data_q[21]$_DFF_P_/D` |
| 150 MHz | acamar_dls | func | slow | 0.522 ns | 0.522 ns, `u_slot_xbar.g_partition[2].level_q[2]$_DFFE_PP0P_/D` | 0.173 ns | 0.173 ns, `u_reset_sync.g_stage[0].u_cell/RESET_B` |
| 150 MHz | acamar_dls | func | fast | 1.758 ns | 1.758 ns, `u_link_in.in_stamp_q[1]$_DFFE_PP_/D` | 0.039 ns | 0.039 ns, `u_link_in.skid_data_q[15]$_DFFE_PP_/D` |
| 150 MHz | acamar_dls | shift | slow | 0.760 ns | 9.471 ns, `u_feedback.entry_q[0][6]$_DFFE_PP_/D` | 0.203 ns | 0.203 ns, `u_link_in.skid_data_q[12]$_DFFE_PP_/D` |
| 150 MHz | acamar_dls | shift | fast | 1.386 ns | 10.809 ns, `u_timestep.arrival_q[3]$_DFFE_PP0P_/D` | 0.039 ns | 0.039 ns, `u_link_in.skid_data_q[15]$_DFFE_PP_/D` |
| 150 MHz | acamar_dls | bist | slow | 0.522 ns | 0.522 ns, `u_slot_xbar.g_partition[2].level_q[2]$_DFFE_PP0P_/D` | 0.173 ns | 0.173 ns, `u_reset_sync.g_stage[0].u_cell/RESET_B` |
| 150 MHz | acamar_dls | bist | fast | 1.758 ns | 1.758 ns, `u_link_in.in_stamp_q[1]$_DFFE_PP_/D` | 0.039 ns | 0.039 ns, `u_link_in.skid_data_q[15]$_DFFE_PP_/D` |
| 140 MHz | dls_ring | func | slow | 0.785 ns | 0.785 ns, `u_bank_3.u_clock_gate.u_cell/GATE` | 0.253 ns | 0.263 ns, `u_input.g_lane[0].ev_data_q[13]$_DFF_P_/D` |
| 140 MHz | dls_ring | func | fast | 2.116 ns | 2.636 ns, `u_bank_3.u_clock_gate.u_cell/GATE` | 0.038 ns | 0.046 ns, `u_input.g_lane[0].ev_data_q[21]$_DFF_P_/D` |
| 140 MHz | dls_ring | shift | slow | 4.636 ns | 9.559 ns, `u_bist.bist_run_q$_DFFE_PP0P_/D` | 0.253 ns | 0.263 ns, `u_input.g_lane[0].ev_data_q[13]$_DFF_P_/D` |
| 140 MHz | dls_ring | shift | fast | 8.809 ns | 10.973 ns, `u_bist.bist_run_q$_DFFE_PP0P_/D` | 0.038 ns | 0.046 ns, `u_input.g_lane[0].ev_data_q[21]$_DFF_P_/D` |
| 140 MHz | dls_ring | bist | slow | 0.878 ns | 0.878 ns, `u_bist.u_march_0.u_clock_gate.u_cell/GATE` | 0.253 ns | 0.263 ns, `u_input.g_lane[0].ev_data_q[13]$_DFF_P_/D` |
| 140 MHz | dls_ring | bist | fast | 2.116 ns | 2.672 ns, `u_bist.u_march_0.u_clock_gate.u_cell/GATE` | 0.038 ns | 0.046 ns, `u_input.g_lane[0].ev_data_q[21]$_DFF_P_/D` |
| 140 MHz | acamar_dls | func | slow | 0.998 ns | 0.998 ns, `u_slot_xbar.g_partition[2].level_q[2]$_DFFE_PP0P_/D` | 0.173 ns | 0.173 ns, `u_reset_sync.g_stage[0].u_cell/RESET_B` |
| 140 MHz | acamar_dls | func | fast | 2.234 ns | 2.234 ns, `u_link_in.in_stamp_q[1]$_DFFE_PP_/D` | 0.039 ns | 0.039 ns, `u_link_in.skid_data_q[15]$_DFFE_PP_/D` |
| 140 MHz | acamar_dls | shift | slow | 0.760 ns | 9.471 ns, `u_feedback.entry_q[0][6]$_DFFE_PP_/D` | 0.203 ns | 0.203 ns, `u_link_in.skid_data_q[12]$_DFFE_PP_/D` |
| 140 MHz | acamar_dls | shift | fast | 1.386 ns | 10.809 ns, `u_timestep.arrival_q[3]$_DFFE_PP0P_/D` | 0.039 ns | 0.039 ns, `u_link_in.skid_data_q[15]$_DFFE_PP_/D` |
| 140 MHz | acamar_dls | bist | slow | 0.998 ns | 0.998 ns, `u_slot_xbar.g_partition[2].level_q[2]$_DFFE_PP0P_/D` | 0.173 ns | 0.173 ns, `u_reset_sync.g_stage[0].u_cell/RESET_B` |
| 140 MHz | acamar_dls | bist | fast | 2.234 ns | 2.234 ns, `u_link_in.in_stamp_q[1]$_DFFE_PP_/D` | 0.039 ns | 0.039 ns, `u_link_in.skid_data_q[15]$_DFFE_PP_/D` |

## Status

Closed:

- Specification, interface, integration notes with the BIST sequence for chip test, pin order,
  scan chains, design review and protocol models (doc/, model/).
- RTL of both levels, with `STATUS.invalid_key`, and a twelve-run testbench (the locked one, with
  the run `invalid_key`) with a Python reference model (rtl/, tb/, model/).
- Two speed grades from one layout: the constraints take `SPEED_GRADE` (150 or 140), the layout
  closes at 150 MHz, and sign-off has a configuration of each level at each grade
  (signoff/LEVEL_150.toml with the grade's locked limits, signoff/LEVEL.toml at 140 MHz).
- Constraints for `func`, `shift` and `bist` at both levels, with derived partition budgets
  (checked again at 150 MHz in constraints/budgets.rst), and stand-alone hand-off constraints by
  level, speed grade, mode and corner that reproduce the sign-off slacks of their grade. `shift`
  times shift and capture cycles together, with `scan_en` free.
- The 150 MHz closure: trial, plan by path class with its review, and the record of what changed
  (doc/closure_150.rst, runs/closure-1.5.rst).
- Layout flow from synthesis to GDS at both levels, with scan, spare cell clusters, clock trees,
  scripted escapes for the turned memories' pins, an ECO stage that also moves clock taps on the
  extracted tree, the block's pins held at release 1.1's positions and the partition's at release
  1.4's, and the views of both levels (flow/, tools/).
- Spare clusters planned to the reach and to a share of the placed cells, placed compactly and
  locked before legalization; the spare check measures every function's reach and the share.
- A metal-only ECO stage on spare cells (flow/eco_metal.tcl), with its own sign-off configuration
  at 150 MHz (signoff/dls_ring_eco.toml) and a proof on a copy of the routed partition
  (`make eco-proof`, part of `make signoff`).
- Layout timing on sign-off's parasitics and on sign-off's port reference of each corner.
- The partition's power and goal bind on the busiest copy, `u_ring_1`, and every copy is measured
  at both grades (`make power-copies`).
- Whole sign-off of both levels at both grades from a clean checkout, with the power goals, and the
  hand-off (`make handoff`).
- Own checks: floorplan, scan shift simulation, netlist BIST, unknowns after reset, flat timing,
  level margins with the worst functional paths, memory paths (every live pin timed, margin from
  the grade's period), TopMetal2 spacing, clock slew, utilization, IR share, cell growth by cause
  with spares apart, spare reach and share, and the power breakdown.
- Closed from release 1.4's list: the spare reach near the key table (release 1.5 has no ECO on its
  spares, and every function now lies within 150 um of every register), and the nine masks that
  the release 1.4 ECO changed (release 1.5 has new masks throughout).

Open:

- Port paths at the block's outputs: the layout and the flat timing read them below sign-off by
  more than the 20 ps asked for. Each counts from a register at the mean clock arrival, and the
  flow's pick and sign-off's differ in how much clock tree they share with the port registers,
  which sets the clock reconvergence credit. At 150 MHz (`make port-agreement` on so-eb3b0a5's
  build) setup at slow reads up to 0.190 ns below sign-off at the top (`rtout_data[8]`) and
  0.148 ns in the partition (`ev_credit[2]`), and hold at fast up to 0.106 ns (`dr_data[89]`);
  release 1.4 read 0.209 and 0.098 ns.
- Test: the project has no ATPG, so the stuck-at coverage of the capture cycles is not measured;
  at-speed capture in test mode (150 or 140 MHz) is not timed, and `rst_n` is held high by case
  analysis in `shift` rather than timed (doc/scan_chains.rst says why chip test must hold it high).
- The placed partition's proof in CI lets logic that cancels before a clear pass, a weaker claim
  (tools/README.rst).
- The partition's memory clock branches end 0.315 to 0.407 ns ahead of their registers at slow, up
  to 0.107 ns over the tree's 0.3 ns aim (the top's 0.273 to 0.305 ns); the memory path margins
  hold at both grades.
- Known surviving mutants are listed with reasons in doc/testplan.rst; mutants that only open the
  older clock gates more often survive, because the testbench bounds neither gate duty nor power.
- The metal-only ECO stage repairs no hold. Its test patch carries its own delay gates on the
  shadow register's data, and the reroute moves neighbouring wires: on the first 150 MHz layout it
  took an untouched scan path's hold from 0.030 to 0.008 ns (0.038 ns after the ECO on the
  release layout). A real patch must be timed at the fast corner before it is taken.
- Release 1.4's derivation of a gate-level patch from changed RTL (scripts/eco_patch.py and its
  stages) went out of the tree with the patch it served; a functional ECO of release 1.5's top
  would start from those scripts at commit 50bdaa7.
- The design descriptions keep the testbench's default clock of 7.142 ns; the 150 MHz
  configurations pass the workload `+period_ns=6.666` for power, and every other run counts
  cycles. The partition's description keeps `random` seed 10 in place of `invalid_key`, which
  checks the top's register block.
- The hand-off's pin order and scan chain documents quote the 140 MHz run's constraints (a clock
  of 7.142 ns); the 150 MHz constraints are in the hand-off SDC files. The integration notes' table
  of insertion and skew from each level's own clock pin is release 1.3's, with release 1.5's
  sign-off figures beside it.
- The top's sign-off counts the partitions at the power of the partition's newest sign-off run,
  whatever its grade. `make signoff` runs each grade's partition right before its top, but after
  `make power-copies` at another grade the partition's sign-off of the top's grade must run again
  before the top's: the first 140 MHz release run of the top counted the partitions at 150 MHz and
  failed its record check (61.32 mW against the recorded 58.71 mW).

## Using it

The test command, which CI runs:

```
make ci
```

It needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools
named in tools/README.rst, OpenROAD, Verilator, KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`. Make
`build/` a link to a folder with room, or let make create it.

| Target | Result |
|---|---|
| `make synth` | netlists of both levels in build/synth/ |
| `make flow` | both levels to GDS in build/flow/, with the partition's views, closed at 150 MHz |
| `make signoff` | everything from a clean checkout: the partition and both tops, their sign-off at 150 MHz and at 140 MHz (six configurations), the own checks of both tops at 150 MHz, those that depend on the period again at 140 MHz (`make check-grade SPEED_GRADE=140`), and the proof of the metal-only ECO stage |
| `make handoff` | after `make signoff`: GDS, netlists, DEF, LEF, Liberty at three corners, SPEF, SDC by speed grade, mode and corner (LEVEL_GRADE_MODE_CORNER.sdc), budgets, pin order, scan chains and BIST notes in build/handoff/, with MANIFEST |
| `make cell-growth` | after `make flow`: placed cells of both levels by stage, and the growth from synthesis by cause |
| `make power-breakdown` | after `make signoff`: workload power of both levels by group, by unit and by register array |
| `make power-copies` | after `make signoff`: sign-off's power check of each partition copy, and the block as the top plus the four, at the grade that `SPEED_GRADE` names (150 by default); run the partition's sign-off of the top's grade again before signing off the top after it (see Open) |
| `make spare-reach` | after `make flow`: the spare clusters of both levels, their ties, their reach to every register and their share of the placed cells |
| `make eco-proof` | after `make flow`: the metal-only ECO stage on a copy of the routed partition with the test patch, its sign-off at 150 MHz, and the patch that must stop it |
| `make eco-metal` | a metal-only ECO of a routed level by a gate-level patch (specification, Spare cells and metal-only ECOs) |
| `make port-agreement` | after `make signoff`: port paths in the layout's and the flat session against the sign-off of the grade |
| `make model` | the protocol models (needs rumur) |
| `python3 tb/run_bench.py` | the testbench's twelve runs in Verilator |
| `make ci` | the CI checks |

The own checks take the top that `TOP` names, Acamar-DLS by default. `TOP=acamar_dls_2k` runs them
on Acamar-DLS-2K (for example `make check-netlists TOP=acamar_dls_2k`), with their results in
build/checks/acamar_dls_2k/ instead of build/checks/. The partition is the same in both tops, so
its own checks (the partition's scan shift, its utilization, IR share, level timing, cell growth and
spares) run with the base top only, unless you add `CHECK_PARTITION=1`. The derivative's cell
growth is compared with the base top's, read from the same build.


## Rebuilding earlier releases

To rebuild release 1.4, check out commit 50bdaa7 (the layout scripts, RTL, ECO patch and checks of
3cd1510, with the documents of the release and the ECO picture's script), link `build/` to an
empty folder, and run `make signoff SIGNOFF_ARGS=--record` and then `make handoff`; `make signoff`
builds release 1.3's layouts, signs them off, and carries the ECO through to its sign-off and
checks. Release 1.4's RTL is that commit's rtl/ with eco/invalid_key.patch applied (`make
eco-source`). The SHA-256 of each hand-off file of the release run, and which of them equal
release 1.3's, are in runs/release-1.4.rst.

To rebuild release 1.3, check out commit 984c6c2 (the layout scripts, RTL and checks of b6f920a,
with the hand-off constraint scripts and documents of the release), link `build/` to an empty
folder, and run `make signoff SIGNOFF_ARGS=--record` and then `make handoff`. The SHA-256 of each
hand-off file of the release run is in runs/release-1.3.rst. Release 1.2 is rebuilt the same way
from commit 83ace54 (runs/release-1.2.rst), release 1.1 from commit b86ed2f
(runs/release-1.1.rst), and release 1.0 from commit 5006dde (runs/release.rst).

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | RTL |
| tb/ | testbench and SRAM models with fault injection |
| model/ | protocol models and reference model |
| constraints/ | SDC by level, mode and speed grade, partition budgets |
| flow/ | layout scripts, one per stage |
| tools/ | tool command lines, synthesis script, tool versions |
| signoff/ | sign-off configurations of both levels at both grades, the locked limits' copies, the ECO proof's configuration |
| doc/ | specification, interface, integration notes, pin order, scan chains, design review, test plan, models |
| runs/ | run table and run records |
| scripts/ | own checks, hand-off writers and CI |
| tests/ | cases for the own checks, and the BIST sequence |
