# Acamar-DLS

Acamar-DLS is the axonal delay-line scheduler of a neuromorphic node chip. It takes spike packets
from the chip router, translates each packet's key into a synaptic row, expands the row into
events, and adds each event's weight into the accumulator slot that lies the synapse's delay
ahead of the current timestep. On every tick the current slot is drained to the neuron core. It is
built in IHP SG13G2 for 140 MHz at the slow corner (1.08 V, 125 C), with full scan, clock gating
and memory BIST, as a top level `acamar_dls` with three SRAMs and four hardened partitions
`dls_ring` with four SRAMs each.

<img src="doc/images/acamar_dls_final.png" alt="Routed top level" width="180"> <img src="doc/images/dls_ring_final.png" alt="Routed partition" width="300">

**Release 1.1.** Both levels are signed off: one `make signoff` from a clean checkout of commit
b86ed2f, with `build/` linked to an empty folder, gave SIGNOFF PASS at `dls_ring` and at
`acamar_dls`, and every own check passed. `make handoff` then wrote the hand-off views, and the
release bars passed at both levels. The figures below are from that run, `so-b86ed2f`, unless a
row names another. Release 1.1 times capture cycles in test mode, signs off on the PDK's cell
library, fails the memory path check on any live memory pin without slack, and brings the
partition's global route to zero overflow (runs/release-1.1.rst). Release 1.0 (`so-5006dde`,
runs/release.rst) is accepted as it stood.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks | so-b86ed2f |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks | so-b86ed2f |
| release bars | nothing open | SIGNOFF PASS with the release bars at both levels (30 and 31 checks) | release-b86ed2f |
| cell library | one library for layout and sign-off | the PDK's standard-cell Liberty (0.1.4) at slow, typical and fast, in synthesis, layout, views, sign-off and every own check | so-b86ed2f |
| setup, every mode, slow and fast, each level | slack not negative | 0.000 ns as reported (the lockup latches borrow); past the latches and on functional paths, see the table below | so-b86ed2f |
| hold, every mode and corner | slack not negative | partition +0.033 ns, top +0.038 ns (fast corner), both at memory BIST inputs | so-b86ed2f |
| capture in test mode | timed at the test clock, setup and hold, slow and fast | `shift` leaves `scan_en` free: setup 0.633 ns past the latches, hold +0.038 ns (top); `scan_en` into the partitions +5.774 ns | so-b86ed2f |
| flat timing, top and four partitions, 3 modes, slow and fast | slack not negative | setup +0.395 ns past the latches, hold +0.021 ns | own check on so-b86ed2f's extraction |
| static IR drop, each level's share of 3% | 1.5% a level | partition 0.152%, top 0.322% | so-b86ed2f |
| power on the workload, typical corner | estimate | partition 15.7 mW, top 90.9 mW with its four partitions (SRAMs from their Liberty views, so an estimate) | so-b86ed2f |
| sustained events per cycle | at least 3.0 | 3.446 | testbench workload |
| peak events per cycle | 4 | 4 in one cycle | testbench pipeline |
| spike packet to first accumulator write, no contention | at most 10 cycles | 10 cycles, each of 16 probes | testbench pipeline |
| accumulate loop | one cycle | 1.000 updates a cycle on one word; loop setup +0.616 ns (selects) and +1.408 ns (read data) at slow | testbench pipeline; level timing |
| BIST, all 19 macros | under 20,000 cycles at 140 MHz | 3,091 cycles (22.1 us) on the routed netlists | own netlist BIST check |
| memory paths | no test logic, 0.357 ns setup, every live pin timed | no test logic; input setup at least 0.472 ns, read data 0.506 ns (slow); input hold at least 0.033 ns (fast); no live pin without slack in any mode or corner | own memory path check |
| scan chains | 8 a level, within 10% of the average | 8 a level, 0.28% (partition) and 0.26% (top); every chain shifts in simulation | own checks |
| channels between partitions | at most 40 um | 30.24 um (east margin 40.32 um is no channel between partitions) | own utilization check |
| clock tree, partition | none set | insertion 1.070 ns, skew 0.203 ns, slew 81 ps (insertion and skew at slow, slew at typical) | so-b86ed2f |
| clock tree, top | none set | insertion 1.989 ns, skew 0.082 ns, slew 84 ps (insertion and skew at slow, slew at typical) | so-b86ed2f |
| global-route overflow | none | 0 tracks at both levels | so-b86ed2f build logs |
| die area, frozen outline | 5,199,236 um2 top, 904,648 um2 partition | 5,199,236 um2 and 904,647 um2 | so-b86ed2f |
| placed cells | 82,607 (specification, Sizes) | 82,607 (top 15,379 and 4 x 16,807) | so-b86ed2f, make cell-growth |
| partition starting utilization | 56% | 56.00% | outline of the freeze |
| coverage | 90% of lines and branches | 100% and 100% at both levels | so-b86ed2f |
| mutants | 85% of 30, 70% of 20 in control | partition 90% and 95%, top 96.7% and 95% | so-b86ed2f |
| event queue depth | 8 to 24, 16 planned | 13 | syn-3 |
| repeatable routing | same result from one commit | three builds (incremental, rc-b533505 and so-b86ed2f) gave the same final DEF and GDS of both levels | runs/release-1.1.rst |

Worst slacks by level, mode and corner, from the level timing on the sign-off run's extraction
(`make level-timing`, which reproduces the run's worst setup and hold exactly, on the same cell
library). "Past the latches" leaves out the lockup latches, whose setup reads 0.000 ns because
they borrow. "Functional" leaves out scan data and scan enable pins, the partitions' scan pins,
`scan_out` and every latch, and names the endpoint. In `shift` the functional paths are the
capture cycles at 50 MHz.

| Level | Mode | Corner | Setup past the latches | Functional setup, endpoint | Hold, all | Functional hold, endpoint |
|---|---|---|---|---|---|---|
| dls_ring | func | slow | 0.310 ns | 0.310 ns, `u_bank_2.u_clock_gate.u_cell/GATE` | 0.226 ns | 0.226 ns, `u_bank_0.u_memory.u_macro/B_BIST_DIN[22]` |
| dls_ring | func | fast | 2.111 ns | 2.511 ns, `u_bist.u_march_3.second_q$_DFFE_PP0P_/RESET_B` | 0.033 ns | 0.033 ns, `u_bank_2.u_memory.u_macro/A_BIST_REN` |
| dls_ring | shift | slow | 7.055 ns | 9.314 ns, `u_bist.fail_q[1]$_DFFE_PP0P_/D` | 0.226 ns | 0.226 ns, `u_bank_0.u_memory.u_macro/B_BIST_DIN[22]` |
| dls_ring | shift | fast | 9.840 ns | 10.830 ns, `u_bist.fail_q[1]$_DFFE_PP0P_/D` | 0.033 ns | 0.033 ns, `u_bank_2.u_memory.u_macro/A_BIST_REN` |
| dls_ring | bist | slow | 0.385 ns | 0.385 ns, `u_bist.u_march_3.second_q$_DFFE_PP0P_/RESET_B` | 0.226 ns | 0.226 ns, `u_bank_0.u_memory.u_macro/B_BIST_DIN[22]` |
| dls_ring | bist | fast | 2.111 ns | 2.511 ns, `u_bist.u_march_3.second_q$_DFFE_PP0P_/RESET_B` | 0.033 ns | 0.033 ns, `u_bank_2.u_memory.u_macro/A_BIST_REN` |
| acamar_dls | func | slow | 0.396 ns | 0.396 ns, `u_slot_xbar.g_partition[3].level_q[2]$_DFFE_PP0P_/D` | 0.188 ns | 0.188 ns, `u_expand.u_sram_0.u_macro/A_BIST_DIN[42]` |
| acamar_dls | func | fast | 2.087 ns | 2.087 ns, `u_link_in.in_data_q[11]$_DFFE_PP_/D` | 0.038 ns | 0.038 ns, `u_expand.u_sram_1.u_macro/A_BIST_ADDR[7]` |
| acamar_dls | shift | slow | 0.633 ns | 9.358 ns, `u_timestep.arrival_q[3]$_DFFE_PP0P_/D` | 0.188 ns | 0.188 ns, `u_expand.u_sram_0.u_macro/A_BIST_DIN[42]` |
| acamar_dls | shift | fast | 1.374 ns | 10.786 ns, `u_timestep.arrival_q[3]$_DFFE_PP0P_/D` | 0.038 ns | 0.038 ns, `u_expand.u_sram_1.u_macro/A_BIST_ADDR[7]` |
| acamar_dls | bist | slow | 0.396 ns | 0.396 ns, `u_slot_xbar.g_partition[3].level_q[2]$_DFFE_PP0P_/D` | 0.188 ns | 0.188 ns, `u_expand.u_sram_0.u_macro/A_BIST_DIN[42]` |
| acamar_dls | bist | fast | 2.087 ns | 2.087 ns, `u_link_in.in_data_q[11]$_DFFE_PP_/D` | 0.038 ns | 0.038 ns, `u_expand.u_sram_1.u_macro/A_BIST_ADDR[7]` |

## Status

Closed:

- Specification, interface, integration notes with the BIST sequence for chip test, pin order,
  scan chains, design review and protocol models (doc/, model/).
- RTL of both levels and a twelve-run testbench with a Python reference model (rtl/, tb/).
- Constraints for `func`, `shift` and `bist` at both levels, with derived partition budgets, and
  stand-alone hand-off constraints by level and mode that reproduce the sign-off slacks. `shift`
  times shift and capture cycles together, with `scan_en` free.
- Layout flow from synthesis to GDS at both levels, with scan, clock trees, scripted escapes for
  the turned memories' pins, an ECO stage and the views of both levels (flow/, tools/).
- Whole sign-off of both levels from a clean checkout on the PDK's cell library, and the hand-off
  (`make handoff`).
- Own checks: floorplan, scan shift simulation, netlist BIST, unknowns after reset, flat timing,
  level margins with the worst functional paths, memory paths (every live pin timed), TopMetal2
  spacing, clock slew, utilization, IR share and cell growth by cause.

Open:

- At-speed capture in test mode (140 MHz) is not timed, and `rst_n` is held high by case analysis
  in `shift` rather than timed (doc/scan_chains.rst says why chip test must hold it high).
- The placed partition's proof in CI lets logic that cancels before a clear pass, a weaker claim
  (tools/README.rst).
- The memories' BIST inputs hold by only 0.033 ns (partition) and 0.038 ns (top) at the fast
  corner, under the 0.13 ns that the layout's hold repair aims for into the memories. Sign-off
  passes; why the repair leaves these pins short of its aim is not found yet.
- The memory path check counts a pin whose checks a constant disables as fenced, so a wrong case
  analysis that fenced a functional memory port in `func` would not fail it; only the per-mode
  count of fenced pins (0 in `func` and `shift`) shows it.
- The partition's memory clock branches land 0.135 to 0.243 ns ahead at slow, under the 0.3 ns
  that the tree aims at; the memory path margins hold (specification, Memories).
- Known surviving mutants are listed with reasons in doc/testplan.rst.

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
| `make signoff` | everything from a clean checkout, the sign-off command at both levels and the own checks (about 49 minutes on 15 cores) |
| `make handoff` | after `make signoff`: GDS, netlists, DEF, LEF, Liberty at three corners, SPEF, SDC by mode, budgets, pin order, scan chains and BIST notes in build/handoff/, with MANIFEST |
| `make cell-growth` | after `make flow`: placed cells of both levels by stage, and the growth from synthesis by cause |
| `make model` | the protocol models (needs rumur) |
| `python3 tb/run_bench.py` | the testbench's twelve runs in Verilator |
| `make ci` | the CI checks |

To rebuild release 1.1, check out commit b86ed2f, link `build/` to an empty folder, and run
`make signoff SIGNOFF_ARGS=--record` and then `make handoff`. The SHA-256 of each hand-off file of
the release run is in runs/release-1.1.rst. Release 1.0 is rebuilt the same way from commit
5006dde, and its files are listed in runs/release.rst.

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
