# Acamar-DLS-2K top back-end settings: the base top's, with the synapse memories clocked earlier
source flow/acamar_dls/backend.tcl

# The 512x64 macro's read takes 1.27 ns more than the 256x64's; the synapse memories' branches run
# ahead of their neighbours by the offset that the specification derives (Acamar-DLS-2K, Memory
# clock plan), the key table's as in the base top
set macro_clock_offsets {u_expand.u_sram_* 1.2}

# The held read word's multiplexers drive the word to the four crossbar buffers over about
# 1,500 um, and repair at the cells' own slew limit (2.5 ns) left single-drive buffers on those
# nets with 0.9 to 1.1 ns slews and the crossbar 0.062 ns short at 150 MHz
set repair_max_transition 0.75
