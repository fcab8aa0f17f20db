# Acamar-DLS-2K top settings: the base top's, with 512-word synapse memories
source flow/acamar_dls/settings.tcl

set kit_macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set synapse_master RM_IHPSG13_1P_512x64_c2_bm_bist

