source flow/settings.tcl
read_db $build/lane/3_place.odb
read_constraints lane

# the port drivers of the constraints would be counted into every arc of the view
set_input_transition 0 [all_inputs]

estimate_parasitics -placement
write_timing_model -library_name lmf_lane_$corner $build/lane/lmf_lane_${corner}.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/lane/lmf_lane.lef
}
