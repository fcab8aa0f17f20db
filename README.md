# Acamar-DLS

Acamar-DLS is the axonal delay-line scheduler of a neuromorphic node chip. It takes spike packets
from the chip router, translates each packet's key into a synaptic row, expands the row into
events, and adds each event's weight into the accumulator slot that lies the synapse's delay
ahead of the current timestep. On every tick the current slot is drained to the neuron core. It is
built in IHP SG13G2 for 150 MHz at the slow corner (1.08 V, 125 C), and the same layout is also
signed off as a 140 MHz part, with full scan, clock gating and memory BIST, as a top level
`acamar_dls` with three SRAMs and four hardened partitions `dls_ring` with four SRAMs each.

Two products come from the same sources and the same partition: **Acamar-DLS** (1,024 synapses,
top `acamar_dls`) and **Acamar-DLS-2K** (2,048 synapses, top `acamar_dls_2k`), which has two
512-word synapse memories in place of the 256-word ones, in the same outline and at the same pins
with one more, `fb_synapse[10]`. The define `ACAMAR_DLS_2K` selects the derivative.

<img src="doc/images/acamar_dls_final.png" alt="Routed top level of Acamar-DLS" width="180"> <img src="doc/images/acamar_dls_2k_final.png" alt="Routed top level of Acamar-DLS-2K" width="180"> <img src="doc/images/dls_ring_final.png" alt="Routed partition" width="300">

**Not signed off.** The sign-off command gives SIGNOFF PASS for all six configurations, but own
checks of the project fail, and neither product is signed off while they do. Each stands in
tb/pending with its figure, its run and the command that measures it: crosstalk setup of
Acamar-DLS-2K at 150 MHz (-0.375 ns flat), its memory read margin at 150 MHz (0.315 ns against
0.333 ns) and its spare share (1.38% against 1.5%), the noise of one partition data net in `bist`
(1.074 of its margin), and port agreement at 150 MHz of both products (up to 0.247 ns against
20 ps). The figures are in the tables below and the causes under Status, Open.

**Release 1.8.** Crosstalk and electromigration of both products. Every level is timed with the
coupling capacitance of the sign-off extraction counted twice against setup and not at all for
hold, alone and flat, in every mode at both grades; every net's glitch is bounded against the DC
noise margins of the inputs it reaches; and the supply grids' current density is held to the kit's
limits (doc/crosstalk.rst, doc/crosstalk_noise.rst, doc/electromigration.rst). Release 1.7's
layouts missed the crosstalk bound at every level at 150 MHz (partition -0.403 ns, Acamar-DLS
-0.646 ns flat, Acamar-DLS-2K -1.365 ns). The flow's ECO stage now repairs against the bound, and
the BIST controller registers the partitions' results where they arrive (runs/crosstalk.rst), so
every layout changed. Acamar-DLS now meets the bound everywhere, and Acamar-DLS-2K meets it at
140 MHz and misses it at 150 MHz by 0.336 ns on the held read word's paths into the crossbar (open).
One `make signoff` from a clean checkout of commit c4aa16d, with `build/` linked to an empty folder
(`so-c4aa16d`, 5,569 s), gave SIGNOFF PASS for all six configurations with the lock compared, and
`make atpg` passed for both products. It exited 1 on four own checks, all listed as open: crosstalk
of Acamar-DLS-2K at 150 MHz, one data net of the partition in the noise check, and the derivative's
memory read margin and spare share at 150 MHz. runs/release-1.8.rst describes the run, the release
bars and the hand-off. The figures below are from that run unless a
row names another.

Release 1.7 (`so-014bb48`) added the production test patterns of both products.
Release 1.6 (`so-ed595d9`) brought Acamar-DLS-2K beside the base block, planned in the
specification (Acamar-DLS-2K), reviewed (doc/design_review.rst, rows K1 to K9) and closed at 150 MHz
after trials of two floorplans (runs/closure-2k.rst). Releases 1.5 (`so-eb3b0a5`), 1.4
(`so-3cd1510`), 1.3 (`so-b6f920a`), 1.2 (`so-dc359ab`), 1.1 (`so-b86ed2f`) and 1.0 (`so-5006dde`)
are accepted as they stood, and are rebuilt from their commits (see Rebuilding earlier releases).

## Crosstalk, noise and electromigration: targets and results

Slacks are the worst past the latches over `func`, `shift` and `bist`, with every coupling
capacitance counted twice against setup (slow corner) and not at all for hold (fast corner); where
that bound fails, the figure in brackets grounds quiet aggressors and those whose switching windows
lie apart, with its failing endpoints. Noise is the worst glitch over the margin of the inputs a
net reaches; electromigration the worst current over its limit on any supply segment.

| Target | Specification | Acamar-DLS | Acamar-DLS-2K | Run |
|---|---|---|---|---|
| crosstalk setup, partition, 150 MHz (140 MHz) | no negative slack | +0.093 ns (+0.569 ns) | the same partition | so-c4aa16d, make check-crosstalk |
| crosstalk setup, top with partitions as views, 150 MHz (140 MHz) | no negative slack | +0.113 ns (+0.589 ns) | not met at 150 MHz: -0.374 ns at 91 endpoints (-0.335 ns at 78 with windows); 140 MHz +0.102 ns | so-c4aa16d |
| crosstalk setup, flat, 150 MHz (140 MHz) | no negative slack | +0.091 ns (+0.567 ns) | not met at 150 MHz: -0.375 ns at 92 endpoints (-0.336 ns at 78 with windows); 140 MHz +0.101 ns | so-c4aa16d |
| crosstalk hold, every level and flat, both grades | no negative slack | +0.034 ns (flat), partition +0.039 ns, top +0.042 ns | +0.036 ns (top), +0.038 ns (flat) | so-c4aa16d |
| coupled and grounded totals of every net | agree | every net of every level's SPEF at both corners | the same | so-c4aa16d, make crosstalk-spef |
| noise on clock, reset, enable and memory control nets | none over its margin | none; worst 0.115 clock, 0.730 reset, 0.677 enable, 0.769 memory control (of the margin) | none; worst 0.273, 0.572, 0.958 and 0.677 | so-c4aa16d, make check-noise |
| noise on other nets | none over its margin, or shown harmless by its window | top: 2 nets over, both harmless; partition: 1 net over and not shown harmless, `u_bank_2.p2_weight_q[10]` at 1.074 in `bist` (open) | 15 nets over, all harmless | so-c4aa16d |
| supply electromigration, workload | every segment within its limit | partition 0.125, top 0.211 | top 0.253 | so-c4aa16d, make check-em |
| supply electromigration, activity bound (about 17 times the workload's power) | every segment within its limit | partition 0.451, top 0.566 | top 0.871 | so-c4aa16d |
| signal electromigration | RMS current reported, no kit limit | clock nets at most 0.662 mA RMS (partition), 0.646 mA (top) | 0.685 mA | so-c4aa16d |

## Production test of both products: targets and results

The patterns, the test procedure and the figures for chip test are in doc/test_patterns.rst.
Coverage counts every pin of every cell of the final netlist, two faults each; collapsed figures are
in parentheses.

| Target | Specification | Acamar-DLS | Acamar-DLS-2K | Run |
|---|---|---|---|---|
| stuck-at test coverage | at least 95% for each product | 95.381% (96.454%) | 95.330% (96.416%) | so-c4aa16d, make atpg |
| stuck-at fault coverage | reported | 89.356% (89.602%) | 89.517% (89.695%) | so-c4aa16d |
| each partition copy | subtotal | 95.491% to 95.509% in `u_ring_0` to `u_ring_3` (96.639% to 96.654%) | 95.491% to 95.509% (96.638% to 96.653%) | so-c4aa16d |
| functional ports neither driven nor observed | reported | 94.662% (95.959%) | 94.677% (95.898%) | so-c4aa16d |
| patterns | reported, with the chain test first | chain test, reset test and 1,107 patterns | chain test, reset test and 1,042 patterns | so-c4aa16d |
| test time at 50 MHz | reported | 34.8 ms (1,741,593 tester cycles, 1,568 a load) | 33.2 ms (1,660,508, 1,588 a load) | so-c4aa16d |
| masked unload bits | counted | 686,880 (4.9%) | 639,776 (4.8%) | so-c4aa16d |
| generator | run time and threads | 140 s, 4 threads | 167 s, 4 threads | so-c4aa16d |
| validation on the final netlists | chain test and at least 16 patterns serially, every pattern by parallel load, 0 mismatches | chain test, reset test and 16 patterns through the chains (225,421 bits), all 1,109 by parallel load (13,209,999 cell and 645,381 output bits), 0 mismatches | 30,195 cycles serially (228,485 bits), all 1,044 by parallel load, 0 mismatches | so-c4aa16d |
| fault injection | 20 detected faults fail the patterns, 5 untestable ones pass | 20 of 20 detected, 5 of 5 untestable, 3 chain-test and 3 reset-test faults agree, and the 9 drawn for each untestable cause (seed 1) | the same | so-c4aa16d |
| bad pattern file | the validation fails on one flipped expected bit | fails, serially and in the parallel load, at the flipped cell | | so-c4aa16d |
| cell translation | every cell against its Liberty function, in CI, with a bad case | 60 cells exhaustively; the AND-OR-invert cell given the AND-OR cell's translation fails | | make atpg-cells |
| at-speed capture, 150 MHz, test mode | slack not negative, or each failing path named | setup 0.440 ns past the latches (slow), hold 0.036 ns (fast), no failing path | setup 0.184 ns, hold 0.044 ns, no failing path | so-c4aa16d, make check-capture-timing |
| transition faults | at speed if the generator supports them | not measured: the generator has no transition fault model | not measured | |

## Acamar-DLS-2K: targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| sign-off at 150 MHz | SIGNOFF PASS of signoff/acamar_dls_2k_150.toml, lock compared | SIGNOFF PASS, 30 checks, lock compared | so-c4aa16d |
| sign-off at 140 MHz, same layout | SIGNOFF PASS of signoff/acamar_dls_2k.toml, lock compared | SIGNOFF PASS, 30 checks, lock compared | so-c4aa16d |
| release bars | nothing open | SIGNOFF PASS with the release bars for `acamar_dls_2k_150` (31 checks) and `acamar_dls_2k` (31); not signed off while the own checks in tb/pending fail | release-c4aa16d |
| function | the derivative's runs pass on the RTL and in gate simulation of both products; coverage and mutant rates of the test plan | the twelve runs of designs/acamar_dls_2k.json pass on the RTL and in sign-off's gate simulation on the synthesis and final netlists, at both grades; `upper_half` (upper-half rows, wraps at 511 and across 255/256, feedback on synapses 1,024 to 2,047, configuration at words 256 to 511, `PRODUCT`, a stalled crossbar with feedback and a write to the same word) and `bist_upper` (faults in both synapse memories' upper halves, one found only by the late March C- elements); coverage 100% of lines and 99.7% of branches, mutants 96.7% and 85% | so-c4aa16d |
| setup, every mode, slow and fast, both grades | slack not negative | 0.000 ns as reported (the lockup latches borrow); past the latches see the table below | so-c4aa16d |
| hold, every mode and corner, both grades | slack not negative | +0.042 ns (fast corner) | so-c4aa16d |
| flat timing, the derivative top and its four partitions, 3 modes, slow and fast | slack not negative | 150 MHz: setup +0.184 ns past the latches, hold +0.044 ns; 140 MHz: setup +0.660 ns, hold +0.044 ns | own check on so-c4aa16d's extractions |
| memory paths | no test logic; 0.333 ns at 150 MHz and 0.357 ns at 140 MHz at slow in every mode; every live pin timed | not met at 150 MHz: read data 0.315 ns (`u_sram_0`, 53 read data pins under 0.333 ns in `func` and `bist`), input setup at least 0.710 ns (`u_sram_1/A_MEN`); 140 MHz: input setup 1.186 ns, read data 0.791 ns; input hold at least 0.160 ns (fast); no live pin without slack | own memory path check at each grade on so-c4aa16d |
| memory clock offsets | reached against the plan's aims (1.2 ns for the synapse memories, 0.3 ns for the key table, slow) | synapse memories 1.157 and 1.191 ns, key table 0.316 ns (fast corner 0.543, 0.547 and 0.131 ns) | flow's report on so-c4aa16d |
| BIST, all 19 macros | under 20,000 cycles at 150 MHz, pass and fail per macro | 5,389 cycles (35.9 us at 150 MHz) on the routed netlists, every macro passing, and a stuck read bit of synapse memory 1 showing its own fail bit alone; the BIST sequence for chip test gives the figure | own netlist BIST check |
| power on the workload, typical corner | block at most 77.2 mW and 160 pJ an event at each grade, every partition copy measured, the busiest at most 13.3 mW | 150 MHz: block 66.48 mW (sign-off, every copy at the base workload's busiest 9.79 mW), 128.3 pJ an event; on the derivative's own workload the copies draw 7.25, 7.88, 7.59 and 7.22 mW and the top's own cells and memories 27.31 mW; 140 MHz: block 62.05 mW, 128.3 pJ an event, copies 6.77, 7.36, 7.09 and 6.74 mW, the top's own 25.49 mW | so-c4aa16d, goals; make power-copies TOP=acamar_dls_2k on so-c4aa16d's build |
| die area | 5,199,236 um2, the base block's outline | 5,199,236 um2 | so-c4aa16d |
| pins | the base block's at their released positions, plus `fb_synapse[10]` | every base pin from flow/acamar_dls/released_pins.tcl; `fb_synapse[10]` on the east edge, Metal3, at 1,661.94 um beside the feedback pins | doc/pinout_2k.rst |
| channels between partitions | at most 40 um | 30.24 um | own utilization check |
| static IR drop | at most 1.5% a level | 150 MHz: 0.951%; 140 MHz: 0.888% | so-c4aa16d |
| scan | 8 top chains within 10% of their mean, shift simulation through every chain | 8 chains of 1,582 to 1,587 flip-flops through the partitions, each shifts in simulation | own checks |
| unknowns after reset, clock slew, TopMetal2 spacing | none, within limits, 5 um | pass | own checks |
| spare cells | 1.5% to 2% of the placed cells, every function within 150 um of every register | not met: 240 spares and 90 ties, 1.38% of 17,392; every register within 142.8 um of a cluster and 143.6 um of each function | so-c4aa16d, make spare-reach TOP=acamar_dls_2k |
| global route, DRC, LVS, antennas | no edge short of tracks; clean | the routing stage's global route 1 track over on 1 edge, none short; detailed route, DRC, LVS and antennas clean | so-c4aa16d |
| placed cells | the top's, with its growth by cause against the base top | 17,392 without spares (the base top 15,040), growth by cause in the specification (Acamar-DLS-2K as built); chip 82,112 | so-c4aa16d, make cell-growth TOP=acamar_dls_2k |
| port agreement | layout and flat timing within 20 ps of sign-off on port paths | not met: setup at slow up to 0.168 ns below sign-off (`scan_out[4]`), hold at fast up to 0.078 ns (`dr_data[87]`) (open, see below) | make port-agreement TOP=acamar_dls_2k on copies of so-c4aa16d's layouts and extraction |

Worst slacks of Acamar-DLS-2K's top by grade, mode and corner, from the level timing on the
sign-off runs' extraction (`make level-timing TOP=acamar_dls_2k`, and `make check-grade
SPEED_GRADE=140 TOP=acamar_dls_2k`), in the same terms as the base block's table below; the
partition's rows are the base block's.

| Grade | Level | Mode | Corner | Setup past the latches | Functional setup, endpoint | Hold, all | Functional hold, endpoint |
|---|---|---|---|---|---|---|---|
| 150 MHz | acamar_dls_2k | func | slow | 0.185 ns | 0.185 ns, `u_slot_xbar.g_partition[0].level_q[1]$_DFFE_PP0P_/D` | 0.206 ns | 0.206 ns, `dr_word_q[10]$_DFF_PP0_/D` |
| 150 MHz | acamar_dls_2k | func | fast | 1.765 ns | 1.765 ns, `u_feedback.ready_q$_DFF_PP0_/D` | 0.042 ns | 0.042 ns, `u_link_in.skid_data_q[6]$_DFFE_PP_/D` |
| 150 MHz | acamar_dls_2k | shift | slow | 0.673 ns | 9.261 ns, `u_feedback.entry_q[0][1]$_DFFE_PP_/D` | 0.206 ns | 0.206 ns, `dr_word_q[10]$_DFF_PP0_/D` |
| 150 MHz | acamar_dls_2k | shift | fast | 1.379 ns | 10.685 ns, `u_feedback.entry_q[0][11]$_DFFE_PP_/D` | 0.042 ns | 0.042 ns, `u_link_in.skid_data_q[6]$_DFFE_PP_/D` |
| 150 MHz | acamar_dls_2k | bist | slow | 0.185 ns | 0.185 ns, `u_slot_xbar.g_partition[0].level_q[1]$_DFFE_PP0P_/D` | 0.206 ns | 0.206 ns, `dr_word_q[10]$_DFF_PP0_/D` |
| 150 MHz | acamar_dls_2k | bist | fast | 1.765 ns | 1.765 ns, `u_feedback.ready_q$_DFF_PP0_/D` | 0.042 ns | 0.042 ns, `u_link_in.skid_data_q[6]$_DFFE_PP_/D` |
| 140 MHz | acamar_dls_2k | func | slow | 0.661 ns | 0.661 ns, `u_slot_xbar.g_partition[0].level_q[1]$_DFFE_PP0P_/D` | 0.206 ns | 0.206 ns, `dr_word_q[10]$_DFF_PP0_/D` |
| 140 MHz | acamar_dls_2k | func | fast | 2.241 ns | 2.241 ns, `u_feedback.ready_q$_DFF_PP0_/D` | 0.042 ns | 0.042 ns, `u_link_in.skid_data_q[6]$_DFFE_PP_/D` |
| 140 MHz | acamar_dls_2k | shift | slow | 0.673 ns | 9.261 ns, `u_feedback.entry_q[0][1]$_DFFE_PP_/D` | 0.206 ns | 0.206 ns, `dr_word_q[10]$_DFF_PP0_/D` |
| 140 MHz | acamar_dls_2k | shift | fast | 1.379 ns | 10.685 ns, `u_feedback.entry_q[0][11]$_DFFE_PP_/D` | 0.042 ns | 0.042 ns, `u_link_in.skid_data_q[6]$_DFFE_PP_/D` |
| 140 MHz | acamar_dls_2k | bist | slow | 0.661 ns | 0.661 ns, `u_slot_xbar.g_partition[0].level_q[1]$_DFFE_PP0P_/D` | 0.206 ns | 0.206 ns, `dr_word_q[10]$_DFF_PP0_/D` |
| 140 MHz | acamar_dls_2k | bist | fast | 2.241 ns | 2.241 ns, `u_feedback.ready_q$_DFF_PP0_/D` | 0.042 ns | 0.042 ns, `u_link_in.skid_data_q[6]$_DFFE_PP_/D` |

## Acamar-DLS: targets and results

The base block's layouts are release 1.8's: the ECO stage changed the final DEF and GDS of both
levels, so its layout figures are release 1.8's, measured in so-c4aa16d unless a row names another
run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| sign-off at 150 MHz, partition | SIGNOFF PASS of signoff/dls_ring_150.toml | SIGNOFF PASS, 29 checks | so-c4aa16d |
| sign-off at 150 MHz, top | SIGNOFF PASS of signoff/acamar_dls_150.toml, lock compared | SIGNOFF PASS, 30 checks, lock compared | so-c4aa16d |
| sign-off at 140 MHz, same layouts | SIGNOFF PASS of signoff/dls_ring.toml and signoff/acamar_dls.toml | SIGNOFF PASS, 29 and 30 checks, lock compared | so-c4aa16d |
| release bars | nothing open | SIGNOFF PASS with the release bars for `dls_ring_150` (30 checks), `acamar_dls_150` (31), `dls_ring` (30) and `acamar_dls` (31); not signed off while the own checks in tb/pending fail (partition noise, port agreement) | release-c4aa16d |
| function | every run passes on the RTL and in gate simulation | the twelve runs of design.json pass on the RTL and in sign-off's gate simulation on the synthesis and final netlists, at both levels and both grades, each transcript agreeing with the reference model | so-c4aa16d |
| cell library | one library for layout and sign-off | the PDK's standard-cell Liberty at slow, typical and fast, in synthesis, layout, views, sign-off and every own check | so-c4aa16d |
| setup, every mode, slow and fast, each level, both grades | slack not negative | 0.000 ns as reported (the lockup latches borrow); past the latches and on functional paths, see the table below | so-c4aa16d |
| hold, every mode and corner, both grades | slack not negative | partition +0.044 ns, top +0.047 ns (fast corner) | so-c4aa16d |
| flat timing, top and four partitions, 3 modes, slow and fast | slack not negative | 150 MHz: setup +0.440 ns past the latches, hold +0.036 ns; 140 MHz: setup +0.916 ns, hold +0.036 ns | own check on so-c4aa16d's extractions |
| memory paths | no test logic; at least 5% of the period at slow in every mode (0.333 ns at 150 MHz, 0.357 ns at 140 MHz); every live pin timed | no test logic; 150 MHz: input setup at least 0.875 ns (`u_bank_2/B_DIN[0]`), read data 0.525 ns (`u_sram_0`), at slow; 140 MHz: 1.351 and 1.001 ns; input hold at least 0.122 ns (fast), BIST pins included; no live pin without slack; 353 constant pins in `bist`, as its rule expects, none in `func` and `shift` | own memory path check at each grade |
| capture in test mode | timed at the test clock, setup and hold, slow and fast | `shift` leaves `scan_en` free: setup 0.836 ns past the latches at the top, hold +0.047 ns; `scan_en` timed with no exception; at 150 MHz in the `capture` mode, flat: setup 0.440 ns past the latches, hold 0.036 ns | so-c4aa16d; make check-capture-timing |
| layout, sign-off and flat timing on port paths | within 20 ps at the slow and fast corners | not met at 150 MHz: setup at slow up to 0.247 ns below sign-off at the top (`dr_data[429]`) and 0.140 ns in the partition (`scan_out[4]`), hold at fast up to 0.122 ns (`dr_data[455]`) (open, see below) | make port-agreement on copies of so-c4aa16d's layouts and extraction |
| static IR drop, each level's share of 3% | 1.5% a level | 150 MHz: partition 0.144%, top 0.289%; 140 MHz: partition 0.135%, top 0.270% | so-c4aa16d |
| power on the workload, typical corner, 150 MHz | block at most 77.2 mW, busiest partition copy at most 13.3 mW | block 63.48 mW with every copy at the busiest copy's 9.79 mW; copies 7.66, 9.79, 8.40 and 7.77 mW (the top's own cells and memories 24.31 mW, the block as the top and the four 57.94 mW) | so-c4aa16d, goals; copies from make power-copies on so-c4aa16d's build |
| energy per event at 150 MHz | at most 160 pJ | 122.8 pJ (63.48 mW at 3.446 events a cycle and 150 MHz) | so-c4aa16d, goals |
| power and energy at 140 MHz | 77.2 mW, 160 pJ an event, 13.3 mW a partition copy | block 59.26 mW, 122.8 pJ an event, busiest copy 9.14 mW; copies 7.15, 9.14, 7.84 and 7.25 mW | so-c4aa16d, goals; copies from make power-copies SPEED_GRADE=140 on so-c4aa16d's build |
| sustained events per cycle | at least 3.0 | 3.446 | testbench workload |
| peak events per cycle | 4 | 4 in one cycle | testbench pipeline |
| spike packet to first accumulator write, no contention | at most 10 cycles | 10 cycles, each of 16 probes | testbench pipeline |
| accumulate loop | one cycle | 1.000 updates a cycle on one word; loop setup at 150 MHz +0.441 ns (selects) and +1.056 ns (read data) at slow | testbench pipeline; level timing |
| BIST, all 19 macros | under 20,000 cycles at 150 MHz | 3,091 cycles (20.6 us at 150 MHz) on the routed netlists, pass and fail per macro | own netlist BIST check |
| memory clock offsets | 0.3 ns ahead at slow (the tree's aim) | top 0.237 to 0.309 ns, partition 0.305 to 0.358 ns | flow's report on so-c4aa16d |
| spare cells | 1.5% to 2% of each level's placed cells, every spare function within 150 um of every register, outside scan | partition 276 spares and 92 ties (1.71% of 16,180), top 232 and 87 (1.54% of 15,040); every register within 139.8 um (partition) and 141.4 um (top) of a cluster, and within 145.0 um of a spare of each function; none on a scan net | so-c4aa16d, make spare-reach |
| metal-only ECO | base layers, pins and outline kept, timing holds, stops on a patch that no spare serves | test patch on the partition at 150 MHz: frozen 3 of 3, slack (hold 0.038 ns after the ECO) and routing pass; the patch with an exclusive OR stops the stage | so-c4aa16d, make eco-proof |
| scan chains | 8 a level, within 10% of the average | 8 a level, 0.26% (partition) and 0.38% (top) off the mean; every chain shifts in simulation | own checks |
| channels between partitions | at most 40 um | 30.24 um (east margin 40.32 um is no channel between partitions) | own utilization check |
| clock tree, partition | none set | insertion 1.374 ns, skew 0.216 ns, slew 69 ps (insertion and skew at slow, slew at typical) | so-c4aa16d |
| clock tree, top | none set | insertion 2.367 ns, skew 0.118 ns, slew 71 ps | so-c4aa16d |
| global-route overflow | no edge short of tracks, clean detailed route | 0 at both levels after the extra iterations (the last report: 1 track on 1 edge in the partition, none short of tracks, and 12 tracks on 12 edges at the top, 1 of them short of tracks); detailed routing and antennas clean | so-c4aa16d build logs |
| die area, frozen outline | 5,199,236 um2 top, 904,648 um2 partition | 5,199,236 um2 and 904,647 um2 | so-c4aa16d |
| released pin positions | the block's pins as in release 1.1, the partition's as in release 1.4 | both, placed from flow/acamar_dls/released_pins.tcl and flow/dls_ring/released_pins.tcl | doc/pinout.rst |
| placed cells | against the planned 82,607 (release 1.1), with the growth by cause | 79,760 without spares (top 15,040 and 4 x 16,180), and 1,336 spares with 455 ties apart; release 1.4 had 79,913; growth by cause in the specification (Sizes and throughput) | so-c4aa16d, make cell-growth |
| partition starting utilization | 56% | 56.60% (57.69% with the spares' area); 61.77% with spares after placement | floorplan check |
| coverage | 90% of lines and branches | 100% and 100% at both levels | so-c4aa16d |
| mutants | 85% of 30, 70% of 20 in control | partition 90.0% and 100% (27 of 30: the descending-element survivor of release 1.6's draw now fails `bist_traffic`; three survivors listed in doc/testplan.rst), top 96.7% and 95% | so-c4aa16d |
| event queue depth | 8 to 24, 16 planned | 15, unchanged | floorplan check |
| repeatable layout | same result from one commit | the final DEF and GDS of all three levels equal byte for byte between the clean run so-c4aa16d and the earlier whole run of commit 8672c2f, and the trial flow of the same settings | runs/release-1.8.rst |

Worst slacks by grade, level, mode and corner, from the level timing on the sign-off runs'
extraction (`make level-timing`, and `make check-grade SPEED_GRADE=140`), which reproduces each
run's worst setup and hold exactly, on the same cell library. "Past the latches" leaves out the
lockup latches, whose setup reads 0.000 ns because they borrow. "Functional" leaves out scan data
and scan enable pins, the partitions' scan pins, `scan_out` and every latch, and names the
endpoint. In `shift` the functional paths are the capture cycles at 50 MHz, the same at both
grades.

| Grade | Level | Mode | Corner | Setup past the latches | Functional setup, endpoint | Hold, all | Functional hold, endpoint |
|---|---|---|---|---|---|---|---|
| 150 MHz | dls_ring | func | slow | 0.441 ns | 0.441 ns, `u_bank_0.fwd1_q[13]$_DFFE_PP_/D` | 0.202 ns | 0.202 ns, `u_input.ev_tick_q$_DFF_PP0_/D` |
| 150 MHz | dls_ring | func | fast | 1.612 ns | 2.267 ns, `u_bank_1.u_clock_gate.u_cell/GATE` | 0.044 ns | 0.044 ns, `u_input.ev_tick_q$_DFF_PP0_/D` |
| 150 MHz | dls_ring | shift | slow | 4.554 ns | 9.643 ns, `u_bist.bist_run_q$_DFFE_PP0P_/D` | 0.202 ns | 0.202 ns, `u_input.ev_tick_q$_DFF_PP0_/D` |
| 150 MHz | dls_ring | shift | fast | 8.801 ns | 11.018 ns, `u_bist.bist_run_q$_DFFE_PP0P_/D` | 0.044 ns | 0.044 ns, `u_input.ev_tick_q$_DFF_PP0_/D` |
| 150 MHz | dls_ring | bist | slow | 0.807 ns | 0.807 ns, `u_bank_0.rd_q[31]$_DFF_P_/D` | 0.202 ns | 0.202 ns, `u_input.ev_tick_q$_DFF_PP0_/D` |
| 150 MHz | dls_ring | bist | fast | 1.612 ns | 2.382 ns, `u_drain.stage1_word_q[1]$_DFF_PP0_/RESET_B` | 0.044 ns | 0.044 ns, `u_input.ev_tick_q$_DFF_PP0_/D` |
| 150 MHz | acamar_dls | func | slow | 0.470 ns | 0.470 ns, `u_feedback.entry_q[0][1]$_DFFE_PP_/D` | 0.253 ns | 0.253 ns, `u_reset_sync.g_stage[1].u_cell/D` |
| 150 MHz | acamar_dls | func | fast | 1.716 ns | 1.716 ns, `u_link_in.in_data_q[4]$_DFFE_PP_/D` | 0.047 ns | 0.047 ns, `u_reset_sync.g_stage[0].u_cell/RESET_B` |
| 150 MHz | acamar_dls | shift | slow | 0.836 ns | 9.004 ns, `u_feedback.entry_q[0][1]$_DFFE_PP_/D` | 0.253 ns | 0.253 ns, `u_reset_sync.g_stage[1].u_cell/D` |
| 150 MHz | acamar_dls | shift | fast | 1.383 ns | 10.588 ns, `u_feedback.ready_q$_DFF_PP0_/D` | 0.047 ns | 0.047 ns, `u_link_in.skid_data_q[6]$_DFFE_PP_/D` |
| 150 MHz | acamar_dls | bist | slow | 0.470 ns | 0.470 ns, `u_feedback.entry_q[0][1]$_DFFE_PP_/D` | 0.253 ns | 0.253 ns, `u_reset_sync.g_stage[1].u_cell/D` |
| 150 MHz | acamar_dls | bist | fast | 1.716 ns | 1.716 ns, `u_link_in.in_data_q[4]$_DFFE_PP_/D` | 0.047 ns | 0.047 ns, `u_reset_sync.g_stage[0].u_cell/RESET_B` |
| 140 MHz | dls_ring | func | slow | 0.916 ns | 0.916 ns, `u_bank_0.fwd1_q[13]$_DFFE_PP_/D` | 0.202 ns | 0.202 ns, `u_input.ev_tick_q$_DFF_PP0_/D` |
| 140 MHz | dls_ring | func | fast | 2.088 ns | 2.743 ns, `u_bank_1.u_clock_gate.u_cell/GATE` | 0.044 ns | 0.044 ns, `u_input.ev_tick_q$_DFF_PP0_/D` |
| 140 MHz | dls_ring | shift | slow | 4.554 ns | 9.643 ns, `u_bist.bist_run_q$_DFFE_PP0P_/D` | 0.202 ns | 0.202 ns, `u_input.ev_tick_q$_DFF_PP0_/D` |
| 140 MHz | dls_ring | shift | fast | 8.801 ns | 11.018 ns, `u_bist.bist_run_q$_DFFE_PP0P_/D` | 0.044 ns | 0.044 ns, `u_input.ev_tick_q$_DFF_PP0_/D` |
| 140 MHz | dls_ring | bist | slow | 1.283 ns | 1.283 ns, `u_bank_0.rd_q[31]$_DFF_P_/D` | 0.202 ns | 0.202 ns, `u_input.ev_tick_q$_DFF_PP0_/D` |
| 140 MHz | dls_ring | bist | fast | 2.088 ns | 2.858 ns, `u_drain.stage1_word_q[1]$_DFF_PP0_/RESET_B` | 0.044 ns | 0.044 ns, `u_input.ev_tick_q$_DFF_PP0_/D` |
| 140 MHz | acamar_dls | func | slow | 0.946 ns | 0.946 ns, `u_feedback.entry_q[0][1]$_DFFE_PP_/D` | 0.253 ns | 0.253 ns, `u_reset_sync.g_stage[1].u_cell/D` |
| 140 MHz | acamar_dls | func | fast | 2.192 ns | 2.192 ns, `u_link_in.in_data_q[4]$_DFFE_PP_/D` | 0.047 ns | 0.047 ns, `u_reset_sync.g_stage[0].u_cell/RESET_B` |
| 140 MHz | acamar_dls | shift | slow | 0.836 ns | 9.004 ns, `u_feedback.entry_q[0][1]$_DFFE_PP_/D` | 0.253 ns | 0.253 ns, `u_reset_sync.g_stage[1].u_cell/D` |
| 140 MHz | acamar_dls | shift | fast | 1.383 ns | 10.588 ns, `u_feedback.ready_q$_DFF_PP0_/D` | 0.047 ns | 0.047 ns, `u_link_in.skid_data_q[6]$_DFFE_PP_/D` |
| 140 MHz | acamar_dls | bist | slow | 0.946 ns | 0.946 ns, `u_feedback.entry_q[0][1]$_DFFE_PP_/D` | 0.253 ns | 0.253 ns, `u_reset_sync.g_stage[1].u_cell/D` |
| 140 MHz | acamar_dls | bist | fast | 2.192 ns | 2.192 ns, `u_link_in.in_data_q[4]$_DFFE_PP_/D` | 0.047 ns | 0.047 ns, `u_reset_sync.g_stage[0].u_cell/RESET_B` |

## Status

Closed:

- Crosstalk delay, noise and electromigration of both products: the checks run for every level and
  flat in `make signoff` at both grades, each with a bad case (doc/crosstalk.rst,
  doc/crosstalk_noise.rst, doc/electromigration.rst); the flow's ECO stage repairs against the
  coupling bound, and the BIST controller registers the partitions' results (runs/crosstalk.rst).
  The hand-off SPEF files keep every coupling capacitance, and the integration notes say how to
  count it.
- The pattern validation draws a fault of every untestable cause (proved redundant, tied,
  test-mode constant, lockup timing, memory shadow) and simulates it; the lockup timing class was
  wrong for latches behind gated clocks and is mended, and the OR/NOR equivalence table is
  corrected (runs/atpg.rst).
- Production test patterns of both products: a capture model of each product's final netlists with
  every cell translated from its Liberty function (checked in CI, with a bad case), stuck-at
  patterns with the chain test and a reset test, the classes of every fault, a STIL file that the
  gate-level simulation applies through the chains and by parallel load with 0 mismatches, drawn
  faults that fail or pass as their class says, and the hand-off of the patterns and the test
  procedure (doc/test_patterns.rst, runs/atpg.rst).
- At-speed capture: the constraints' `capture` mode times the capture cycle at 150 MHz in test
  mode, flat across both levels on the sign-off extraction; no path of either product fails
  (runs/capture-timing.rst).
- Closed from release 1.6's list: the partition's surviving mutant in the descending March C-
  element now fails the new run `bist_descending`, with a cell that cannot fall in word 0 of each
  bank (doc/testplan.rst); the integration notes' table of insertion and skew from each level's own
  clock pin gives the release run's figures.
- The partition's mutant in the descending March C- element fails `bist_descending` on a coupling
  fault from a word above into word 0 of each bank, which the memory models now take and which is
  there from the start of the march, so the catch no longer depends on the march's schedule
  (doc/testplan.rst).
- Acamar-DLS-2K: its plan in the specification, reviewed (doc/design_review.rst, K1 to K9), its
  function in the same sources under `ACAMAR_DLS_2K` (512-word synapse memories, row base bit 8,
  address bit 8 of the synapse targets, an 11-bit `fb_synapse`, `PRODUCT` at 0x04, and the held
  read word that grants the memory port from registers), the reference model and interface for
  both products, the testbench's runs for the derivative, its floorplan from two trials, memory
  clock offsets of its own, its sign-off at both grades, its own checks and its hand-off
  (runs/closure-2k.rst).
- Both products from one commit, and the partition the same in both (its GDS, LEF and Liberty).
  Until release 1.7 the base block's netlists and layouts were release 1.5's byte for byte; release
  1.8's repair changed every level.
- Closed from release 1.5's list: each top counts the partitions at the partition run of its own
  grade (the macro's report), with a bad case (`make partition-grade-case`); the design
  descriptions state the clock of the configurations that use them (designs/*_150.json); the
  hand-off's pin order and scan chain documents give both grades' constraints.
- Specification, interface, integration notes with the BIST sequences for chip test, pin order,
  scan chains, design review and protocol models (doc/, model/).
- RTL of both levels, with `STATUS.invalid_key`, and a twelve-run testbench for each product with a
  Python reference model of both (rtl/, tb/, model/).
- Two speed grades from one layout for each product: the constraints take `SPEED_GRADE` (150 or
  140), the layouts close at 150 MHz, and sign-off has a configuration of each level at each grade.
- Constraints for `func`, `shift` and `bist` at both levels, with derived partition budgets
  (checked again at 150 MHz in constraints/budgets.rst), and stand-alone hand-off constraints by
  product, level, speed grade, mode and corner that reproduce the sign-off slacks of their grade.
  `shift` times shift and capture cycles together, with `scan_en` free.
- The 150 MHz closure of the base block (doc/closure_150.rst, runs/closure-1.5.rst).
- Layout flow from synthesis to GDS of the partition and both tops, with scan, spare cell clusters,
  clock trees, scripted escapes for the turned memories' pins, an ECO stage that also moves clock
  taps on the extracted tree, the block's pins held at release 1.1's positions and the partition's
  at release 1.4's, and the views of every level (flow/, tools/).
- Spare clusters planned to the reach and to a share of the placed cells, placed compactly and
  locked before legalization; the spare check measures every function's reach and the share.
- A metal-only ECO stage on spare cells (flow/eco_metal.tcl), with its own sign-off configuration
  at 150 MHz (signoff/dls_ring_eco.toml) and a proof on a copy of the routed partition
  (`make eco-proof`, part of `make signoff`).
- Layout timing on sign-off's parasitics and on sign-off's port reference of each corner.
- The partition's power and goal bind on the busiest copy, `u_ring_1`, and every copy is measured
  at both grades on each product's workload (`make power-copies`, `TOP=acamar_dls_2k`).
- Whole sign-off of the partition and both tops at both grades from a clean checkout, with the
  power goals, and the hand-off of both products (`make handoff`).
- Own checks for both tops: floorplan, scan shift simulation, netlist BIST, unknowns after reset,
  flat timing, level margins with the worst functional paths, memory paths (every live pin timed,
  margin from the grade's period), TopMetal2 spacing, clock slew, utilization, IR share, cell
  growth by cause with spares apart (the derivative's against the base top), spare reach and
  share, and the power breakdown.

Open (each failing own check has a row in tb/pending):

- Acamar-DLS-2K at 150 MHz misses the crosstalk bound: -0.375 ns flat at 92 endpoints, -0.336 ns
  at 78 with the switching windows, on the paths from the held read word's valid register through
  the expansion's event count to the crossbar's level, lane and place registers (37 stages). Three
  attempts missed it (runs/crosstalk.rst); the fix proposed is a register between the event count
  and the crossbar's accept, in the RTL. At 140 MHz it keeps +0.101 ns.
- Acamar-DLS-2K at 150 MHz misses two own checks that release 1.7 met, both from the repair: the
  read data of synapse memory 0 keeps 0.315 ns at slow against the 0.333 ns margin (its clock
  offset reached 1.157 ns against the aim of 1.2 ns, since the ECO stage now moves the memory clock
  taps on the extraction with the coupling bound), and the 240 spares are 1.38% of 17,392 placed
  cells against 1.5% (the plan allows for a growth of a tenth after placement, and the repair grew
  the top by about a quarter). Proposed: align the memory taps on the extraction that sign-off
  reads, and plan the derivative's spares at about 2.2% of the placed cells. Both hold at 140 MHz
  and in Acamar-DLS.
- One data net of the partition, `u_bank_2.p2_weight_q[10]` (a register output with 65 loads, 62%
  of its capacitance coupled), reaches 1.074 of its noise margin and is shown harmless in `func`
  and `shift` but not in `bist`, where its receivers have no required time; the check cannot show
  the fenced accumulate path harmless, so it stays a failure at both grades.
- The memories' noise margins are assumed (30% of the supply), since the kit has no transistor
  netlist of them; coupling across a partition's edge is in neither level's extraction; a factor of
  2 does not bound every waveform (doc/crosstalk.rst).
- Port paths at the block's outputs: the layout and the flat timing read them below sign-off by
  more than the 20 ps asked for. Each counts from a register at the mean clock arrival, and the
  flow's pick and sign-off's differ in how much clock tree they share with the port registers,
  which sets the clock reconvergence credit. Acamar-DLS at 150 MHz (`make port-agreement` on
  copies of so-c4aa16d's layouts and extraction): setup at slow up to 0.247 ns below sign-off at
  the top (`dr_data[429]`) and 0.140 ns in the partition (`scan_out[4]`), hold at fast up to
  0.122 ns (`dr_data[455]`). Acamar-DLS-2K at 150 MHz (the same, `TOP=acamar_dls_2k`): setup at
  slow up to 0.168 ns below sign-off (`scan_out[4]`), hold at fast up to 0.078 ns (`dr_data[87]`).
- Acamar-DLS-2K's synapse memory read takes up to 7.07 ns with the late derate, longer than the
  150 MHz period; it meets its margin only through the memory clock offset of about 1.2 ns. The
  macro's view gives no minimum cycle time (only a 0.4 ns pulse width, which sign-off checks), so
  nothing beyond the view's timing arcs was checked (design review K2).
- Acamar-DLS-2K has less routing margin than the base block beside its synapse memories: the
  placement stage's global route, which holds back more capacity than the routing stage, leaves
  edges short of tracks there (785 in the routed trial), while the routing stage has none and the
  detailed route is clean (runs/closure-2k.rst).
- Acamar-DLS-2K's held read word is not in the protocol models (doc/models.rst), and the testbench
  cannot see at the ports whether a configuration write actually waited on a feedback update in
  its stalled-crossbar rounds; RTL assertions hold the interlock (doc/testplan.rst).
- Stuck-at test coverage is below 98% (95.381% for Acamar-DLS, 95.330% for Acamar-DLS-2K in
  so-c4aa16d). The largest causes are the memory shadow (22,225 faults of Acamar-DLS: the SRAMs' own
  pins, their BIST ports, the hold and repair buffers ahead of their inputs and the logic that only
  feeds them), the registers that capture an SRAM output (2,053 possibly detected) and the clock
  gates' test enable stuck at 0 (313, which only the chain test can see). runs/atpg.rst proposes what would
  recover each, with no change to the design: a generator that models the SRAMs over two capture
  cycles, credit for the faults that the memory BIST exercises, and a fault simulation of the chain
  test.
- Transition faults are not modelled, so transition coverage is not measured; the at-speed
  capture is timed, not tested. The `capture` mode is timed at 150 MHz only (the 140 MHz part has
  0.476 ns more period), and the partition's `capture` mode is timed only within the flat top.
- The parallel load reads each cell where the next shift takes it, so a stuck Q is seen only through
  the serial run or the cells it feeds; the lockup timing faults are checked for their logic, not
  their hold margin.
- The reset test cannot show the reset value of a cell ahead of a lockup latch or at the end of a
  chain, since the latch holds its value from before the pulse; those cells' reset faults are left
  to the capture patterns or stay undetected.
- `rst_n` is held high by case analysis in `shift` rather than timed (doc/scan_chains.rst says why
  chip test must hold it high at every clock edge).
- The placed partition's proof in CI lets logic that cancels before a clear pass, a weaker claim
  (tools/README.rst).
- The partition's memory clock branches end 0.315 to 0.407 ns ahead of their registers at slow, up
  to 0.107 ns over the tree's 0.3 ns aim (the base top's 0.273 to 0.305 ns); the memory path
  margins hold at both grades.
- Known surviving mutants are listed with their reasons in doc/testplan.rst.
- The metal-only ECO stage repairs no hold. Its test patch carries its own delay gates on the
  shadow register's data, and the reroute moves neighbouring wires: on the first 150 MHz layout it
  took an untouched scan path's hold from 0.030 to 0.008 ns (0.038 ns after the ECO on the
  release layout). A real patch must be timed at the fast corner before it is taken.
- Release 1.4's derivation of a gate-level patch from changed RTL (scripts/eco_patch.py and its
  stages) went out of the tree with the patch it served; a functional ECO of either top would start
  from those scripts at commit 50bdaa7.

## Using it

The test command, which CI runs:

```
make ci
```

It needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools
named in tools/README.rst, OpenROAD, Verilator, KLayout, ngspice (for the noise margins) and the IHP
SG13G2 PDK in `$PDK_ROOT`. The
pattern generator also needs g++ and Python's venv module: `make atpg` installs the pinned packages
of scripts/atpg/requirements.txt (numpy and python-sat) from PyPI into build/atpg/venv. Make
`build/` a link to a folder with room, or let make create it.

| Target | Result |
|---|---|
| `make synth` | netlists of the partition and both tops in build/synth/ |
| `make flow` | the partition and both tops to GDS in build/flow/, with the partition's views, closed at 150 MHz |
| `make signoff` | everything from a clean checkout: the partition and both tops, their sign-off at 150 MHz and at 140 MHz (six configurations), the own checks of both tops at 150 MHz (with the at-speed capture timing), those that depend on the period again at 140 MHz (`make check-grade SPEED_GRADE=140`), crosstalk delay, noise and electromigration of both tops at both grades with their bad cases, the proof of the metal-only ECO stage, and `make atpg` |
| `make check-crosstalk` | after `make signoff`: each level alone and flat with the coupling bound, refined by switching windows where it fails, for the top that `TOP` names at `SPEED_GRADE` (run it with `-j 4`); `make check-crosstalk-cases` for its bad inputs |
| `make check-noise` | after `make signoff`: the glitch bound of every net against its inputs' noise margins, from `make noise-margins` (ngspice on the kit's cell netlists); `make check-noise-case` |
| `make check-em` | after `make signoff`: current density of every supply segment and via at the workload and at the activity bound, and the signal nets' RMS screen; `make check-em-case` |
| `make atpg` | after `make flow`: both products' stuck-at patterns in build/atpg/TOP/ (model, patterns.stil, fault_classes.txt, report.txt, summary.json), their coverage without ports, their validation on the final netlists, and the validation's bad case |
| `make check-capture-timing` | after `make signoff`: the capture cycle in test mode at the grade's period, flat across both levels, for the top that `TOP` names |
| `make handoff` | after `make signoff`: both products in build/handoff/, a folder for each top (`acamar_dls/`, `acamar_dls_2k/`) and one for the shared partition (`dls_ring/`): GDS, netlists, DEF, LEF, Liberty at three corners, SPEF, SDC by speed grade, mode and corner (LEVEL_GRADE_MODE_CORNER.sdc), budgets, pin order, scan chains, integration and BIST notes, each top's stuck-at patterns (TOP_stuck_at.stil), fault classes and coverage report with the test pattern notes, with MANIFEST |
| `make cell-growth` | after `make flow`: placed cells of both levels by stage, and the growth from synthesis by cause |
| `make power-breakdown` | after `make signoff`: workload power of both levels by group, by unit and by register array |
| `make power-copies` | after `make signoff`: sign-off's power check of each partition copy on the workload of the top that `TOP` names, and the block as the top plus the four, at the grade that `SPEED_GRADE` names (150 by default) |
| `make spare-reach` | after `make flow`: the spare clusters of both levels, their ties, their reach to every register and their share of the placed cells |
| `make eco-proof` | after `make flow`: the metal-only ECO stage on a copy of the routed partition with the test patch, its sign-off at 150 MHz, and the patch that must stop it |
| `make eco-metal` | a metal-only ECO of a routed level by a gate-level patch (specification, Spare cells and metal-only ECOs) |
| `make port-agreement` | after `make signoff`: port paths in the layout's and the flat session against the sign-off of the grade, for the top that `TOP` names |
| `make model` | the protocol models (needs rumur) |
| `python3 tb/run_bench.py` | the testbench's runs in Verilator (twelve at the top, thirteen for the partition with `--design designs/dls_ring.json`) |
| `make ci` | the CI checks |

The own checks take the top that `TOP` names, Acamar-DLS by default. `TOP=acamar_dls_2k` runs them
on Acamar-DLS-2K (for example `make check-netlists TOP=acamar_dls_2k`), with their results in
build/checks/acamar_dls_2k/ instead of build/checks/. The partition is the same in both tops, so
its own checks (the partition's scan shift, its utilization, IR share, level timing, cell growth and
spares) run with the base top only, unless you add `CHECK_PARTITION=1`. The derivative's cell
growth is compared with the base top's, read from the same build.


## Rebuilding earlier releases

To rebuild release 1.7, check out commit cc29797 (the sources, scripts and records of 014bb48's
release), link `build/` to an empty folder, and run `make signoff SIGNOFF_ARGS=--record` and then
`make handoff`. The SHA-256 of each hand-off file is in runs/release-1.7.rst. Release 1.8's flow
repairs against the coupling bound and its RTL registers the partitions' BIST results, so it
reproduces none of release 1.7's layouts.

To rebuild release 1.6, check out commit c85ab80 (the sources and scripts of ed595d9 with the
release's records), link `build/` to an empty folder, and run `make signoff SIGNOFF_ARGS=--record`
and then `make handoff`. The SHA-256 of each hand-off file of the release run is in
runs/release-1.6.rst; release 1.7 reproduces every netlist, layout, view and constraint file of it.

To rebuild release 1.5, check out commit 72c5794 (the layout scripts, RTL and checks of eb3b0a5,
with the hand-off scripts of 7790707 and the release's records), link `build/` to an empty folder,
and run `make signoff SIGNOFF_ARGS=--record` and then `make handoff`. The SHA-256 of each hand-off
file of the release run is in runs/release-1.5.rst; the base block of release 1.6 reproduces its
netlists, DEF and GDS byte for byte.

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
| tb/ | testbench, SRAM models with fault injection, and the list of open items (tb/pending) |
| model/ | protocol models and reference model |
| constraints/ | SDC by level, mode and speed grade, partition budgets |
| flow/ | layout scripts, one per stage |
| tools/ | tool command lines, synthesis script, tool versions |
| designs/ | design descriptions of the partition and the derivative, and of each 150 MHz configuration (design.json is the base top's at 140 MHz) |
| signoff/ | sign-off configurations of the partition and both tops at both grades, the locked limits' copies, the ECO proof's configuration |
| doc/ | specification, interface, integration notes, pin order, scan chains, test patterns, design review, test plan, models |
| runs/ | run table and run records |
| scripts/ | own checks, hand-off writers, the pattern generator and its validation (scripts/atpg/, atpg_validate.py), and CI |
| tests/ | cases for the own checks and the pattern generator, the netlist simulation harnesses, and the BIST sequence |
