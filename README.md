# Acamar-DLS

Acamar-DLS is the axonal delay-line scheduler of a neuromorphic node chip. It takes spike packets
from the chip router, translates each packet's key into a synaptic row, expands the row into
events, and adds each event's weight into the accumulator slot that lies the synapse's delay
ahead of the current timestep. On every tick the current slot is drained to the neuron core. It is
built in IHP SG13G2 for 140 MHz at the slow corner (1.08 V, 125 C), with full scan, clock gating
and memory BIST, as a top level `acamar_dls` with three SRAMs and four hardened partitions
`dls_ring` with four SRAMs each.

![Top level after placement](doc/images/acamar_dls_placed.png)

The design is **not signed off**. It is placed at both levels; clock tree, routing and sign-off
are open (see Status).

## Targets and results

Figures come from the runs named in the table, at the commit given. Run records are in runs/.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clock, slow corner, partition after placement | 140 MHz (7.142 ns), WNS within 5% | +0.38 ns inside, +2.37 ns at ports (ideal clock) | pl-2, 3c47a23 |
| clock, slow corner, top after placement | 140 MHz (7.142 ns), WNS within 5% | +0.70 ns (ideal clock) | pl-2, 3c47a23 |
| hold, after placement | no violation | -0.53 ns at SRAM inputs, no clock tree yet | pl-2, 3c47a23 |
| sustained events per cycle | at least 3.0 | 3.446 | testbench workload, tb-2, a9b89a7 |
| peak events per cycle | 4 | 4 seen in one cycle | testbench pipeline, tb-2, a9b89a7 |
| BIST, all 19 macros | under 20,000 cycles | 3,438 (to the status read) | testbench bist, tb-2, a9b89a7 |
| event queue depth | 8 to 24, 16 planned | 13 | syn-3, 9abc8db |
| partition cells, placed | about 16,000 | 16,071 | pl-2, 3c47a23 |
| top cells of its own, placed | about 13,000 | 14,702 | pl-2, 3c47a23 |
| placed total | about 77,000 | 78,986 | pl-2, 3c47a23 |
| partition starting utilization | 56% | 55.97% | pl-2, 3c47a23 |
| die | about twice as tall as wide, fixed at RTL freeze | 1,550.40 x 3,322.62 um (not yet frozen) | pl-2, 3c47a23 |
| scan chains | 8 a level, within 10% of the average | 8 a level, 0.28% (partition), 0.26% (top) | pl-2, 3c47a23 |

## Status

Closed:

- Specification, interface, design review and protocol models (doc/, model/).
- RTL of both levels, hand-written, one module per file (rtl/).
- Testbench of twelve runs, self-checking, with a Python reference model that replays every run's
  transcript (tb/, model/dls_ref.py).
- Constraints for the modes `func`, `shift` and `bist` at both levels (constraints/).
- Layout flow through global route at both levels (flow/).

Open:

- Clock tree, routing, GDS and sign-off at both levels.
- Coverage, netlist BIST simulation, scan shift simulation, flat timing and the other own checks.

## Using it

The test command, which CI runs:

```
make ci
```

It needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools
named in tools/README.rst, OpenROAD, Verilator, KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`. Make
`build/` a link to a folder with room (a full run writes some gigabytes), or let make create it.

| Target | Result |
|---|---|
| `make synth` | netlists of both levels in build/synth/ |
| `make flow` | both levels through global route in build/flow/ |
| `make model` | the protocol models (needs rumur) |
| `python3 tb/run_bench.py` | the testbench's twelve runs in Verilator |
| `make ci` | the CI checks |

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | RTL |
| tb/ | testbench |
| model/ | protocol models and reference model |
| constraints/ | SDC by level and mode, partition budgets |
| flow/ | layout scripts, one per stage |
| tools/ | tool command lines, synthesis script, tool versions |
| signoff/ | sign-off configuration and pending items |
| doc/ | specification, interface, design review, test plan |
| runs/ | run table and run records |
| scripts/ | own checks and CI |
| tests/ | cases for the own checks |
