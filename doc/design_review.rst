Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases
through it. Each row gives the failing case, its severity, the fix that the specification now
carries, and the test or run that covers it. Rows R1 to R10 come from the first review of the plan,
rows S1 to S5 from a second review, rows D1 to D5 from work on the design, rows P1 and P2 from
a review of the clock gating that release 1.2 adds to holding registers, rows E1 to E16 from a
review of the release 1.4 ECO plan (ECO plan: STATUS.invalid_key), which was given only the
specification and that plan, and rows C1 to C12 from a review of the 150 MHz closure plan (Timing
closure at 150 MHz), which was given only the specification, the grade's limits, the plan and the
trial's path reports, and rows K1 to K9 from a review of the Acamar-DLS-2K plan (specification,
Acamar-DLS-2K), which was given only the specification, the interface and the derivative's limits
at both grades.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An uncontended event takes the queue bypass and never occupies an entry, so no credit comes
       back. After 16 such events the bank has no credit and expansion stalls for good.
     - serious
     - Every event that enters a bank's read-modify-write pipeline returns one credit, from the
       queue or the bypass.
     - testbench run with more than 24 uncontended events to one bank, then more traffic to it;
       the message model's deadlock check
   * - R2
     - BIST starts while a long row is in expansion and events sit in the queues. The macros
       forbid access around a ``BIST_EN`` change, drains send march data, and stale forwarding
       registers add to old sums afterwards.
     - serious
     - BIST starts only when spikes, memory accesses, feedback and ticks are held, expansion is
       idle and every credit has returned. ``MEN`` and ``BIST_MEN`` are low for one cycle on each
       side of each ``BIST_EN`` change, and the forwarding registers are invalidated.
     - testbench run that starts BIST in mid-traffic and checks the drains after it; netlist BIST
       simulation
   * - R3
     - A spike arrives after power-up before its key table entry is written. The entry holds
       power-up data and may be valid, so random events are accumulated and drained.
     - serious
     - A reset loses the configuration. The key table is written invalid in the same 256-cycle
       clear as the accumulators.
     - testbench run with random memory contents that sends spikes before any configuration and
       expects empty drains
   * - R4
     - The bank's clock gate stops ``A_CLK`` during BIST while ``A_BIST_CLK`` runs. The Liberty
       times read data only from ``A_CLK``.
     - serious
     - ``CLK`` and ``BIST_CLK`` of each macro share one gated branch, enabled while the engine
       runs.
     - timing in the ``bist`` mode at both levels; netlist BIST simulation
   * - R5
     - Drain port buffers in the east margin sit on Metal1 rails that no TopMetal1 strap crosses.
     - serious
     - A TopMetal1 strap runs along the east margin, joined to the TopMetal2 straps. Channels
       between partitions hold wires only.
     - the flow's check for unconnected supplies; grid and IR at the top
   * - R6
     - A tick arrives while a 64-synapse row is in expansion, and the row is split between two
       timesteps at a point that depends on stalls.
     - minor
     - A tick takes effect between rows. Superseded by S2, which orders ticks with packets.
     - testbench run with ticks during long rows
   * - R7
     - One partition drains at once while another still applies events before its marker. A
       neuron core that samples all lanes on one valid loses a lane.
     - minor
     - Each lane drains under its own ``dr_valid[p]`` and ``dr_word``. A slot is complete when
       every lane has sent 16 words.
     - the interface specification; the testbench's drain monitor, one per lane
   * - R8
     - With ``test_mode`` bypassing the synchronizer, reset release reaches every flip-flop
       untimed, and a partition reset register in a chain would clear the partition in mid-shift.
     - minor
     - In ``shift`` the reset is held inactive by case analysis. ``test_mode`` bypasses the
       partition's reset register too, and neither reset register is in a chain.
     - scan shift simulation through every chain; timing in every mode
   * - R9
     - The partition as first drawn leaves too little area to start at 56%.
     - minor
     - The partition is about 1,280 by 790 um, halos are 10 um on the sides without pins, and the
       outline is set from the first synthesis.
     - the utilization check at placement
   * - R10
     - The reason for the early macro clock was stated backwards.
     - minor
     - An early macro clock costs setup on the paths into the macro and adds slack to the read
       data.
     - timing of macro paths at both corners; the macro path check
   * - S1
     - Two or three ticks are pending when BIST ends and leave in consecutive cycles. Markers use
       no credit and no port reports the end of a drain, so a second marker can arrive during the
       first drain with no storage for it, and the top cannot see that drains have ended before it
       starts BIST.
     - serious
     - A tick marker takes one credit of each bank of its partition and the bank returns it once
       the drain has written its last clear. Markers always find an entry, and credits at home mean
       that no drain is running.
     - testbench run with ticks pending across BIST; the message model
   * - S2
     - A spike is accepted behind a long row, then a tick arrives. The plan holds the tick only
       until the current row has left, so the later spike's slot depends on the earlier row's
       length and on bank contention.
     - serious
     - A tick is ordered with packets at the input register. It takes effect after every packet
       accepted before it, and a packet accepted on the same edge comes first.
     - testbench run with a 400-synapse row, a spike with delay 1 and a tick behind it
   * - S3
     - Memory writes sent right behind the BIST start write are accepted and then erased by the
       march, or ignored because the macro is on its BIST pins.
     - serious
     - From the start write until ``bist_done``, spikes and memory accesses are held at the input
       in link order. Register accesses go on.
     - testbench run with a key table write right behind the BIST start write
   * - S4
     - A synapse memory write follows a long-row spike to a word that the row has not read yet.
       The plan gives the arbiter no order rule.
     - minor
     - A synapse memory access waits until the rows of all earlier spikes have been read, and
       later rows wait for it.
     - testbench run with a weight write behind a long row and a second spike after it
   * - S5
     - The march writes from a pattern bit and its complement, so it leaves 0x5555 or 0xAAAA in
       every word, not zero. Accumulators and key table valid bits are then wrong after BIST.
     - serious
     - After the march, the key table and the banks are cleared through their functional ports,
       as after reset. The synapse memories must be written again.
     - testbench BIST run, which reads the key table and drains after BIST
   * - D1
     - From a start of zeros, the bank's clock gate is enabled only by registers behind it. The
       synchronized reset net never falls, so those registers never take their reset values, the
       banks never clear and no credit returns. The block is never ready.
     - serious
     - The bank and march clock gates also run while the reset is asserted.
     - all twelve testbench runs in Verilator from zero and random starts (runs/bench-zero-start.rst)
   * - D2
     - The top strip at 300 um leaves about 150 um beside the turned memories for the link logic,
       expansion, crossbar and spine. Global route overflowed by 1,335 to 6,623 tracks.
     - serious
     - The strip is 360 um wide and the die about 1,550 um.
     - global route of the top (runs/top-strip-width.rst)
   * - D3
     - A falling-edge lockup latch at a partition chain's exit launches ``scan_out`` after the
       falling edge, which the 3.0 ns output budget cannot take in ``func``.
     - minor
     - Each partition chain opens with an active-high lockup latch instead, and ``scan_out`` leaves
       from a flip-flop.
     - the floorplan check's lockup items; timing of ``scan_out`` in every mode
   * - D4
     - A tick that arrives after a BIST start write takes effect before the start write has left
       the input register, and BIST then waits for a timestep that has passed (protocol model,
       first full run).
     - serious
     - A tick waits for a BIST start write ordered ahead of it, as it waits for a spike.
     - the message model's fault 11; a testbench run with a tick on the edge of a BIST start write
   * - D5
     - With the top segment first in each top chain, every partition's ``scan_in`` is driven by a
       top flip-flop in the layout but by the top's port or the previous partition in the RTL, so
       sign-off's equivalence checks fail on 32 partition inputs.
     - minor
     - Top chain k runs through the partitions first and then through top segment k, which opens
       with its own lockup latch. The top's ``scan_in`` setup is left to ``shift``, since in the
       functional modes it reaches only a lockup latch.
     - sign-off's equiv and rtl checks at the top; the scan shift simulation
   * - P1
     - Gating the event queues, the partition drain register and the crossbar buffers removes
       their hold multiplexers. At a queue depth of 13 the partition's starting utilization falls
       from 56.00% to 52.07% in the frozen outline, under the specification's 56%.
     - moderate
     - ``EVENT_QUEUE_DEPTH`` is raised to 15, inside the accepted 8 to 24: at 16 the partition
       started at 58.66%, over the floorplan check's 1% tolerance, and at 15 it starts at 56.34%.
     - the floorplan check's utilization item in CI
   * - P2
     - The top's drain registers load only while their partition's ``dr_valid`` is high. Before a
       partition's first drain, and after scan shift, ``dr_data`` then shows a value that differs
       from what a register loading every cycle would show.
     - minor
     - The interface states that ``dr_word`` and ``dr_data`` hold the last drained word while
       ``dr_valid`` is low, are undefined before the first drain, and are read only with
       ``dr_valid``. The values are unchanged wherever ``dr_valid`` is high.
     - testbench drain checks, which compare every word taken with ``dr_valid``

Release 1.4 ECO plan
--------------------

The plan named the change, the new register's clock, reset and scan, the key table read path and
the timing; the review worked cases through it before the patch was written. Where a row's fix
names a run, the figure is in runs/eco-1.4.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan ORs ``(address == 0x01) & invalid_key_q`` into the D pin of the return register's
       bit 14. That register holds every read response: with the bit set, a key table read at
       address 0x01 would return bit 14 set, and a response held while ``rtout_ready`` is low
       could change.
     - serious
     - The RTL puts the bit into the register block's read data, behind the STATUS read select;
       the patch is derived from the resynthesised netlist, which gives the return register the
       next state ``old | (STATUS read load & invalid_key_q)`` and keeps its hold path. Every
       next state the patch changes is proved equal to the resynthesised netlist's.
     - the ECO's equivalence with the resynthesised netlist (sign-off equiv); testbench run
       ``invalid_key``: key table read at 0x01 with the bit set, STATUS response held under
       ``rtout_ready`` low
   * - E2
     - The plan's gate list needs two NAND2 and two inverters where a top cluster holds one of
       each, and assumes nets for ``!status_write`` and the STATUS read select.
     - moderate
     - The derivation names the nets it taps (``_09322_`` for the decoded STATUS write, the
       STATUS read select) and the patch lists each with its loads and layers; the stage maps
       each gate to the nearest free spare and reports its distance.
     - runs/eco-1.4.rst (spares by cluster, wire lengths)
   * - E3
     - New loads on ``kt_q[18]``, ``kt_valid_q`` and ``in_q[14]`` slow paths into the memories
       and the register block's clock gate enable.
     - moderate
     - Among equal nets the derivation taps the one with the lightest load that feeds no macro pin
       and no clock gate, with room under the fanout limit. The memory path check runs on the
       ECO's layout with the limit of 0.357 ns.
     - make eco-checks (memory paths, flat timing), before and after in runs/eco-1.4.rst
   * - E4
     - The new register's Q drives the next flip-flop's scan input from another clock leaf: hold
       in shift at the fast corner, where the top's worst scan hold is 0.039 ns.
     - moderate
     - The register joins a chain beside a flip-flop on the free-running tree nearest the new
       logic, takes the nearest free-running leaf with room, and drives the next scan input
       through a spare buffer.
     - ECO sign-off slack in shift at the fast corner; flat timing; scan shift simulation
   * - E5
     - The ECO's flip-flop is a spare named ``spare_N_dfrbp_0``, not ``u_config.invalid_key_q``.
     - moderate
     - The sign-off equivalence matches registers by function; the patch's gate name is
       recorded against the spare that carries it.
     - sign-off equiv and rtl of signoff/acamar_dls_eco.toml
   * - E6
     - The bit is not in link order, so a testbench model in link order cannot predict it in the
       existing runs that spike on unwritten keys.
     - moderate
     - The testbench predicts bit 14 where the interface determines it and bounds it elsewhere;
       every existing run is rerun on the patched RTL.
     - all runs of eco/design.json
   * - E7
     - The plan said the bit is set three edges after the spike enters the key table; it is set
       on the edge at which expansion takes the entry. A spike ahead of a clearing write can set
       the bit after the write.
     - moderate
     - The interface states the edge, the cycle counts without contention, the key table read
       that orders the bit, and both cases in "Where requests meet".
     - testbench run ``invalid_key`` (timing and barrier checks)
   * - E8
     - A signature match can pick a spare's or a wrong net that agrees on random inputs.
     - moderate
     - Spare nets and constants are never tapped, and every tapped net, every unchanged register
       and every new next state is proved with an SMT solver; counterexamples join the samples.
     - make eco-gate-patch (proof rounds in its log); sign-off equiv
   * - E9
     - No test of BIST or the clear after reset with the bit, of key table reads or dropped spikes
       on invalid entries, of back-to-back invalid spikes, or of an invalid spike behind a long
       row.
     - moderate
     - The new run covers each.
     - testbench run ``invalid_key``
   * - E10
     - Chain 6 gains a multiplexer and a plain flip-flop; a shift simulation does not cover capture.
     - moderate
     - The scan shift simulation traces and shifts every chain of the ECO netlist with the new
       element. The project has no ATPG; at-speed capture stays untimed, as for release 1.3.
     - make eco-checks (scan shift); open item in the README
   * - E11
     - The spare check fails on the ECO's DEF (used spares have loads and sit on scan nets).
     - minor
     - ``spare_reach.py --eco`` lists used spares by cluster, checks the free ones as before and
       gives each function's free reach.
     - make eco-spare-reach
   * - E12
     - The plan's timing claims leave out stages and give no baseline.
     - minor
     - Slack before and after from the sign-off runs of both configurations.
     - runs/eco-1.4.rst
   * - E13
     - "The macro read path into ``kt_q`` must not change" fails on a harmless change of a few ps
       if a leaf near it takes a load.
     - minor
     - The aim is the specification's 0.357 ns margin; the figures before and after are given.
     - make eco-checks (memory paths)
   * - E14
     - The specification clocks a spare register that joins a gated group from behind the same
       gate; the new register is on the free-running clock.
     - minor
     - The new register joins no gated group: the RTL writes it on the free-running clock, since
       the register block's gate does not open for a spike. The patch names the leaf.
     - ECO plan; sign-off clocks
   * - E15
     - Changed masks and metal fill are undecided.
     - minor
     - The ECO's global routes stay below Metal4, wires of existing nets are extended, and
       scripts/eco_masks.py lists the layers that differ; the layout has no metal fill.
       ``[frozen] layers`` names the untouched ones.
     - sign-off frozen; runs/release-1.4.rst
   * - E16
     - The RTL of release 1.4 exists only as a patch, and software cannot tell release 1.3 from 1.4.
     - minor
     - The README states that release 1.4's RTL is rtl/ with eco/invalid_key.patch applied (make
       eco-source writes it to build/eco/src). Software tells the releases apart by a spike on an
       unwritten key: release 1.3 reads 0 in bit 14 after it.
     - README; testbench run ``invalid_key``

150 MHz closure plan
--------------------

The plan took the trial's worst paths by class, at global route and after routing, and gave each a
cause and a fix. The review recomputed its figures from the trial's reports. Where a row names
the release run, its figures are in runs/closure-1.5.rst and runs/release-1.5.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan said the grade uses the layout of the 140 MHz part, but the trial is a new layout.
       On release 1.4's layout the expected figures fail: ``A_MEN`` 0.046 ns and the ``syn_q``
       read 0.155 ns under the 0.333 ns margin, ``level_q`` -0.238 ns, ``rst_n`` -0.411 ns.
     - serious
     - Release 1.5 is a new layout, closed at 150 MHz and signed off again at 140 MHz with the
       0.357 ns margin; release 1.4's layout is not a 150 MHz part. The plan says so.
     - make signoff: four configurations, and the memory path check and flat and level timing
       at each grade
   * - C2
     - The plan held the cells against 82,607, which is release 1.1's count; release 1.4 placed
       79,913 without spares and 81,739 with them. Hold repair placed 317 cells a partition
       against 290.
     - moderate
     - The plan gives all three references and the trial's count with spares, and the release
       record counts the growth by cause.
     - make cell-growth on the release run
   * - C3
     - The ``rst_n`` figures mixed a recovery slack into a bank register with the failing clock-gate
       path, gave the view's arc as 1.8 ns where the report implies 2.58 ns, and the fallback of a
       synchronizer for each partition helps only beside the pin.
     - moderate
     - The plan gives the routed arrival at each partition pin (3.67 to 5.21 ns after the clock
       source), the worst path through each pin and the march clock gates' slack (0.756 ns), the
       arc as 2.58 ns from the ideal edge, why the arc is timed at all, and the fallback's
       placement.
     - flat timing; level timing of the partition (its clock gates)
   * - C4
     - The trial's memory clock offsets lie outside the specification's tables (``u_sram_1``
       0.199 ns at slow), and the read slack of ``u_sram_1`` is set by one bit's wire, not by the
       macro.
     - moderate
     - The plan names the worst bit and its cause; the specification's offset tables are written
       again from the release run.
     - memory path check at both grades; the flow's offset report
   * - C5
     - Thin margins rest on one layout: hold 0.030 ns fast, memory input hold 0.058 ns, the
       accumulate loop 0.167 ns; release 1.3 to 1.5 moved memory hold by 0.085 ns.
     - moderate
     - The flow gives the same layout for the same inputs and thread count; the release run uses
       four threads where the trial used eight, and every figure is read again on it, with the
       two layouts compared in the release record.
     - make signoff from a clean checkout; runs/closure-1.5.rst
   * - C6
     - The plan had no power figure at 150 MHz; at the minimum of 3.0 events a cycle, 160 pJ an
       event allows only 72.0 mW.
     - moderate
     - The trial's power at 150 MHz (10.09 mW a partition, 23.87 mW for the top's own cells,
       about 64.2 mW and 124 pJ an event at 3.446 events a cycle) is in the plan; sign-off's
       goals judge the release.
     - sign-off power and goals of both grades; make power-copies at both grades
   * - C7
     - The flow's final reports cover one mode; sign-off in ``shift`` and ``bist`` at each level
       was not shown.
     - moderate
     - The plan cites sign-off's slack check at each level, which covers ``func``, ``shift`` and
       ``bist`` at slow and fast (57 and 66 items).
     - sign-off slack of all four configurations
   * - C8
     - "0 ns of borrowing" at the lockup latch misreads its 0.000 ns slack: the latch borrows.
     - minor
     - The plan gives the borrowing left (0.927 ns in the partition, 2.014 ns at the top).
     - level timing (lockup latches)
   * - C9
     - ``scan_en`` is missing from the budget table.
     - minor
     - Added, with its 8.08 ns over two cycles in the layout mode.
     - constraints (layout mode multicycle); sign-off in ``shift``
   * - C10
     - ``lane_q`` into ``u_bist_ctrl.state_q`` (0.186 ns at global route) is a class the plan left
       out.
     - minor
     - Added: 0.579 ns after routing.
     - flat timing
   * - C11
     - The skid register fallback would put its multiplexers on the ``syn_q`` paths into the
       crossbar (0.383 ns), and the top's utilization had no source.
     - minor
     - The plan says both.
     - not built
   * - C12
     - The BIST compare spends 1.19 ns on one heavily loaded ``syn_q`` bit and small buffers, so
       it may move between layouts; the ``A_MEN`` path has 18 cells, not 14; release 1.4's
       expected ``A_MEN`` is 0.046 ns, not 0.042.
     - minor
     - Corrected in the plan; the BIST compare is read again on the release run.
     - flat timing on the release run
   * - K1
     - The plan's read anchor left out 0.137 ns of clock reconvergence credit, which shrinks as the
       memory's branch leaves the tree higher up; at the aim of 1.05 ns the read kept about
       0.31 ns, under 0.333 ns. Loading two registers straight from each read data pin adds load
       and delay to the read.
     - moderate
     - The anchor names the credit; the aim is 1.25 ns, calibrated in the trial against the memory
       path check. ``syn_q`` stays the only load of each read data pin, and the held word register
       loads from ``syn_q``.
     - memory path check of the derivative at both grades; trial offsets
   * - K2
     - The 512x64's read (up to 7.07 ns derated) outlasts the 150 MHz period, and the plan checked
       no minimum period or pulse width of the macro.
     - moderate
     - The plan states what the view gives: a 0.4 ns minimum pulse width on ``A_CLK`` and no
       minimum period, both judged by sign-off's pulse width and period checks. No view gives a
       cycle time to check beyond that (open, see the README).
     - sign-off timing of the derivative (pulse width, period)
   * - K3
     - The plan said the partitions' engines "wait", but released partitions end their march and
       clear on their own; if the top did not wait for the synapse engines, held traffic would
       resume about 2,000 cycles into their march, and stuck-at faults, all found by cycle 2,558,
       would not show it. The BIST total is about 5,395 cycles, not 5,651.
     - serious (plan); the RTL already waits for all seven engines
     - The plan says that the controller ends only when all seven engines have reported and
       corrects the total. The test injects a fault that only the late March C- elements find.
     - testbench run ``bist_upper`` on the derivative; netlist BIST cycle count
   * - K4
     - The 149 um column is narrower than the 161 um column that overflowed, and the plan's first
       fallback spread cells into a full-width strip beside partitions 1 and 2 that does not
       exist: the stack fills the strip there.
     - serious
     - Two arrangements were tried to global route and to the routed layout (the base order,
       and synapse memory 0, key table, synapse memory 1, with the key table's 221 um column at
       the die's middle); the density-cap fallback is dropped. Both routed with no edge short of
       tracks with the derivative's RTL, and the base order was kept because only there did both
       synapse memories' input and read margins close (runs/closure-2k.rst).
     - floorplan trial of the derivative (runs/closure-2k.rst)
   * - K5
     - With two read words queued, a configuration write might land between a feedback read of a
       word and its write-back while the crossbar stalls, and be lost.
     - moderate
     - The plan states the interlock: the feedback unit is busy from its read's grant until its
       write-back's grant, and a configuration write waits while it is busy, wherever the word
       waits. An RTL assertion holds it.
     - RTL assertion; testbench run with the crossbar stalled and a write to the same word
   * - K6
     - The queue's multiplexer select drives about 140 multiplexers along 1,609 um of pin edge;
       its buffer tree alone could take the 0.32 ns left on the paths into the crossbar, and the
       plan did not say which clock moves for the offset.
     - moderate
     - Eight registered copies of the select, each placed with its 16 bits; the offset moves the
       memory's branch and the read word registers keep theirs.
     - sign-off timing of the derivative (paths into the crossbar)
   * - K7
     - ``fb_synapse[10]`` is a new pin while the limits speak of the same ports, and the interface
       still describes only the base block; a derivative with ``fb_synapse[10]`` tied low sends
       the feedback of synapse 1,500 to synapse 476.
     - minor
     - The interface gives each field that differs by product. The limits' "same ports" means the
       base top's port budgets, which cover ``fb_synapse[10]`` through ``fb_*``.
     - interface; sign-off ports check of the derivative
   * - K8
     - Software cannot tell the products apart, and bits that were free in the base block gain a
       meaning in the derivative (a base entry tagged in bit 19 moves its row by 256 words).
     - minor
     - Register 0x04 ``PRODUCT`` reads 1 on the derivative and 0 on the base block, as every unused
       address already does; the interface says which bits change meaning.
     - testbench reads of 0x04 in both products; base netlist equal to release 1.5's
   * - K9
     - Figures: the 256x64 read range, which clock is late (``syn_q``'s runs ahead of the mean),
       the strip's width, the power figures' units, the BIST total and the cell estimate (synthesis
       cells without the held word's control, not placed cells).
     - minor
     - Corrected in the plan.
     - make cell-growth and the netlist BIST cycle count on the derivative
