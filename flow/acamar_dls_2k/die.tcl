# Acamar-DLS-2K top outline: the base top's (flow/acamar_dls/die.tcl), which it keeps
set die_area {0 0 1564.80 3322.62}
set core_area {0.48 3.78 1564.32 3318.84}
set partition_origin {390.24 18.90}
set partition_size {1134.24 797.58}
set partition_pitch 827.82
