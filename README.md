# Acamar-DLS

Acamar-DLS is the axonal delay-line scheduler of a neuromorphic node chip. It takes spike packets
from the chip router, translates each packet's key into a synaptic row, expands the row into
events, and adds each event's weight into the accumulator slot that lies the synapse's delay
ahead of the current timestep. On every tick the current slot is drained to the neuron core. It is
built in IHP SG13G2 for 140 MHz at the slow corner (1.08 V, 125 C), with full scan, clock gating
and memory BIST, as a top level `acamar_dls` with three SRAMs and four hardened partitions
`dls_ring` with four SRAMs each.

<img src="doc/images/acamar_dls_final.png" alt="Routed top level" width="180"> <img src="doc/images/dls_ring_final.png" alt="Routed partition" width="300">

**Release 1.2.** Both levels are signed off at the specification's targets with a workload power
44% under release 1.1's. One `make signoff` from a clean checkout of commit dc359ab, with `build/`
linked to an empty folder, gave SIGNOFF PASS at `dls_ring` and at `acamar_dls`, including the
power goals, and every own check passed. `make handoff` then wrote the hand-off views, and the
release bars passed at both levels. The figures below are from that run, `so-dc359ab`, unless a
row names another. On the testbench workload at the typical corner the block draws 50.81 mW
(105.3 pJ an event) against 90.92 mW in release 1.1, and each partition 7.12 mW against 15.68 mW.
Release 1.2 gates the clocks of registers that hold on most cycles, sets the event queue depth to
15 to keep the partition's 56% starting utilization, repairs hold into the memories' BIST pins
and read data setup to the memory margin, and places the block's pins at their release 1.1
positions (runs/release-1.2.rst, runs/power-1.2.rst, runs/power-baseline.rst). Releases 1.1
(`so-b86ed2f`, runs/release-1.1.rst) and 1.0 (`so-5006dde`, runs/release.rst) are accepted as
they stood.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks | so-dc359ab |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks, lock compared | so-dc359ab |
| release bars | nothing open | SIGNOFF PASS with the release bars at both levels (30 and 31 checks) | release-dc359ab |
| cell library | one library for layout and sign-off | the PDK's standard-cell Liberty (0.1.4) at slow, typical and fast, in synthesis, layout, views, sign-off and every own check | so-dc359ab |
| setup, every mode, slow and fast, each level | slack not negative | 0.000 ns as reported (the lockup latches borrow); past the latches and on functional paths, see the table below | so-dc359ab |
| hold, every mode and corner | slack not negative | partition +0.013 ns (a scan path between a queue entry and a bank register), top +0.080 ns (fast corner) | so-dc359ab |
| capture in test mode | timed at the test clock, setup and hold, slow and fast | `shift` leaves `scan_en` free: setup 0.547 ns past the latches (from `scan_in[3]` into `u_ring_0`), hold +0.080 ns (top); `scan_en` timed with no exception | so-dc359ab |
| flat timing, top and four partitions, 3 modes, slow and fast | slack not negative | setup +0.353 ns past the latches, hold +0.013 ns | own check on so-dc359ab's extraction |
| static IR drop, each level's share of 3% | 1.5% a level | partition 0.153%, top 0.335% | so-dc359ab |
| power on the workload, typical corner | block at most 77.2 mW (15% under release 1.1), partition at most 8.0 mW (its share of the plan) | block 50.81 mW, partition 7.12 mW, top's own cells and memories 22.33 mW (SRAMs from their Liberty views, so an estimate); release 1.1: 90.92, 15.68 and 28.22 mW | so-dc359ab, goals |
| energy per event | at most 160 pJ | 105.3 pJ (50.81 mW at 3.446 events a cycle and 140 MHz); release 1.1: 188.5 pJ | so-dc359ab, goals |
| sustained events per cycle | at least 3.0 | 3.446 | testbench workload |
| peak events per cycle | 4 | 4 in one cycle | testbench pipeline |
| spike packet to first accumulator write, no contention | at most 10 cycles | 10 cycles, each of 16 probes | testbench pipeline |
| accumulate loop | one cycle | 1.000 updates a cycle on one word; loop setup +0.616 ns (selects) and +1.161 ns (read data) at slow | testbench pipeline; level timing |
| BIST, all 19 macros | under 20,000 cycles at 140 MHz | 3,091 cycles (22.1 us) on the routed netlists | own netlist BIST check |
| memory paths | no test logic, 0.357 ns setup, every live pin timed | no test logic; input setup at least 0.463 ns, read data 0.960 ns (slow); input hold at least 0.129 ns (fast), BIST pins included; no live pin without slack in any mode or corner | own memory path check |
| scan chains | 8 a level, within 10% of the average | 8 a level, 0.26% (partition) and 0.24% (top); every chain shifts in simulation | own checks |
| channels between partitions | at most 40 um | 30.24 um (east margin 40.32 um is no channel between partitions) | own utilization check |
| clock tree, partition | none set | insertion 1.258 ns, skew 0.341 ns, slew 80 ps (insertion and skew at slow, slew at typical) | so-dc359ab |
| clock tree, top | none set | insertion 2.000 ns, skew 0.150 ns, slew 85 ps (insertion and skew at slow, slew at typical) | so-dc359ab |
| global-route overflow | none | 0 tracks at both levels | so-dc359ab build logs |
| die area, frozen outline | 5,199,236 um2 top, 904,648 um2 partition | 5,199,236 um2 and 904,647 um2 | so-dc359ab |
| released pin order | as released in 1.1 | the block's 650 pins at their release 1.1 positions, from the flow; the partition's pins, inside the block, were placed anew | flow/acamar_dls/released_pins.tcl, doc/pinout.rst |
| placed cells | about 77,000 (specification, Sizes) | 79,504 (top 15,436 and 4 x 16,017); release 1.1: 82,607 | so-dc359ab, make cell-growth |
| partition starting utilization | 56% | 56.34%, at an event queue depth of 15 | floorplan check on the build of so-dc359ab |
| coverage | 90% of lines and branches | 100% and 100% at both levels | so-dc359ab |
| mutants | 85% of 30, 70% of 20 in control | partition 90% and 100%, top 96.7% and 90% | so-dc359ab |
| event queue depth | 8 to 24, 16 planned | 15 (13 in release 1.1) | floorplan check |
| repeatable routing | same result from one commit | the incremental build and so-dc359ab gave the same final DEF of both levels; so-54c2ad8 and so-c507adf each equalled the incremental build of their commit | runs/release-1.2.rst |

Worst slacks by level, mode and corner, from the level timing on the sign-off run's extraction
(`make level-timing`, which reproduces the run's worst setup and hold exactly, on the same cell
library). "Past the latches" leaves out the lockup latches, whose setup reads 0.000 ns because
they borrow. "Functional" leaves out scan data and scan enable pins, the partitions' scan pins,
`scan_out` and every latch, and names the endpoint. In `shift` the functional paths are the
capture cycles at 50 MHz.

| Level | Mode | Corner | Setup past the latches | Functional setup, endpoint | Hold, all | Functional hold, endpoint |
|---|---|---|---|---|---|---|
| dls_ring | func | slow | 0.003 ns | 0.003 ns, `u_bank_0.u_clock_gate.u_cell/GATE` | 0.221 ns | 0.221 ns, `u_reset_sync.g_stage[0].u_cell/RESET_B` |
| dls_ring | func | fast | 2.105 ns | 2.350 ns, `u_bank_0.u_clock_gate.u_cell/GATE` | 0.013 ns | 0.074 ns, `u_input.ev_tick_q$_DFF_PP0_/D` |
| dls_ring | shift | slow | 5.449 ns | 9.497 ns, `u_bist.fail_q[3]$_DFFE_PP0P_/D` | 0.233 ns | 0.239 ns, `u_input.g_lane[0].ev_data_q[10]$_DFF_P_/D` |
| dls_ring | shift | fast | 9.257 ns | 10.962 ns, `u_bist.fail_q[3]$_DFFE_PP0P_/D` | 0.013 ns | 0.074 ns, `u_input.ev_tick_q$_DFF_PP0_/D` |
| dls_ring | bist | slow | 0.285 ns | 0.285 ns, `u_drain.dr_word_q[2]$_DFFE_PP0P_/RESET_B` | 0.221 ns | 0.221 ns, `u_reset_sync.g_stage[0].u_cell/RESET_B` |
| dls_ring | bist | fast | 2.105 ns | 2.487 ns, `u_bank_2.fwd1_valid_q$_DFFE_PP0P_/RESET_B` | 0.013 ns | 0.074 ns, `u_input.ev_tick_q$_DFF_PP0_/D` |
| acamar_dls | func | slow | 0.355 ns | 0.355 ns, `u_slot_xbar.g_partition[1].lane_q[1][19]$_DFFE_PP_/D` | 0.288 ns | 0.288 ns, `u_reset_sync.g_stage[1].u_cell/D` |
| acamar_dls | func | fast | 2.155 ns | 2.155 ns, `u_link_in.in_data_q[5]$_DFFE_PP_/D` | 0.080 ns | 0.087 ns, `u_reset_sync.g_stage[1].u_cell/D` |
| acamar_dls | shift | slow | 0.547 ns | 9.339 ns, `u_timestep.pending_q[0]$_DFFE_PP0P_/D` | 0.288 ns | 0.288 ns, `u_reset_sync.g_stage[1].u_cell/D` |
| acamar_dls | shift | fast | 1.312 ns | 10.793 ns, `u_timestep.arrival_q[3]$_DFFE_PP0P_/D` | 0.080 ns | 0.087 ns, `u_reset_sync.g_stage[1].u_cell/D` |
| acamar_dls | bist | slow | 0.355 ns | 0.355 ns, `u_slot_xbar.g_partition[1].lane_q[1][19]$_DFFE_PP_/D` | 0.288 ns | 0.288 ns, `u_reset_sync.g_stage[1].u_cell/D` |
| acamar_dls | bist | fast | 2.155 ns | 2.155 ns, `u_link_in.in_data_q[5]$_DFFE_PP_/D` | 0.080 ns | 0.087 ns, `u_reset_sync.g_stage[1].u_cell/D` |

## Status

Closed:

- Specification, interface, integration notes with the BIST sequence for chip test, pin order,
  scan chains, design review and protocol models (doc/, model/).
- RTL of both levels and a twelve-run testbench with a Python reference model (rtl/, tb/).
- Constraints for `func`, `shift` and `bist` at both levels, with derived partition budgets, and
  stand-alone hand-off constraints by level and mode that reproduce the sign-off slacks. `shift`
  times shift and capture cycles together, with `scan_en` free.
- Layout flow from synthesis to GDS at both levels, with scan, clock trees, scripted escapes for
  the turned memories' pins, an ECO stage, the block's pins held at their released positions and
  the views of both levels (flow/, tools/).
- Whole sign-off of both levels from a clean checkout on the PDK's cell library, with the power
  goals, and the hand-off (`make handoff`).
- Workload power by group and by unit (`make power-breakdown`), with release 1.1's baseline and
  release 1.2's recovery recorded (runs/power-baseline.rst, runs/power-1.2.rst).
- Own checks: floorplan, scan shift simulation, netlist BIST, unknowns after reset, flat timing,
  level margins with the worst functional paths, memory paths (every live pin timed), TopMetal2
  spacing, clock slew, utilization, IR share, cell growth by cause and the power breakdown.
- The memories' BIST inputs now hold by at least 0.129 ns (partition) and 0.135 ns (top) at the
  fast corner, about the 0.13 ns that the hold repair aims for. The cause in release 1.1 was that the
  repair gave its memory margin only to clock pins with a clock-to-output arc, which the BIST
  clock pins lack (runs/release-1.2.rst).
- The top's route ends with no marker at the synapse memories' pin edge, before any ECO round.

Open:

- At-speed capture in test mode (140 MHz) is not timed, and `rst_n` is held high by case analysis
  in `shift` rather than timed (doc/scan_chains.rst says why chip test must hold it high).
- The placed partition's proof in CI lets logic that cancels before a clear pass, a weaker claim
  (tools/README.rst).
- The memory path check counts a pin whose checks a constant disables as fenced, so a wrong case
  analysis that fenced a functional memory port in `func` would not fail it; only the per-mode
  count of fenced pins (0 in `func` and `shift`) shows it.
- The partition's memory clock branches land 0.158 to 0.261 ns ahead at slow (0.135 to 0.243 in
  release 1.1), under the 0.3 ns that the tree aims at; the memory path margins hold.
- The top counts each partition at the power of partition 0's own run, which carries the least
  traffic of the four, so the block's 50.81 mW is somewhat low (runs/power-1.2.rst).
- The partition's setup from `rst_n` into the bank clock gates is only 0.003 ns at slow, because
  the layout and sign-off count the port budget from different reference registers; hold from the
  ports has the same cause, which the top's hold repair now covers with a lowered input delay.
- The partition's pins were placed anew in release 1.2 (doc/pinout.rst); only the block's own pins
  are held at their release 1.1 positions.
- Known surviving mutants are listed with reasons in doc/testplan.rst; mutants that only open the
  older clock gates more often survive, because the testbench bounds neither gate duty nor power.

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
| `make flow` | both levels to GDS in build/flow/, with the partition's views |
| `make signoff` | everything from a clean checkout, the sign-off command at both levels and the own checks (about 25 minutes on 15 cores) |
| `make handoff` | after `make signoff`: GDS, netlists, DEF, LEF, Liberty at three corners, SPEF, SDC by mode, budgets, pin order, scan chains and BIST notes in build/handoff/, with MANIFEST |
| `make cell-growth` | after `make flow`: placed cells of both levels by stage, and the growth from synthesis by cause |
| `make power-breakdown` | after `make signoff`: workload power of both levels by group, by unit and by register array |
| `make model` | the protocol models (needs rumur) |
| `python3 tb/run_bench.py` | the testbench's twelve runs in Verilator |
| `make ci` | the CI checks |

To rebuild release 1.2, check out commit 83ace54 (the layout scripts and RTL of dc359ab, with the
hand-off documents of the release), link `build/` to an empty folder, and run
`make signoff SIGNOFF_ARGS=--record` and then `make handoff`. The SHA-256 of each hand-off file of
the release run is in runs/release-1.2.rst. Release 1.1 is rebuilt the same way from commit
b86ed2f (runs/release-1.1.rst), and release 1.0 from commit 5006dde (runs/release.rst).

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | RTL |
| tb/ | testbench and SRAM models with fault injection |
| model/ | protocol models and reference model |
| constraints/ | SDC by level and mode, partition budgets |
| flow/ | layout scripts, one per stage |
| tools/ | tool command lines, synthesis script, tool versions |
| signoff/ | sign-off configuration |
| doc/ | specification, interface, integration notes, pin order, scan chains, design review, test plan, models |
| runs/ | run table and run records |
| scripts/ | own checks, hand-off writers and CI |
| tests/ | cases for the own checks, and the BIST sequence |
