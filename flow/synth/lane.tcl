yosys -import

set top lmf_lane
set blackboxes {}

source [file dirname [info script]]/synth.tcl
