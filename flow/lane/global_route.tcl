source flow/settings.tcl
source $build/rules/lane/rules.tcl
read_db $build/lane/4_cts.odb
set ::clock_tree_built 1
read_constraints lane
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_placement_padding -masters $rule_padded_masters -left $rule_padding_sites -right $rule_padding_sites
lassign $rule_clock_trunk_layers trunk_bottom trunk_top
set_wire_rc -clock -layer $trunk_bottom

# clock nets on the trunk layers, which the router keeps only for nets without a register clock pin
set_routing_layers -signal M2-$rule_top_layer -clock $trunk_bottom-$trunk_top

# M2 carries the cells' pin access and the rails, so the router is steered upward
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-$rule_top_layer 0.15
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/lane/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
tee -file $build/lane/5_1_grt_before_repair.rpt {report_worst_slack -max}
tee -append -file $build/lane/5_1_grt_before_repair.rpt {report_worst_slack -min}

# Repair on the global routes, each round legalized and rerouted incrementally. The routes read
# slews about 7% low against the routed extraction (lane 9: 311 ps on the scan enable of the summary
# gates, 331.7 ps at sign-off against 320), so the repair keeps a margin of 10%.
repair_design -slew_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/lane/5_1_congestion_repaired.rpt
estimate_parasitics -global_routing
check_placement -verbose
global_connect

write_db $build/lane/5_1_grt.odb

# reports
set reports $build/lane/5_1_grt
tee -file $reports.rpt report_design_area
tee -append -file $reports.rpt {report_worst_slack -max}
tee -append -file $reports.rpt report_tns
tee -append -file $reports.rpt {report_worst_slack -min}
tee -append -file $reports.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${reports}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > ${reports}_hold_paths.rpt
