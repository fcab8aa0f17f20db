# Acamar-DLS

Acamar-DLS is the axonal delay-line scheduler of a neuromorphic node chip. It takes spike packets
from the chip router, translates each packet's key into a synaptic row, expands the row into
events, and adds each event's weight into the accumulator slot that lies the synapse's delay
ahead of the current timestep. On every tick the current slot is drained to the neuron core. It is
built in IHP SG13G2 for 140 MHz at the slow corner (1.08 V, 125 C), with full scan, clock gating
and memory BIST, as a top level `acamar_dls` with three SRAMs and four hardened partitions
`dls_ring` with four SRAMs each.

<img src="doc/images/acamar_dls_final.png" alt="Routed top level" width="180"> <img src="doc/images/dls_ring_final.png" alt="Routed partition" width="300"> <img src="doc/images/eco_invalid_key.png" alt="Region of the release 1.4 ECO" width="170">

The third picture is the region of the top that release 1.4's metal-only ECO changed, 204 by 352 um
beside the key table memory: the ten spares it used filled in red, and its new wires in Metal2
(red), Metal3 (green), Metal4 (orange) and Metal5 (purple) over the cell outlines.

**Release 1.4.** `STATUS[14]` `invalid_key`, a sticky flag set by a spike whose key table entry is
not valid, is carried into the signed-off release 1.3 top by a metal-only ECO on its spare cells:
the committed RTL, testbench, model and layout scripts stay release 1.3's, the change is the patch
eco/invalid_key.patch, and `make signoff` builds and signs off release 1.3 at both levels, then
synthesises the patched copy again, derives the gate-level patch from it against the routed top,
maps it onto ten spares, routes only the nets it touches, signs the result off with
signoff/acamar_dls_eco.toml and runs every own check on the patched block. One `make signoff` from a
clean checkout of commit 3cd1510, with `build/` linked to an empty folder (2,950 s on 15 cores),
gave SIGNOFF PASS at `dls_ring`, at `acamar_dls` and for the ECO's configuration `acamar_dls_eco`
(frozen check included), with the lock compared and every own check passing; the release bars then
passed for all three, and `make handoff` at commit 50bdaa7 (after 3cd1510: documents, records, the
ECO picture's script and how `make eco-paths` collects its lines) wrote the hand-off with the top's
views from the ECO's database. The partitions' final DEF, GDS and views, and the top's abstract, are
byte-identical to release 1.3's. The figures below are from that run, `so-3cd1510`, unless a row
names another. Release 1.4 is described in runs/release-1.4.rst and the ECO in runs/eco-1.4.rst.
Releases 1.3 (`so-b6f920a`, runs/release-1.3.rst), 1.2 (`so-dc359ab`), 1.1 (`so-b86ed2f`) and 1.0
(`so-5006dde`) are accepted as they stood.

The RTL of release 1.4 is rtl/ with eco/invalid_key.patch applied (`make eco-source` writes it to
build/eco/src). Software tells the releases apart by a spike on a key that was never written:
release 1.3 then reads 0 in `STATUS` bit 14 (doc/integration.rst, Configuring the block).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks | so-3cd1510 |
| sign-off, top (release 1.3's layout) | SIGNOFF PASS | SIGNOFF PASS, 30 checks, lock compared | so-3cd1510 |
| sign-off, release 1.4's top after the ECO | SIGNOFF PASS of signoff/acamar_dls_eco.toml, frozen check included | SIGNOFF PASS, 31 checks, lock compared; frozen: base layers, pins, outline and TopVia1 to TopMetal2 kept, 0 cells added, removed, resized or moved, 30 nets rerouted | so-3cd1510 |
| release bars | nothing open | SIGNOFF PASS with the release bars for `dls_ring` (30 checks), `acamar_dls` (31) and `acamar_dls_eco` (32, frozen included) | release-3cd1510 |
| partitions untouched | final DEF, GDS and views byte-identical to release 1.3's | identical: final DEF, GDS, netlist, LEF and the three timing views of `dls_ring`, and the hand-off's 20 partition files, by SHA-256 | runs/release-1.4.rst |
| new function | `STATUS[14]` `invalid_key` as the interface states it | testbench run `invalid_key` passes on the patched RTL and, in sign-off's gate simulation, on the resynthesised and the ECO netlists (24 of 24 runs); transcripts agree with the patched reference model; eight RTL mutations of the bit each fail the run | so-3cd1510, make eco-bench |
| ECO netlist against the patched RTL | proved | sign-off equiv (against the resynthesised netlist) and rtl pass | so-3cd1510 |
| spares used | from free spares of the routed top | 10 in clusters 2, 14 and 19: inverter 2, O21AI 2, MUX2 2, NAND2, NOR2, buffer, flip-flop; 294 left; every register within 150 um of a cluster (worst 142.5 um), but no free inverter or O21AI within 150 um of the key table's registers (311.5 and 314.1 um) | make eco-spare-reach |
| masks changed by the ECO | as few as the reroute allows, TopMetal1 and TopMetal2 kept | Metal1 to Metal5 and Via1 to Via4 change; TopVia1, TopMetal1, TopVia2 and TopMetal2 do not | make eco-masks |
| cell library | one library for layout and sign-off | the PDK's standard-cell Liberty (0.1.4) at slow, typical and fast, in synthesis, layout, views, sign-off and every own check | so-3cd1510 |
| setup, every mode, slow and fast, each level | slack not negative | 0.000 ns as reported (the lockup latches borrow); past the latches and on functional paths, see the table below | so-3cd1510 |
| hold, every mode and corner | slack not negative | partition +0.035 ns, top +0.038 ns before and after the ECO (fast corner) | so-3cd1510 |
| paths that the ECO touches | setup and hold not negative | key table read data into `kt_q` 1.244 -> 1.245 ns setup (slow), 1.629 ns hold (fast); `kt_q` and the stage flags onward 1.251 -> 1.250 ns; return register bit 14 1.421 -> 0.929 ns; into the new register 3.328 ns setup, 0.146 ns hold; from it 4.990 ns, shift hold 0.319 ns | make eco-paths on so-3cd1510 |
| capture in test mode | timed at the test clock, setup and hold, slow and fast | `shift` leaves `scan_en` free: setup 0.815 ns past the latches (from `scan_in[0]` into `u_ring_0`), hold +0.038 ns (top); `scan_en` timed with no exception | so-3cd1510 |
| flat timing, top and four partitions, 3 modes, slow and fast | slack not negative | setup +0.238 ns past the latches, hold +0.035 ns, on release 1.3's top and on the ECO's | own check on so-3cd1510's extractions |
| layout, sign-off and flat timing on port paths | within 20 ps at the slow and fast corners | not met: on setup at slow and hold at fast no end reads more than 0.012 ns better in the layout or flat than in sign-off, but ends at output ports read up to 0.209 ns (setup) and 0.098 ns (hold) worse on release 1.4 (0.208 and 0.098 ns on release 1.3; open, see below) | make port-agreement on so-3cd1510's release 1.4 build |
| partition setup from `rst_n` into the bank clock gates | the flow's setup margin, 0.05 ns | 0.065 ns at slow (`u_bank_2`) | so-3cd1510 |
| static IR drop, each level's share of 3% | 1.5% a level | partition 0.200%, top 0.388% (0.388% after the ECO) | so-3cd1510 |
| power on the workload, typical corner | block at most 77.2 mW (15% under release 1.1); partition, the busiest copy, at most 13.3 mW, its share of the block's plan | block 59.79 mW after the ECO (59.78 mW before) with every copy at the busiest copy's 9.18 mW; copies 7.22, 9.18, 7.90 and 7.31 mW (release 1.3's, make power-copies on so-b6f920a) | so-3cd1510, goals |
| energy per event | at most 160 pJ | 123.9 pJ (59.79 mW at 3.446 events a cycle and 140 MHz) | so-3cd1510, goals |
| sustained events per cycle | at least 3.0 | 3.446, on release 1.3's and 1.4's RTL | testbench workload |
| peak events per cycle | 4 | 4 in one cycle | testbench pipeline |
| spike packet to first accumulator write, no contention | at most 10 cycles | 10 cycles, each of 16 probes | testbench pipeline |
| accumulate loop | one cycle | 1.000 updates a cycle on one word; loop setup +0.582 ns (selects) and +1.199 ns (read data) at slow | testbench pipeline; level timing |
| BIST, all 19 macros | under 20,000 cycles at 140 MHz | 3,091 (22.1 us) cycles on the routed netlists, before and after the ECO | own netlist BIST check |
| memory paths | no test logic, 0.357 ns setup, every live pin timed, constant pins as each mode's rule expects | no test logic; input setup at least 0.518 ns after the ECO (0.522 before), read data 0.631 ns (slow); input hold at least 0.133 ns (fast), BIST pins included; no live pin without slack; 353 constant pins in `bist`, as its rule expects, none in `func` and `shift` | own memory path check |
| memory clock offsets | 0.3 ns ahead at slow (the tree's aim) | partition 0.261 to 0.309 ns, top 0.312 to 0.353 ns | flow's report on so-3cd1510 |
| spare cells | about 1.5% to 2% of each level's placed cells, every register within a stated distance, outside scan | partition 264 spares and 88 ties (1.62%), top 304 and 114 (2.05%); every register within 150 um of a cluster (worst 146.2 and 142.5 um); none on a scan net before the ECO | make spare-reach on so-3cd1510 |
| metal-only ECO | base layers, pins and outline kept, timing holds, stops on a patch that no spare serves | release 1.4 on the top: see the rows above; test patch on the partition: frozen 3 of 3, slack and routing pass, the patch with an exclusive OR stops the stage | so-3cd1510; make eco-proof on b14 |
| scan chains | 8 a level, within 10% of the average | 8 a level, 0.26% (partition) and 0.25% (top, chain 6 now 1,565 with the ECO's register behind a spare multiplexer); every chain shifts in simulation on the ECO netlist | own checks |
| channels between partitions | at most 40 um | 30.24 um (east margin 40.32 um is no channel between partitions) | own utilization check |
| clock tree, partition | none set | insertion 1.223 ns, skew 0.231 ns, slew 77 ps (insertion and skew at slow, slew at typical) | so-3cd1510 |
| clock tree, top | none set | insertion 2.084 ns, skew 0.207 ns before and 0.205 ns after the ECO, slew 69 ps | so-3cd1510 |
| global-route overflow | none | 3 tracks on 2 gcell edges (partition) and 4 tracks on 4 edges (top) over the adjusted capacity, no edge short of tracks; detailed routing clean, and the ECO's route clean | so-3cd1510 build logs |
| die area, frozen outline | 5,199,236 um2 top, 904,648 um2 partition | 5,199,236 um2 and 904,647 um2 | so-3cd1510 |
| released pin order | the block's pins as in release 1.1, the partition's as in release 1.2 | both; the ECO keeps them (frozen pins) | flow/acamar_dls/released_pins.tcl, doc/pinout.rst |
| placed cells | about 77,000 (specification, Sizes) | 79,913 without spares (top 14,865 and 4 x 16,262), and 1,360 spares with 466 ties apart; the ECO adds none | so-3cd1510, make cell-growth |
| partition starting utilization | 56% | 56.34% (57.39% with the spares' area); 61.50% with spares after placement | floorplan check |
| coverage | 90% of lines and branches | 100% and 100% at both levels and on release 1.4's RTL | so-3cd1510 |
| mutants | 85% of 30, 70% of 20 in control | partition 90% and 100%, top 96.7% and 90%, release 1.4's top 96.7% and 95% | so-3cd1510 |
| event queue depth | 8 to 24, 16 planned | 15 | floorplan check |
| repeatable routing | same result from one commit | so-3cd1510's final DEF, GDS and netlist of both levels equal release 1.3's (so-b6f920a) | runs/release-1.4.rst |

Worst slacks by level, mode and corner, from the level timing on the sign-off run's extraction
(`make level-timing`, which reproduces the run's worst setup and hold exactly, on the same cell
library). The rows of `acamar_dls` after the ECO come from the same check on release 1.4's
assembled build (`make eco-checks`). "Past the latches" leaves out the lockup latches, whose setup reads 0.000 ns because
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
| acamar_dls after the ECO | func | slow | 0.238 ns | 0.238 ns, `u_slot_xbar.g_partition[2].level_q[2]$_DFFE_PP0P_/D` | 0.180 ns | 0.180 ns, `u_link_in.skid_data_q[11]$_DFFE_PP_/D` |
| acamar_dls after the ECO | func | fast | 2.101 ns | 2.101 ns, `u_link_in.in_lane_q[0]$_DFFE_PP_/D` | 0.038 ns | 0.038 ns, `u_link_in.skid_data_q[11]$_DFFE_PP_/D` |
| acamar_dls after the ECO | shift | slow | 0.814 ns | 8.601 ns, `spare_19_dfrbp_0/D` (from `scan_en` through the ECO's multiplexer) | 0.180 ns | 0.180 ns, `u_link_in.skid_data_q[11]$_DFFE_PP_/D` |
| acamar_dls after the ECO | shift | fast | 1.411 ns | 10.460 ns, `spare_19_dfrbp_0/D` | 0.038 ns | 0.038 ns, `u_link_in.skid_data_q[11]$_DFFE_PP_/D` |
| acamar_dls after the ECO | bist | slow | 0.238 ns | 0.238 ns, `u_slot_xbar.g_partition[2].level_q[2]$_DFFE_PP0P_/D` | 0.180 ns | 0.180 ns, `u_link_in.skid_data_q[11]$_DFFE_PP_/D` |
| acamar_dls after the ECO | bist | fast | 2.101 ns | 2.101 ns, `u_link_in.in_lane_q[0]$_DFFE_PP_/D` | 0.038 ns | 0.038 ns, `u_link_in.skid_data_q[11]$_DFFE_PP_/D` |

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
- Release 1.4: `STATUS.invalid_key` as a metal-only ECO of release 1.3's top (scripts/eco.mk): the
  source patch in eco/, the patched copy synthesised again, the gate-level patch derived from it
  against the routed top with every tapped net and next state proved (scripts/eco_patch.py), ten
  spares wired with only the touched nets routed, the ECO's sign-off (signoff/acamar_dls_eco.toml,
  frozen check included), the own checks on the patched block (`make eco-checks`), the slack of the
  paths it touches before and after (`make eco-paths`), the masks it changes (`make eco-masks`),
  and release 1.4's hand-off from the ECO's top with release 1.3's partitions. The plan was reviewed
  before the patch was written (doc/design_review.rst, rows E1 to E16). CI applies the patch and
  runs the ECO configuration's lock, design and bench.
- The testbench run `invalid_key` and the testbench's and reference model's bit 14, in the patch;
  the interface states when the bit is set and when `STATUS` accesses see it.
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
- Closed from release 1.3's list: the memory path check now fails on any memory pin that a mode
  holds or fences unless that mode's rule expects it (none in `func` and `shift`; in `bist` the top
  memories' enables held and their address, data and mask pins fenced), and on an expected pin that
  is live, with a bad case that fences a functional pin in `func`; every live pin is timed, in the
  flat session or else in the top's own session with the partitions' views. The top memories'
  `bist` inputs had been timed since release 1.1 (2,529 live pins in `bist`, 0 untimed); the open
  item had outlived its fix.
- signoff/dls_ring_eco.toml carries the partition's 13.3 mW goal.

Open:

- Port paths at the block's outputs: the layout and the flat timing read them up to 0.208 ns
  (setup, slow) and 0.098 ns (hold, fast) below sign-off, not within the 20 ps asked for. Each
  counts from a register at the mean clock arrival, and the flow's pick and sign-off's differ in
  how much clock tree they share with the port registers, which sets the clock reconvergence credit.
  No end reads more than 0.012 ns better in the layout or flat than in sign-off
  (runs/release-1.3.rst). On release 1.4 (`make port-agreement BUILD=build/eco/release` on
  so-3cd1510's build) the same: up to 0.209 ns (setup, slow, `dr_data[13]`) and 0.098 ns (hold,
  fast, `dr_word[0]`) below sign-off, and no end more than 0.012 ns better.
- Spares after the ECO: clusters 2 and 19 have no free inverter or O21AI left, so the nearest free
  spare of those two functions lies up to 311.5 um (inverter) and 314.1 um (O21AI) from the
  registers beside the key table, over the 150 um reach that the clusters were planned for; every
  register is still within 150 um of a cluster (worst 142.5 um) (runs/eco-1.4.rst).
- Release 1.4's ECO changes nine masks, Metal1 to Metal5 and Via1 to Via4: the router takes Metal4
  and Metal5 for some new nets although their global routes stay below Metal4; only TopVia1 to
  TopMetal2 keep their masks (runs/eco-1.4.rst).
- Test: the project has no ATPG, so the ECO's register, like every other, is shown to shift but
  its capture and the stuck-at coverage of the new logic are not measured; at-speed capture in test
  mode (140 MHz) is not timed, and `rst_n` is held high by case analysis in `shift` rather than
  timed (doc/scan_chains.rst says why chip test must hold it high).
- The placed partition's proof in CI lets logic that cancels before a clear pass, a weaker claim
  (tools/README.rst).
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
| `make signoff` | everything from a clean checkout: release 1.3's layouts and their sign-off at both levels with the own checks, then release 1.4's ECO, its sign-off and the own checks on the patched block |
| `make handoff` | after `make signoff`: release 1.4 assembled in build/eco/release/ (the ECO's top, release 1.3's partitions), and from it GDS, netlists, DEF, LEF, Liberty at three corners, SPEF, SDC by mode and corner, budgets, pin order, scan chains and BIST notes in build/eco/release/handoff/, with MANIFEST |
| `make cell-growth` | after `make flow`: placed cells of both levels by stage, and the growth from synthesis by cause |
| `make power-breakdown` | after `make signoff`: workload power of both levels by group, by unit and by register array |
| `make power-copies` | after `make signoff`: sign-off's power check of each partition copy, and the block as the top plus the four |
| `make spare-reach` | after `make flow`: the spare clusters of both levels, their ties and their reach to every register |
| `make eco-proof` | after `make flow`: the metal-only ECO stage on a copy of the routed partition with the test patch, its sign-off, and the patch that must stop it |
| `make port-agreement` | after `make signoff`: port paths in the layout's and the flat session against sign-off's |
| `make eco-source` | release 1.4's sources: rtl/, tb/ and model/ with eco/invalid_key.patch, in build/eco/src |
| `make eco-bench` | the testbench's runs on release 1.4's sources, with the transcripts through its reference model |
| `make eco-gate-patch` | after `make flow`: the patched top synthesised again and the gate-level patch derived and proved against the routed top |
| `make eco-top` | the metal-only ECO on a copy of the routed top, in build/eco/top/ |
| `make eco-signoff`, `make eco-checks` | the ECO's sign-off, then the own checks on the patched block, its paths before and after and the masks it changes |
| `make eco-picture` | the README's picture of the ECO's region, written again by hand after a clean run |
| `make model` | the protocol models (needs rumur) |
| `python3 tb/run_bench.py` | the testbench's twelve runs in Verilator |
| `make ci` | the CI checks |

To rebuild release 1.4, check out commit 50bdaa7 (the layout scripts, RTL, patch and checks of
3cd1510, with the documents of the release and the ECO picture's script), link `build/` to an empty folder, and run `make
signoff SIGNOFF_ARGS=--record` and then `make handoff`; `make signoff` builds release 1.3's layouts,
signs them off, and carries the ECO through to its sign-off and checks. The SHA-256 of each hand-off
file of the release run, and which of them equal release 1.3's, are in runs/release-1.4.rst.

To rebuild release 1.3, check out commit 984c6c2 (the layout scripts, RTL and checks of b6f920a,
with the hand-off constraint scripts and documents of the release), link
`build/` to an empty folder, and run `make signoff SIGNOFF_ARGS=--record` and then `make handoff`.
The SHA-256 of each hand-off file of the release run is in runs/release-1.3.rst. Release 1.2 is
rebuilt the same way from commit 83ace54 (runs/release-1.2.rst), release 1.1 from commit b86ed2f
(runs/release-1.1.rst), and release 1.0 from commit 5006dde (runs/release.rst).

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | RTL (release 1.3's; release 1.4 adds eco/invalid_key.patch) |
| eco/ | release 1.4's source patch (RTL, testbench, reference model) and design description |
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
