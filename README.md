# Acamar-DLS

Acamar-DLS is the axonal delay-line scheduler of a neuromorphic node chip. It takes spike packets
from the chip router, translates each packet's key into a synaptic row, expands the row into
events, and adds each event's weight into the accumulator slot that lies the synapse's delay
ahead of the current timestep. On every tick the current slot is drained to the neuron core. It is
built in IHP SG13G2 for 140 MHz at the slow corner (1.08 V, 125 C), with full scan, clock gating
and memory BIST, as a top level `acamar_dls` with three SRAMs and four hardened partitions
`dls_ring` with four SRAMs each.

<img src="doc/images/acamar_dls_final.png" alt="Routed top level" width="180"> <img src="doc/images/dls_ring_final.png" alt="Routed partition" width="300">

The design is **not signed off**. Both levels are routed to GDS. The partition has passed a whole
sign-off run; the top's last whole run passed 28 checks and failed routing and DRC on three
spacing markers at a turned memory's pin edge (see Status and signoff/pending).

## Targets and results

Run records and the run table are in runs/. `so-ring-3` and `so-top-3` are the whole sign-off runs
described in runs/signoff-first.rst.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | so-ring-3, see the record |
| sign-off, top | SIGNOFF PASS | 28 checks pass; routing and DRC fail on 3 spacing markers at one memory pin edge | so-top-3, see the record |
| setup, all modes, slow and fast, partition | slack not negative | 0.000 ns (lockup latches borrow; all else positive) | so-ring-3 |
| hold, all modes and corners, partition | slack not negative | +0.061 ns | so-ring-3 |
| flat timing, top and four partitions, 3 modes, slow and fast | slack not negative | setup +0.29 ns past the latches, hold +0.026 ns | own check on so-top-3's extraction |
| static IR drop, each level's share | 1.5% | partition 0.058%, top 0.275% | so-ring-3, so-top-3 |
| sustained events per cycle | at least 3.0 | 3.446 | testbench workload |
| peak events per cycle | 4 | 4 seen in one cycle | testbench pipeline |
| BIST, all 19 macros | under 20,000 cycles | 3,091 on the flat placed and routed netlists | own netlist BIST check |
| macro paths | no test logic, 0.357 ns setup slack | no test logic; worst slack above 0.357 ns | own macro path check |
| scan chains | 8 a level, within 10% | 8 a level, 0.28% (partition), 0.26% (top); shift simulation passes | own checks |
| coverage | 90% of lines and branches | 100% and 100% | so-ring-3 |
| mutants | 85% of 30, 70% of 20 in control | partition 90% and 95%; top 96.7% and 90% | so-ring-3, tb3_top |
| event queue depth | 8 to 24, 16 planned | 13 | syn-3 |
| placed total | about 77,000 | 78,986 at placement (pl-2) | pl-2 |
| partition starting utilization | 56% | 56.00% | outline of the freeze |
| die | fixed at RTL freeze | 1,564.80 x 3,322.62 um, partitions 1,134.24 x 797.58 um | frozen in flow/*/die.tcl |

## Status

The RTL and the outline are frozen (doc/specification.rst, section RTL freeze).

Closed:

- Specification, interface, integration notes, design review and protocol models (doc/, model/).
- RTL of both levels and a twelve-run testbench with a Python reference model (rtl/, tb/).
- Constraints for `func`, `shift` and `bist` at both levels, with derived partition budgets.
- Layout flow from synthesis to GDS at both levels, with scan, clock trees, an ECO stage and the
  partition's timing views (flow/, tools/).
- The partition's whole sign-off.
- Own checks: floorplan, scan shift simulation, netlist BIST, unknowns after reset, flat timing,
  macro paths, TopMetal2 spacing, clock slew, utilization and IR share (scripts/, tests/).

Open:

- The top's routing leaves two Metal2 and one Metal1 spacing markers at the pin edge of a turned
  synapse memory, in some runs of the router and not in others (signoff/pending).
- The partition's early macro clock reaches 0.13 to 0.24 ns, short of the planned 0.3 ns; all
  hold and setup slacks are met without it.
- The sign-off runs were made on layouts built while back-end edits were still in the working tree.
  A rebuild from the committed files (after ee0c646) gave the same partition GDS and the same routed
  top database, so the figures stand for this commit; the whole runs were not repeated on it.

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
| `make signoff` | everything from a clean checkout, the sign-off command at both levels and the own checks |
| `make handoff` | GDS, netlists, DEF, SDC, SPEF, LEF and Liberty in build/handoff/ |
| `make model` | the protocol models (needs rumur) |
| `python3 tb/run_bench.py` | the testbench's twelve runs in Verilator |
| `make ci` | the CI checks |

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | RTL |
| tb/ | testbench and SRAM models with fault injection |
| model/ | protocol models and reference model |
| constraints/ | SDC by level and mode, partition budgets |
| flow/ | layout scripts, one per stage |
| tools/ | tool command lines, synthesis script, tool versions |
| signoff/ | sign-off configuration and pending items |
| doc/ | specification, interface, integration notes, design review, test plan, models |
| runs/ | run table and run records |
| scripts/ | own checks and CI |
| tests/ | cases for the own checks |
