source flow/settings.tcl
source $build/rules/lane/rules.tcl
read_db $build/lane/2_floorplan.odb
read_constraints lane

set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6 -clock M2-M6
set_placement_padding -masters $rule_padded_masters -left $rule_padding_sites -right $rule_padding_sites

global_placement -timing_driven -density 0.64
write_db $build/lane/3_1_place_gp.odb
