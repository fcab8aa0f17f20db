# Acamar-DLS

Acamar-DLS is the axonal delay-line scheduler of a neuromorphic node chip. It takes spike packets
from the chip router, translates each packet's key into a synaptic row, expands the row into
events, and adds each event's weight into the accumulator slot that lies the synapse's delay
ahead of the current timestep. On every tick the current slot is drained to the neuron core. It is
built in IHP SG13G2 for 140 MHz at the slow corner (1.08 V, 125 C), with full scan, clock gating
and memory BIST, as a top level `acamar_dls` with three SRAMs and four hardened partitions
`dls_ring` with four SRAMs each.

<img src="doc/images/acamar_dls_final.png" alt="Routed top level" width="180"> <img src="doc/images/dls_ring_final.png" alt="Routed partition" width="300">

**Release 1.0.** Both levels are signed off: one `make signoff` from a clean checkout of commit
5006dde, with `build/` linked to an empty folder, gave SIGNOFF PASS at `dls_ring` and at
`acamar_dls`, and every own check passed. `make handoff` then wrote the hand-off views. The figures
below are from that run, `so-5006dde`, unless a row names another (runs/closure.rst,
runs/release.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks | so-5006dde |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks | so-5006dde |
| release bars | nothing open | SIGNOFF PASS with the release bars at both levels (30 and 31 checks) | release-5006dde |
| setup, every mode, slow and fast, each level | slack not negative | 0.000 ns as reported (the lockup latches borrow); past the latches, see the table below | so-5006dde |
| hold, every mode and corner | slack not negative | partition +0.032 ns, top +0.053 ns (fast corner) | so-5006dde |
| flat timing, top and four partitions, 3 modes, slow and fast | slack not negative | setup +0.301 ns past the latches, hold +0.013 ns | own check on so-5006dde's extraction |
| static IR drop, each level's share of 3% | 1.5% a level | partition 0.090%, top 0.418% | so-5006dde |
| power on the workload, typical corner | estimate | partition 16.7 mW, top 95.3 mW with its four partitions (SRAMs from their Liberty views, so an estimate) | so-5006dde |
| sustained events per cycle | at least 3.0 | 3.446 | testbench workload |
| peak events per cycle | 4 | 4 in one cycle | testbench pipeline |
| spike packet to first accumulator write, no contention | at most 10 cycles | 10 cycles, each of 16 probes | testbench pipeline |
| accumulate loop | one cycle | 1.000 updates a cycle on one word; loop setup +1.018 ns (selects) and +1.486 ns (read data) at slow | testbench pipeline; level timing |
| BIST, all 19 macros | under 20,000 cycles at 140 MHz | 3,091 cycles (22.1 us) on the routed netlists | own netlist BIST check |
| memory paths | no test logic, 0.357 ns setup | no test logic; input setup at least 0.770 ns, read data 0.668 ns (slow); input hold at least 0.130 ns (fast) | own memory path check |
| scan chains | 8 a level, within 10% of the average | 8 a level, 0.28% (partition) and 0.26% (top); every chain shifts in simulation | own checks |
| channels between partitions | at most 40 um | 30.24 um (east margin 40.32 um is no channel between partitions) | own utilization check |
| clock tree, partition | none set | insertion 1.385 ns, skew 0.189 ns, slew 76 ps (slow) | so-5006dde |
| clock tree, top | none set | insertion 2.056 ns, skew 0.213 ns, slew 84 ps (slow) | so-5006dde |
| global-route overflow, top | none (closure) | 0 tracks | so-5006dde build log |
| die area, frozen outline | 5,199,236 um2 top, 904,648 um2 partition | 5,199,236 um2 and 904,647 um2 | so-5006dde |
| placed cells | about 77,000 | 83,217 (top 16,217 and 4 x 16,750) | so-5006dde |
| partition starting utilization | 56% | 56.00% | outline of the freeze |
| coverage | 90% of lines and branches | 100% and 100% at both levels | so-5006dde |
| mutants | 85% of 30, 70% of 20 in control | partition 90% and 95%, top 96.7% and 95% | so-5006dde |
| event queue depth | 8 to 24, 16 planned | 13 | syn-3 |
| repeatable routing | same result from one commit | two builds gave the same final DEF and GDS of both levels | runs/closure.rst |

Worst setup slack apart from the lockup latches, and worst hold, from the level timing on the
sign-off run's extraction (`make level-timing`, which reproduces the run's worst slacks exactly):

| Level | Mode | Setup past the latches, slow | Setup past the latches, fast | Hold, slow | Hold, fast |
|---|---|---|---|---|---|
| dls_ring | func | 0.708 ns | 2.086 ns | 0.209 ns | 0.032 ns |
| dls_ring | shift | 9.079 ns | 10.847 ns | 0.209 ns | 0.032 ns |
| dls_ring | bist | 0.833 ns | 2.086 ns | 0.209 ns | 0.032 ns |
| acamar_dls | func | 0.288 ns | 2.107 ns | 0.226 ns | 0.053 ns |
| acamar_dls | shift | 0.697 ns | 1.376 ns | 0.226 ns | 0.053 ns |
| acamar_dls | bist | 0.288 ns | 2.107 ns | 0.226 ns | 0.053 ns |

## Status

Closed:

- Specification, interface, integration notes with the BIST sequence for chip test, pin order,
  scan chains, design review and protocol models (doc/, model/).
- RTL of both levels and a twelve-run testbench with a Python reference model (rtl/, tb/).
- Constraints for `func`, `shift` and `bist` at both levels, with derived partition budgets, and
  stand-alone hand-off constraints by level and mode that reproduce the sign-off slacks.
- Layout flow from synthesis to GDS at both levels, with scan, clock trees, scripted escapes for
  the turned memories' pins, an ECO stage and the views of both levels (flow/, tools/).
- Whole sign-off of both levels from a clean checkout, and the hand-off (`make handoff`).
- Own checks: floorplan, scan shift simulation, netlist BIST, unknowns after reset, flat timing,
  level margins, memory paths, TopMetal2 spacing, clock slew, utilization and IR share.

Open:

- The memory path check reads no slack on the top memories' inputs in `bist`: its flat session
  leaves them untimed there, and it counts untimed pins only in the first mode. A session of the
  top alone under the hand-off constraints times them (6.08 ns at `A_BIST_ADDR[0]` of synapse
  memory 1), and `func` times the same paths at the same period.
- No mode times capture in test mode (`test_mode` high with `scan_en` low), so capture timing is
  not signed off (doc/scan_chains.rst).
- The placed partition's proof in CI lets logic that cancels before a clear pass, a weaker claim
  (tools/README.rst).
- The partition's global route ends 6 tracks over its adjusted capacity, with free tracks left; the
  closure asked for none only at the top.
- The sign-off command times cells with the flow platform's copy of the cell library, and the flow
  and the own checks with the kit's later release; the own checks' figures differ from sign-off's
  by up to 0.14 ns on single paths (runs/closure.rst).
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
| `make signoff` | everything from a clean checkout, the sign-off command at both levels and the own checks (about 31 minutes on 15 cores) |
| `make handoff` | after `make signoff`: GDS, netlists, DEF, LEF, Liberty at three corners, SPEF, SDC by mode, budgets, pin order, scan chains and BIST notes in build/handoff/, with MANIFEST |
| `make model` | the protocol models (needs rumur) |
| `python3 tb/run_bench.py` | the testbench's twelve runs in Verilator |
| `make ci` | the CI checks |

To rebuild the release, check out commit 5006dde, link `build/` to an empty folder, and run
`make signoff SIGNOFF_ARGS=--record` and then `make handoff`. The SHA-256 of each hand-off file of
the release run is in runs/release.rst.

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
