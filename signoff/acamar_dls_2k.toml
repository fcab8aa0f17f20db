# Acamar-DLS-2K top-level sign-off, 140 MHz speed grade
include = "signoff/acamar_dls_2k.limits.toml"
design = "designs/acamar_dls_2k.json"
patience = 3

[vars]
layout = "build/flow"

[files]
synth = "build/synth/acamar_dls_2k/synth.v"
def = "$layout/acamar_dls_2k/final.def"
gds = "$layout/acamar_dls_2k/final.gds"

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
sdc = ["constraints/acamar_dls.sdc"]
vars = { SPEED_GRADE = "140" }

[[mode]]
name = "shift"
sdc = ["constraints/acamar_dls.sdc"]
vars = { SPEED_GRADE = "140" }

[[mode]]
name = "bist"
sdc = ["constraints/acamar_dls.sdc"]
vars = { SPEED_GRADE = "140" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# Count the partition copies at the power of this grade's partition run. Without the report, the
# newest partition run under build/signoff counts, whatever its grade.
[[macro]]
name = "dls_ring"
lef = "$layout/dls_ring/dls_ring.lef"
gds = "$layout/dls_ring/final.gds"
lib = { slow = "$layout/dls_ring/dls_ring_slow.lib", typical = "$layout/dls_ring/dls_ring_typ.lib", fast = "$layout/dls_ring/dls_ring_fast.lib" }
report = "build/signoff/dls_ring/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains and their lockup latches are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the board's reset, released through the two-stage synchronizer"

[[allow]]
what = "unread_input"
names = ["rtin_data[17]", "rtin_data[18]", "rtin_data[19]", "rtin_data[20]", "rtin_data[21]", "rtin_data[22]", "rtin_data[23]"]
reason = "bits 23 to 17 of a router packet carry no field in any format and are ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each top chain segment opens with a lockup latch, which holds scan data across clock skew between levels"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func", "bist"]
reason = "scan data, which reaches only the lockup latch of partition 0's chain and is captured by nothing while scan_en is low; its setup is timed in shift"
