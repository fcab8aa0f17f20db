# Acamar-DLS-2K top settings: the base top's, with 512-word synapse memories
source flow/acamar_dls/settings.tcl

set kit_macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set synapse_master RM_IHPSG13_1P_512x64_c2_bm_bist

# Stack synapse memory 0, the key table and synapse memory 1 from the top down, so that the key
# table's wider logic column lies at the die's middle beside the crossbar (specification,
# Acamar-DLS-2K, Floorplan); the link pins keep their released places beside synapse memory 0
set memory_stack_order {1 0 2}
set link_pins_beside u_expand.u_sram_0.u_macro
