source flow/settings.tcl
source $build/rules/slice/rules.tcl
read_db $build/slice/2_floorplan.odb
read_constraints slice

set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M2-M7
set_placement_padding -masters $rule_padded_masters -left $rule_padding_sites -right $rule_padding_sites

global_placement -timing_driven -density 0.64
write_db $build/slice/3_1_place_gp.odb
