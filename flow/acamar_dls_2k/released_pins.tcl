# Released pin positions of Acamar-DLS-2K: every pin of the base block where release 1.1 put it,
# and the new fb_synapse[10] two tracks below tick in the middle channel, beside the feedback pins
source flow/acamar_dls/released_pins.tcl
place_pin -pin_name {fb_synapse[10]} -layer Metal3 -location {1564.440 1661.940} -pin_size {0.720 0.200}
