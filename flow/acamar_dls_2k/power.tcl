# Acamar-DLS-2K top power grid: the base top's
source flow/acamar_dls/power.tcl
