# Ring partition sign-off, 150 MHz speed grade (the layout of the 140 MHz sign-off)
include = "signoff/dls_ring_150.limits.toml"
design = "designs/dls_ring_150.json"

[vars]
layout = "build/flow"

[files]
synth = "build/synth/dls_ring/synth.v"
def = "$layout/dls_ring/final.def"
gds = "$layout/dls_ring/final.gds"

# Corners, on the PDK's standard-cell Liberty that synthesis, layout and the views read
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["constraints/dls_ring.sdc"]
vars = { SPEED_GRADE = "150" }

[[mode]]
name = "shift"
sdc = ["constraints/dls_ring.sdc"]
vars = { SPEED_GRADE = "150" }

[[mode]]
name = "bist"
sdc = ["constraints/dls_ring.sdc"]
vars = { SPEED_GRADE = "150" }

# Workload power of the busiest partition copy at the typical corner
# The bench names u_ring_1, which carries the most traffic on the workload. Four copies at this
# bound and the top's own 24.0 mW stay within the block's 77.2 mW: (77.2 - 24.0) / 4 = 13.3.
[[goal]]
figure = "power_mw"
max = 13.3

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# The top's memories, which the partition's bench instantiates around it
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains and their lockup latches are stitched after placement"

# Port budgets of the partition, derived from the top's timing
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["ev_*", "rst_n", "bist_start", "scan_en", "test_mode"]
modes = ["func", "bist"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["ev_credit*", "bist_done", "bist_fail*", "dr_*"]
modes = ["func", "bist"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each partition chain opens with a lockup latch, which holds scan data across clock skew between levels"
