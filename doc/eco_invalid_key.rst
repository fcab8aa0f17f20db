ECO plan: STATUS.invalid_key
============================

This plan carries one change of function into the release 1.3 layout of ``acamar_dls`` as a
metal-only ECO: the base layers (every cell and its place, fill included) stay as made, and only
metal and via layers change. The partitions are not touched.

The change
----------

A spike whose key table entry is not valid gives no events and leaves no trace today (Acamar-DLS
interface, Key table entry). A router key that was never written, or an entry written invalid by
the clear after reset or after BIST, therefore drops spikes with no sign to chip software. The
change adds a sticky bit ``STATUS[14]`` ``invalid_key``:

- It is set by a spike that is translated (``spike_en`` high, the key looked up in the key table)
  and whose entry has the valid bit [18] low. An entry with the valid bit high and length 0 is an
  empty row by design and does not set it; nor does a spike dropped because ``spike_en`` is low,
  nor a key table read (opcode 0x3, target 0).
- It is cleared by writing 1 to ``STATUS`` bit 14, as bits 12 and 13 are, and by reset. A spike
  that sets it on the edge of the clearing write leaves it set.
- Release 1.3 reads 0 in bit 14.

The RTL
-------

Where the entry leaves the key table stage for expansion, the stage already knows everything the
condition needs, in registers:

- ``kt_valid_q``: the key table output register ``kt_q`` holds a looked-up word,
- ``kt_is_read_q``: that word answers a key table read, not a spike,
- ``kt_q[18]``: the entry's valid bit.

A spike's word sits in ``kt_q`` from the edge after its macro read until expansion takes it. An
entry that is not valid is taken at once (the row engine treats it as empty), so the word is in
``kt_q`` for exactly one cycle. The set condition is therefore
``kt_valid_q & !kt_is_read_q & !kt_q[18]``, a function of three register outputs, true in one cycle
per invalid spike. Spikes dropped with ``spike_en`` low never reach the key table. A key table read
has ``kt_is_read_q`` high. The key table clear and BIST put no word in ``kt_q`` with ``kt_valid_q``
high.

The new register ``invalid_key_q`` of ``dls_config`` takes, on every edge of the free-running
clock:

    next = set | (invalid_key_q & !(status_write & in_data[14]))

with ``status_write`` the decoded register write to address 0x01 that already clears bits 12 and
13, and an asynchronous clear from the reset that clears the other ``STATUS`` bits. Set wins over
the clearing write on one edge. ``STATUS`` reads return it in bit 14: the read data's bit 14 gains
the term ``(address == 0x01) & invalid_key_q``.

The other sticky bits are clocked through the register block's clock gate, whose enable is
``take_register_write | tick_lost | bad_opcode | !ready``. The new register is not put behind that
gate: widening the enable by the set condition would change the gate's enable logic and its timed
path, and one more flip-flop on a free-running clock costs about a microwatt. Its next state holds
its value itself, as written above.

When software sees it
---------------------

The bit is not in link order. The interface (Acamar-DLS interface, Registers and "Where requests
meet") gives the edge at which a spike sets it, when a ``STATUS`` read or write takes effect, and a
key table read that orders the bit behind every earlier spike. The plan's first text counted the
set from the spike's entry into the key table and claimed that a spike waits for the rows ahead of
it to end; both were wrong (design review E7, and the testbench's first run of the new test), and
the interface now states the rule that the RTL implements: an entry that is not valid is taken on
the first edge after it reaches the key table stage, which a valid row ahead of it leaves when its
expansion starts.

The ECO
-------

1. The RTL change, the testbench's new test and the reference model's change are one patch file in
   eco/, applied by make to a copy of the sources in ``build/eco/src``. The committed RTL,
   testbench, model and layout scripts stay those of release 1.3, so make still rebuilds release
   1.3's databases.
2. The patched RTL is synthesised again with the same script and settings. A script compares the
   new netlist with the routed release 1.3 top's netlist by simulation signatures on the
   functional mode (``scan_en`` and ``test_mode`` low): every net of the new netlist whose function
   equals (or is the complement of) a net of the routed netlist is taken from the routed one. The
   logic that is left (the new register's next state and the new term of read data bit 14) is
   mapped onto the spare functions (inverter, buffer, NAND2, NOR2, A21OI, O21AI, MUX2, DFRBP) and
   written as a patch in the format of the specification (Spare cells and metal-only ECOs, Patch
   format).
3. flow/eco_metal.tcl runs on a copy of the routed release 1.3 top (``final.odb``), maps each gate
   onto the nearest free spare of its function, reroutes only the nets whose pins change, and
   writes the ECO database, DEF, netlist and GDS. No cell is added, moved or resized.

The review of this plan (Design review, rows E1 to E16) changed the ECO as follows: the read data
term is derived from the resynthesised netlist and keeps the return register's hold path (E1);
among equal nets the patch taps the one with the lightest load that feeds no macro pin and no clock
gate, with room under the fanout limit and with no wire above Metal3 where one exists (E3, E15);
the new register joins the chain beside the nearest flip-flop on the free-running tree and drives
the next scan input through a spare buffer (E4); every tapped net, every unchanged register and
every new next state is proved with an SMT solver (E8).

The patch that the stage derives from the release 1.3 build (runs/eco-1.4.rst gives it whole):

- next state of ``invalid_key_q``: an inverter of ``in_data[14]``, an O21AI with the decoded
  ``!status_write`` and the register's own output, a NAND2 of ``kt_valid_q`` with the key table
  stage's read flag inverted, and an O21AI that joins them with ``kt_q[18]``,
- read data bit 14: an inverter, a NOR2 and a MUX2 on the STATUS read select, in front of the D pin
  of ``u_link_out.data_q[14]``,
- the register: one ``sg13g2_dfrbp_1``, and for scan one ``sg13g2_mux2_1`` and one
  ``sg13g2_buf_1``.

The new register
----------------

- Clock: the nearest leaf net of the free-running clock tree with room under the fanout limit of 8,
  named in the patch. The tree is not rebuilt; that leaf's skew changes by one load. The
  specification clocks a spare register that joins a gated group from behind the same gate; this
  register joins none (E14).
- Reset: the reset net of a register of the register block with room for one more load
  (``u_config.bad_opcode_q``), so reset clears it with the other sticky bits.
- Scan: the spare flip-flop has no scan input, so a spare 2:1 multiplexer goes in front of its D:
  input 0 the functional next state, input 1 the scan data, select a leaf of the top's scan enable
  tree with room. It joins the chain whose top segment has a pair of consecutive flip-flops on the
  free-running tree nearest the new logic (chain 6, 1,564 flip-flops before): the multiplexer's
  input 1 takes the net that fed the second one's scan input, and that scan input moves to the new
  register's output through a spare buffer. Chain 6 becomes 1,565 long, and the chains stay within
  0.3% of their mean (the specification's limit is 10%).
- Timing of the register's own paths: set from three register outputs through two or three gates;
  clear from the decoded write (the same path that clears bit 12 today) through two gates; both at
  7.142 ns with wires of up to about 200 um from spares of drive 1.

The key table read path
-----------------------

The read data of the key table macro is captured in ``kt_q`` through no logic (the memory paths
keep 0.357 ns with no test logic between a macro pin and its first flop). The ECO taps nothing on
the macro's pins: it adds one gate input on the net of ``kt_q[18]``, and one on ``kt_valid_q`` and
``kt_is_read_q``. The path from ``kt_q[18]`` into expansion (its empty-row decision, ``row_take``
and the key table stage's release) gains that load and its wire. Its slack before and after the
ECO is reported at the slow corner, as is the slack of the macro read path into ``kt_q``, which
must keep the specification's 0.357 ns (design review E13).

Timing targets
--------------

Setup and hold not negative in ``func``, ``shift`` and ``bist`` at the slow and fast corners, at
the top and flat across the top and the four partitions. Hold: the new paths start at flip-flops
near the new register on the same tree, so no hold buffer is expected, and none can be added in
metal; a hold miss would need another spare (a buffer) in the path.

Sign-off of the ECO
-------------------

signoff/acamar_dls_eco.toml: the same locked limits as the top; a design description of the patched
RTL with the testbench's new run; ``files.synth`` the resynthesised netlist, which the equivalence
check compares with the ECO netlist; the ECO's DEF and GDS; the block's power goals; and
``[frozen]`` with ``start`` the routed release 1.3 top, keeping ``base_layers``, ``pins`` and
``outline``, with ``layers`` naming every layer that the ECO leaves untouched (TopMetal1 and
TopMetal2 at least).

Tests
-----

A new testbench run, in the patch only: the bit set in mid-traffic, no set from an empty row
(valid, length 0), from a valid entry, from a key table read or from a spike dropped with
``spike_en`` low, clear by writing 1, set and clear on one edge (bit stays set), reset clears it,
and the first spike after the reset's clear of the key table ends sets it. It passes on the
patched RTL and, by the sign-off's gate simulation, on the resynthesised and the ECO netlists. The
scan shift simulation passes through every chain of the ECO netlist with the new element, and the
netlist BIST of all 19 macros passes on it.

Outcome
-------

The ECO was carried out as planned with the review's fixes (Design review, E1 to E16) and signed
off in release 1.4 (runs/release-1.4.rst). Its patch, spares, nets, masks and timing before and
after are in runs/eco-1.4.rst: ten spares in three clusters, the new register in chain 6, the key
table read path into ``kt_q`` at 1.245 ns setup (1.244 before), and nine masks changed (Metal1 to
Metal5, Via1 to Via4).
