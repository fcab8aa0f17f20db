# Acamar-DLS-2K top floorplan: the base top's arrangement with the deeper synapse memories
source flow/acamar_dls/floorplan.tcl
