# Top-level sign-off
include = "signoff/acamar_dls.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/flow"

[files]
synth = "build/synth/acamar_dls/synth.v"
def = "$layout/acamar_dls/final.def"
gds = "$layout/acamar_dls/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acamar_dls.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acamar_dls.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/acamar_dls.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "dls_ring"
lef = "$layout/dls_ring/dls_ring.lef"
gds = "$layout/dls_ring/final.gds"
lib = { slow = "$layout/dls_ring/dls_ring_slow.lib", typical = "$layout/dls_ring/dls_ring_typ.lib", fast = "$layout/dls_ring/dls_ring_fast.lib" }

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
