# Acamar-DLS

Acamar-DLS is the axonal delay-line scheduler of a neuromorphic node chip. It takes spike packets
from the chip router, translates each packet's key into a synaptic row, expands the row into
events, and adds each event's weight into the accumulator slot that lies the synapse's delay
ahead of the current timestep. On every tick the current slot is drained to the neuron core. It is
built in IHP SG13G2 for 140 MHz at the slow corner (1.08 V, 125 C), with full scan, clock gating
and memory BIST, as a top level `acamar_dls` with three SRAMs and four hardened partitions
`dls_ring` with four SRAMs each.

<img src="doc/images/acamar_dls_final.png" alt="Routed top level" width="180"> <img src="doc/images/dls_ring_final.png" alt="Routed partition" width="300">

**Release 1.3.** Both levels are signed off at the specification's targets, now with spare cells
for metal-only ECOs, power judged on the busiest partition copy, and layout timing that counts
parasitics and port budgets as sign-off does. One `make signoff` from a clean checkout of commit
b6f920a, with `build/` linked to an empty folder, gave SIGNOFF PASS at `dls_ring` and at
`acamar_dls`, with the lock compared and the power goals met, and every own check passed. The
release bars then passed at both levels, and `make handoff` at commit 984c6c2 wrote the hand-off
views. The figures below are from that run, `so-b6f920a`, unless a row names another.

The partition's figure is now that of `u_ring_1`, the copy with the most traffic (the four copies
draw 7.22 to 9.18 mW), so the block's 59.78 mW, which counts every copy at that figure, is an
upper bound; the top and the four copies add up to 54.65 mW. Each level carries clusters of spare
gates and reset flip-flops within 150 um of every register, and a scripted metal-only ECO stage
was proved on a copy of the routed partition. The partitions and the top's drain lanes are clocked
in step with the top's registers, which took the top's hold cells from 1,174 to 169. One target is
not met: on the block's output ports the layout and the flat timing read up to 0.208 ns below
sign-off, not within 20 ps (see Open). Release 1.3 is described in runs/release-1.3.rst. Releases
1.2 (`so-dc359ab`, runs/release-1.2.rst), 1.1 (`so-b86ed2f`, runs/release-1.1.rst) and 1.0
(`so-5006dde`, runs/release.rst) are accepted as they stood.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks | so-b6f920a |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks, lock compared | so-b6f920a |
| release bars | nothing open | SIGNOFF PASS with the release bars at both levels (30 and 31 checks) | release-b6f920a |
| cell library | one library for layout and sign-off | the PDK's standard-cell Liberty (0.1.4) at slow, typical and fast, in synthesis, layout, views, sign-off and every own check | so-b6f920a |
| setup, every mode, slow and fast, each level | slack not negative | 0.000 ns as reported (the lockup latches borrow); past the latches and on functional paths, see the table below | so-b6f920a |
| hold, every mode and corner | slack not negative | partition +0.035 ns (a scan path into a bank register), top +0.038 ns (fast corner) | so-b6f920a |
| capture in test mode | timed at the test clock, setup and hold, slow and fast | `shift` leaves `scan_en` free: setup 0.815 ns past the latches (from `scan_in[0]` into `u_ring_0`), hold +0.038 ns (top); `scan_en` timed with no exception | so-b6f920a |
| flat timing, top and four partitions, 3 modes, slow and fast | slack not negative | setup +0.238 ns past the latches, hold +0.035 ns | own check on so-b6f920a's extraction |
| layout, sign-off and flat timing on port paths | within 20 ps at the slow and fast corners | not met: on setup at slow and hold at fast no end reads more than 0.012 ns better in the layout or flat than in sign-off, but ends at output ports read up to 0.208 ns worse (open, see below) | make port-agreement on so-b6f920a |
| partition setup from `rst_n` into the bank clock gates | the flow's setup margin, 0.05 ns | 0.065 ns at slow (`u_bank_2`); release 1.2: 0.003 ns | so-b6f920a |
| static IR drop, each level's share of 3% | 1.5% a level | partition 0.200%, top 0.388% | so-b6f920a |
| power on the workload, typical corner | block at most 77.2 mW (15% under release 1.1); partition, the busiest copy, at most 13.3 mW, its share of the block's plan | block 59.78 mW with every copy at the busiest copy's 9.18 mW (54.65 mW as the top and the four copies); copies 7.22, 9.18, 7.90 and 7.31 mW; top's own cells and memories 23.05 mW (SRAMs from their Liberty views, so an estimate) | so-b6f920a, goals, make power-copies |
| energy per event | at most 160 pJ | 123.9 pJ (59.78 mW at 3.446 events a cycle and 140 MHz); release 1.2: 105.3 pJ with every copy at the lightest copy's power | so-b6f920a, goals |
| sustained events per cycle | at least 3.0 | 3.446 | testbench workload |
| peak events per cycle | 4 | 4 in one cycle | testbench pipeline |
| spike packet to first accumulator write, no contention | at most 10 cycles | 10 cycles, each of 16 probes | testbench pipeline |
| accumulate loop | one cycle | 1.000 updates a cycle on one word; loop setup +0.582 ns (selects) and +1.199 ns (read data) at slow | testbench pipeline; level timing |
| BIST, all 19 macros | under 20,000 cycles at 140 MHz | 3,091 (22.1 us) cycles on the routed netlists | own netlist BIST check |
| memory paths | no test logic, 0.357 ns setup, every live pin timed | no test logic; input setup at least 0.522 ns, read data 0.631 ns (slow); input hold at least 0.133 ns (fast), BIST pins included; no live pin without slack in any mode or corner | own memory path check |
| memory clock offsets | 0.3 ns ahead at slow (the tree's aim) | partition 0.261 to 0.309 ns, top 0.312 to 0.353 ns; release 1.2: 0.158 to 0.261 and 0.274 to 0.290 ns | flow's report on so-b6f920a |
| spare cells | about 1.5% to 2% of each level's placed cells, every register within a stated distance, outside scan | partition 264 spares and 88 ties (1.62%), top 304 and 114 (2.05%); every register within 150 um of a cluster (worst 146.2 and 142.5 um); none on a scan net | make spare-reach on so-b6f920a |
| metal-only ECO | base layers, pins and outline kept, timing holds, stops on a patch that no spare serves | test patch: frozen 3 of 3 (0 cells added, moved or resized, 9 nets rerouted), slack and routing pass; the patch with an exclusive OR stops the stage | make eco-proof on so-b6f920a's build |
| scan chains | 8 a level, within 10% of the average | 8 a level, 0.26% (partition) and 0.24% (top); every chain shifts in simulation | own checks |
| channels between partitions | at most 40 um | 30.24 um (east margin 40.32 um is no channel between partitions) | own utilization check |
| clock tree, partition | none set | insertion 1.223 ns, skew 0.231 ns, slew 77 ps (insertion and skew at slow, slew at typical) | so-b6f920a |
| clock tree, top | none set | insertion 2.084 ns, skew 0.207 ns, slew 69 ps (insertion and skew at slow, slew at typical) | so-b6f920a |
| global-route overflow | none | 3 tracks on 2 gcell edges (partition) and 4 tracks on 4 edges (top) over the adjusted capacity, no edge short of tracks; detailed routing clean | so-b6f920a build logs |
| die area, frozen outline | 5,199,236 um2 top, 904,648 um2 partition | 5,199,236 um2 and 904,647 um2 | so-b6f920a |
| released pin order | the block's pins as in release 1.1, the partition's as in release 1.2 | both, from the flow; the final DEFs' pins equal release 1.2's at both levels | flow/acamar_dls/released_pins.tcl, doc/pinout.rst |
| placed cells | about 77,000 (specification, Sizes) | 79,913 without spares (top 14,865 and 4 x 16,262), and 1,360 spares with 466 ties apart; release 1.2: 79,504 | so-b6f920a, make cell-growth |
| partition starting utilization | 56% | 56.34% (57.39% with the spares' area); 61.50% with spares after placement | floorplan check on the build of so-b6f920a |
| coverage | 90% of lines and branches | 100% and 100% at both levels | so-b6f920a |
| mutants | 85% of 30, 70% of 20 in control | partition 90% and 100%, top 96.7% and 90% | so-b6f920a |
| event queue depth | 8 to 24, 16 planned | 15 | floorplan check |
| repeatable routing | same result from one commit | the incremental build of d473f8d and so-d473f8d gave the same final DEF of both levels, and so-b6f920a, whose commit changes own checks only, the same again | runs/release-1.3.rst |

Worst slacks by level, mode and corner, from the level timing on the sign-off run's extraction
(`make level-timing`, which reproduces the run's worst setup and hold exactly, on the same cell
library). "Past the latches" leaves out the lockup latches, whose setup reads 0.000 ns because
they borrow. "Functional" leaves out scan data and scan enable pins, the partitions' scan pins,
`scan_out` and every latch, and names the endpoint. In `shift` the functional paths are the
capture cycles at 50 MHz.

| Level | Mode | Corner | Setup past the latches | Functional setup, endpoint | Hold, all | Functional hold, endpoint |
|---|---|---|---|---|---|---|
| dls_ring | func | slow | 0.065 ns | 0.065 ns, `u_bank_2.u_clock_gate.u_cell/GATE` | 0.204 ns | 0.204 ns, `u_input.g_lane[1].ev_data_q[14]$_DFF_P_/D` |
| dls_ring | func | fast | 2.086 ns | 2.345 ns, `u_bank_0.u_clock_gate.u_cell/GATE` | 0.035 ns | 0.060 ns, `u_reset_sync.g_stage[0].u_cell/RESET_B` |
| dls_ring | shift | slow | 7.452 ns | 9.547 ns, `u_bist.fail_q[0]$_DFFE_PP0P_/D` | 0.204 ns | 0.204 ns, `u_input.g_lane[1].ev_data_q[14]$_DFF_P_/D` |
| dls_ring | shift | fast | 10.138 ns | 10.936 ns, `u_bist.fail_q[0]$_DFFE_PP0P_/D` | 0.035 ns | 0.064 ns, `u_input.ev_tick_q$_DFF_PP0_/D` |
| dls_ring | bist | slow | 0.234 ns | 0.234 ns, `u_bank_2.fwd1_valid_q$_DFFE_PP0P_/RESET_B` | 0.204 ns | 0.204 ns, `u_input.g_lane[1].ev_data_q[14]$_DFF_P_/D` |
| dls_ring | bist | fast | 2.086 ns | 2.431 ns, `u_drain.dr_valid_q$_DFF_PP0_/RESET_B` | 0.035 ns | 0.060 ns, `u_reset_sync.g_stage[0].u_cell/RESET_B` |
| acamar_dls | func | slow | 0.238 ns | 0.238 ns, `u_slot_xbar.g_partition[2].level_q[2]$_DFFE_PP0P_/D` | 0.181 ns | 0.181 ns, `u_link_in.skid_data_q[11]$_DFFE_PP_/D` |
| acamar_dls | func | fast | 2.101 ns | 2.101 ns, `u_link_in.in_lane_q[0]$_DFFE_PP_/D` | 0.038 ns | 0.038 ns, `u_link_in.skid_data_q[11]$_DFFE_PP_/D` |
| acamar_dls | shift | slow | 0.815 ns | 8.963 ns, `u_feedback.ready_q$_DFF_PP0_/D` | 0.181 ns | 0.181 ns, `u_link_in.skid_data_q[11]$_DFFE_PP_/D` |
| acamar_dls | shift | fast | 1.411 ns | 10.636 ns, `u_feedback.ready_q$_DFF_PP0_/D` | 0.038 ns | 0.038 ns, `u_link_in.skid_data_q[11]$_DFFE_PP_/D` |
| acamar_dls | bist | slow | 0.238 ns | 0.238 ns, `u_slot_xbar.g_partition[2].level_q[2]$_DFFE_PP0P_/D` | 0.181 ns | 0.181 ns, `u_link_in.skid_data_q[11]$_DFFE_PP_/D` |
| acamar_dls | bist | fast | 2.101 ns | 2.101 ns, `u_link_in.in_lane_q[0]$_DFFE_PP_/D` | 0.038 ns | 0.038 ns, `u_link_in.skid_data_q[11]$_DFFE_PP_/D` |

## Status

Closed:

- Specification, interface, integration notes with the BIST sequence for chip test, pin order,
  scan chains, design review and protocol models (doc/, model/).
- RTL of both levels and a twelve-run testbench with a Python reference model (rtl/, tb/).
- Constraints for `func`, `shift` and `bist` at both levels, with derived partition budgets, and
  stand-alone hand-off constraints by level, mode and corner that reproduce the sign-off slacks. `shift`
  times shift and capture cycles together, with `scan_en` free.
- Layout flow from synthesis to GDS at both levels, with scan, spare cell clusters, clock trees,
  scripted escapes for the turned memories' pins, an ECO stage that also moves clock taps on the
  extracted tree, the block's pins held at their released positions and the views of both levels
  (flow/, tools/).
- A metal-only ECO stage on spare cells (flow/eco_metal.tcl), with its own sign-off configuration
  (signoff/dls_ring_eco.toml) and a proof on a copy of the routed partition (`make eco-proof`).
- Layout timing on sign-off's parasitics (the open extractor with the kit's via resistances, and
  the corners' capacitance factors) and on sign-off's port reference of each corner.
- The partition's power and goal bind on the busiest copy, `u_ring_1`, and every copy is measured
  (`make power-copies`).
- Whole sign-off of both levels from a clean checkout on the PDK's cell library, with the power
  goals, and the hand-off (`make handoff`).
- Own checks: floorplan, scan shift simulation, netlist BIST, unknowns after reset, flat timing,
  level margins with the worst functional paths, memory paths (every live pin timed), TopMetal2
  spacing, clock slew, utilization, IR share, cell growth by cause with spares apart, spare reach,
  and the power breakdown.
- Closed from release 1.2's list: the partition's setup from `rst_n` into the bank gates (0.065 ns,
  was 0.003 ns), the top's lowered input delay for hold repair (dropped), the partition's memory
  clock offsets (0.261 to 0.309 ns against the 0.3 ns aim), the top's power counted at the
  lightest copy, and the partition's pins (now at their release 1.2 positions).

Open:

- Port paths at the block's outputs: the layout and the flat timing read them up to 0.208 ns
  (setup, slow) and 0.098 ns (hold, fast) below sign-off, not within the 20 ps asked for. Each
  counts from a register at the mean clock arrival, and the flow's pick and sign-off's differ in
  how much clock tree they share with the port registers, which sets the clock reconvergence credit.
  No end reads more than 0.012 ns better in the layout or flat than in sign-off
  (runs/release-1.3.rst).
- At-speed capture in test mode (140 MHz) is not timed, and `rst_n` is held high by case analysis
  in `shift` rather than timed (doc/scan_chains.rst says why chip test must hold it high).
- The placed partition's proof in CI lets logic that cancels before a clear pass, a weaker claim
  (tools/README.rst).
- The memory path check counts a pin whose checks a constant disables as fenced, so a wrong case
  analysis that fenced a functional memory port in `func` would not fail it; only the per-mode
  count of fenced pins (0 in `func` and `shift`) shows it. It reads no slack on the top memories'
  inputs in `bist` from its flat session, which leaves them untimed there; `func` times the same
  paths.
- The top's memory clock branches end up to 0.053 ns over the 0.3 ns aim at slow; the memory
  path margins hold.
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
| `make handoff` | after `make signoff`: GDS, netlists, DEF, LEF, Liberty at three corners, SPEF, SDC by mode and corner, budgets, pin order, scan chains and BIST notes in build/handoff/, with MANIFEST |
| `make cell-growth` | after `make flow`: placed cells of both levels by stage, and the growth from synthesis by cause |
| `make power-breakdown` | after `make signoff`: workload power of both levels by group, by unit and by register array |
| `make power-copies` | after `make signoff`: sign-off's power check of each partition copy, and the block as the top plus the four |
| `make spare-reach` | after `make flow`: the spare clusters of both levels, their ties and their reach to every register |
| `make eco-proof` | after `make flow`: the metal-only ECO stage on a copy of the routed partition with the test patch, its sign-off, and the patch that must stop it |
| `make port-agreement` | after `make signoff`: port paths in the layout's and the flat session against sign-off's |
| `make model` | the protocol models (needs rumur) |
| `python3 tb/run_bench.py` | the testbench's twelve runs in Verilator |
| `make ci` | the CI checks |

To rebuild release 1.3, check out commit 984c6c2 (the layout scripts, RTL and checks of b6f920a,
with the hand-off constraint scripts and documents of the release), link
`build/` to an empty folder, and run `make signoff SIGNOFF_ARGS=--record` and then `make handoff`.
The SHA-256 of each hand-off file of the release run is in runs/release-1.3.rst. Release 1.2 is
rebuilt the same way from commit 83ace54 (runs/release-1.2.rst), release 1.1 from commit b86ed2f
(runs/release-1.1.rst), and release 1.0 from commit 5006dde (runs/release.rst).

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
