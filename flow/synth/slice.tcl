yosys -import

set top lmf_slice
set blackboxes {lmf_lane}

source [file dirname [info script]]/synth.tcl
