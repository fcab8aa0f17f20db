ECO of release 1.4: STATUS.invalid_key
======================================

Release 1.4 adds ``STATUS[14]`` ``invalid_key`` to the release 1.3 top (``so-b6f920a``) by a
metal-only ECO on its spare cells (ECO plan: STATUS.invalid_key; specification, section Release 1.4).
This record gives the patch, the spares and nets it uses, the masks it changes, the frozen figures
and the timing before and after, and what failed on the way. The figures are from the clean run
``so-3cd1510`` (runs/release-1.4.rst) unless a line names another run; the trial runs on the
incremental build ``b14`` of the same sources gave the same patch, spares and nets.

Source patch
------------

eco/invalid_key.patch changes five files of a copy of release 1.3's sources (``make eco-source``):
rtl/dls_config.sv (the register ``invalid_key_q`` on the free-running clock, set by
``invalid_key``, cleared by a ``STATUS`` write with bit 14 and by reset, read in bit 14),
rtl/acamar_dls.sv (``invalid_key = row_valid && !row_entry[18]``), tb/acamar_dls_tb.sv (the run
``invalid_key`` and the model of bit 14), and model/dls_ref.py and model/check_transcript.py (the
reference model's bit 14). Synthesis of the patched top: 10,924 cells against 10,593 for release
1.3's (the whole netlist is synthesised again; only the cone below is used).

Derivation
----------

``make eco-gate-patch`` (scripts/eco_patch.py) on the routed top's netlist and the new netlist:

::

   round 1: 1827 registers proved unchanged, 1 changed on rare inputs
   round 2: 2 next states need more leaves
   round 3 to 6: 1 next states need more leaves
   round 7: every next state proved as a function of its leaves (4544 samples, 448 from proofs)
   target t0: new register u_config.invalid_key_q, 6 leaves: !_09322_, !u_key_table.kt_q[18],
     new register u_config.invalid_key_q, !_07835_, net1031, u_link_in.in_data_q[14]
   target t1: changed register u_link_out.data_q[14], 3 leaves: _08401_,
     new register u_config.invalid_key_q, net2884
   check: base plus patch equals the new netlist on 4096 random samples

The random samples alone saw neither the clear term nor the change of read data bit 14, since
both need a register write or read of address 0x01 (round 1's proof of the unchanged registers
found the second). ``_09322_`` is the routed netlist's decoded ``!status_write``, ``_07835_`` is
``!kt_is_read_q``, ``net1031`` a repair buffer's copy of ``kt_valid_q``, ``_08401_`` the STATUS read
select of the return register and ``net2884`` that register's old next state (a repair buffer's
output).

Gate-level patch
----------------

As the stage read it (build/eco/gate/acamar_dls.patch; the comments list each tapped net's loads
and layers):

::

   gate eco_g0 inv A=new:eco_invalid_key_q_q Y=new:eco__01_
   gate eco_g1 nor2 A=net:net2884 B=new:eco__01_ Y=new:eco__02_
   gate eco_g2 mux2 A0=net:net2884 A1=new:eco__02_ S=net:_08401_ X=new:eco_u_link_out_data_q_14__next
   gate eco_g3 nand2 A=net:net1031 B=net:_07835_ Y=new:eco__03_
   gate eco_g4 inv A=net:u_link_in.in_data_q[14] Y=new:eco__04_
   gate eco_g5 o21ai A1=net:_09322_ A2=new:eco__04_ B1=new:eco_invalid_key_q_q Y=new:eco__05_
   gate eco_g6 o21ai A1=net:u_key_table.kt_q[18] A2=new:eco__03_ B1=new:eco__05_ Y=new:eco_invalid_key_q_next
   # u_config.invalid_key_q: scan chain 6 between u_link_out.target_q[0]$_DFFE_PP_ and
   #   u_link_in.in_data_q[1]$_DFFE_PP_, 9.2 um from the new logic's centre
   gate eco_invalid_key_q_scan mux2 A0=new:eco_invalid_key_q_next A1=pin:u_link_in.in_data_q[1]$_DFFE_PP_/SCD S=net:net4284 X=new:eco_invalid_key_q_d
   gate eco_invalid_key_q dfrbp D=new:eco_invalid_key_q_d CLK=net:clknet_leaf_50_clk RESET_B=pin:u_config.bad_opcode_q$_DFFE_PP0P_/RESET_B Q=new:eco_invalid_key_q_q
   gate eco_invalid_key_q_shift buf A=new:eco_invalid_key_q_q X=new:eco_invalid_key_q_q_shift
   reconnect u_link_in.in_data_q[1]$_DFFE_PP_/SCD new:eco_invalid_key_q_q_shift
   reconnect u_link_out.data_q[14]$_DFFE_PP0P_/D new:eco_u_link_out_data_q_14__next

Every tapped net keeps within the fanout limit of 8 (the most loaded, ``_08401_``, the clock leaf
and the reset net ``net3440``, go from 7 to 8 loads), and only ``u_key_table.kt_q[18]`` has a wire
above Metal3.

Spares
------

.. list-table:: Spares used (make eco-spare-reach)
   :header-rows: 1

   * - Cluster
     - Spares used
     - Gates
   * - 2 (139 to 151 um, 2,466 um)
     - inverter, O21AI, buffer
     - ``eco_g4``, ``eco_g5``, the shift buffer
   * - 14 (216 to 231 um, 2,198 to 2,202 um)
     - NOR2, MUX2
     - ``eco_g1``, ``eco_g2``
   * - 19 (227 to 262 um, 2,312 to 2,319 um)
     - flip-flop, inverter, MUX2, NAND2, O21AI
     - ``eco_invalid_key_q`` (``spare_19_dfrbp_0``), ``eco_g0``, the scan multiplexer, ``eco_g3``,
       ``eco_g6``

Ten spares in three clusters: inverter 2, O21AI 2, MUX2 2, NAND2, NOR2, buffer and flip-flop 1
each. Each gate lies 24 to 109 um from the centre of its pins. Left at the top: A21OI 38, buffer
37, flip-flop 37, NAND2 37, NOR2 37, inverter 36, MUX2 36, O21AI 36, with all 114 ties. Every
register is still within 150 um of a cluster's centre (worst 142.5 um). The reach of the free
spares of one function is now worst for the inverter (311.5 um, from ``u_key_table.kt_q[17]``) and
the O21AI (314.1 um, from ``u_key_table.kt_q[18]``), since clusters 2 and 19 have none left; for
the others 144.0 to 266.8 um.

Nets and masks
--------------

28 nets touched: 11 new, 10 existing signal nets and 7 spare tie nets. The tie nets' wires were
destroyed and routed again; the 10 existing nets kept their wires for the router to extend. The
global routes of the touched nets were held below Metal4. The router also moved two untouched nets
(``_00861_`` and ``net4044``) to make way, so 30 nets have other wires (the frozen check's
``nets_rerouted``). 0 router and 0 antenna violations.

.. list-table:: Layers that differ from the routed top (make eco-masks)
   :header-rows: 1

   * - Layer
     - Shapes changed
     - Nets
   * - Metal1, Via1
     - 109, 81
     - 28, 28
   * - Metal2, Via2
     - 215, 84
     - 30, 28
   * - Metal3, Via3
     - 102, 26
     - 28, 11
   * - Metal4, Via4
     - 38, 12
     - 11, 5
   * - Metal5
     - 8
     - 5
   * - TopVia1, TopMetal1, TopVia2, TopMetal2
     - 0
     - 0

The masks that change are Metal1 to Metal5 and Via1 to Via4; the base layers and TopVia1 to
TopMetal2 do not. The router took Metal4 and Metal5 for some of the new nets although their global
routes stayed below Metal4. The layout has no metal fill.

Frozen figures
--------------

signoff/acamar_dls_eco.toml's frozen check against release 1.3's routed top: base layers, pins,
outline and TopVia1 to TopMetal2 kept: ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0, ``nets_rerouted`` 30.

Timing before and after
-----------------------

Sign-off of the top (worst over modes and corners): setup 0.000 ns as reported (the lockup latches
borrow) before and after; hold 0.038 ns before and after. Flat timing across the patched top and
the four partitions: setup past the latches 0.238 ns, hold 0.035 ns, as for release 1.3. Memory
paths: input setup at least 0.518 ns (``u_expand.u_sram_1.u_macro/A_MEN``; release 1.3: 0.522),
read data 0.631 ns, input hold 0.133 ns, no test logic on any memory path.

.. list-table:: Paths that the ECO touches (make eco-paths, worst over func and bist, each on its own sign-off extraction), in ns
   :header-rows: 1

   * - Paths
     - Setup at slow, release 1.3
     - Setup at slow, release 1.4
     - Hold at fast, release 1.3
     - Hold at fast, release 1.4
   * - key table read data into ``kt_q``
     - 1.244
     - 1.245
     - 1.629
     - 1.629
   * - ``kt_q``, ``kt_valid_q`` and ``kt_is_read_q`` onward
     - 1.251
     - 1.250
     - 0.165
     - 0.146 (into the new register)
   * - into the return register's bit 14
     - 1.421
     - 0.929
     - 0.386
     - 0.388
   * - into the new register
     - -
     - 3.328
     - -
     - 0.146
   * - from the new register
     - -
     - 4.990
     - -
     - 0.319 (the shift path into ``u_link_in.in_data_q[1]``)

In ``shift`` every one of these paths has over 13 ns of setup slack at the 50 MHz test clock and the
same hold slack as above.

What failed on the way
----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - What failed
     - Fix
   * - derivation, first version (random simulation only)
     - the patch left out the clear term of the new register and the change of read data bit 14,
       since random samples never wrote or read register 0x01
     - every tapped net, unchanged register and next state proved with an SMT solver, failed
       proofs' counterexamples added to the samples
   * - derivation, with proofs and net preferences
     - 39 rounds without a proof: each counterexample ruled out one of many nets that agree on
       random samples
     - each counterexample brings 63 variants of itself into the samples: 7 rounds
   * - ECO stage, first patch
     - ODB-0373: the clock leaf search took a spare tie net (it reaches spare flip-flops' clock
       pins)
     - spare tie nets are no leaves
   * - ECO stage, second patch
     - one fanout violation: the scan multiplexer's select on a scan enable net with 8 loads
     - every tapped net, scan enable and clock leaf taken with room under the limit of 8
   * - ECO stage with the detailed router's top layer at Metal3
     - 51,626 violations: the router routes every net with wires above its top layer again
     - only the touched nets' global routes are bounded
   * - testbench run ``invalid_key``, first version
     - two checks failed against the interface's first text: an invalid spike behind one long row
       set the bit while the row expanded, and a ``STATUS`` read behind a synapse read saw it at
       a0+1
     - the interface was wrong and now states when an entry leaves the key table stage and when a
       ``STATUS`` access takes effect; the run checks the stated rule
   * - plan review
     - 16 findings, one serious (the read data term at the return register)
     - Design review, rows E1 to E16

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Build, commit
     - What it decided
   * - eco-1
     - b14, 3af8665
     - first ECO on the routed top: 11 spares, 29 nets, one fanout violation; sign-off of frozen,
       slack, routing, electrical and clocks passed on it (``eco_try``)
   * - eco-2
     - b14, 3af8665
     - equiv, rtl, levels, LVS and DRC of signoff/acamar_dls_eco.toml passed (``eco_try2``); record
       failed until a run with ``--record``
   * - eco-3
     - b14, 38181ce
     - taps with room and low wires, kept wires: 10 spares, 28 nets; every layout, logic and timing
       check of the ECO's configuration passed (``eco_try3``; goals need the bench)
   * - eco-4
     - b14, 3cd1510
     - first whole sign-off of signoff/acamar_dls_eco.toml with the bench: SIGNOFF PASS, 31 checks
       (``eco_full1``)
   * - so-3cd1510
     - clean, 3cd1510
     - release 1.4 (runs/release-1.4.rst)
