source flow/settings.tcl
source $build/rules/slice/rules.tcl
read_db $build/slice/5_1_grt_clock.odb
set ::clock_tree_built 1
read_constraints slice
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
lassign $rule_clock_trunk_layers trunk_bottom trunk_top
set_routing_layers -signal M2-$rule_top_layer -clock $trunk_bottom-$trunk_top

# the kit's technology LEF has no antenna rules and no diode cell, so repair_antennas has nothing
# to insert, and check_antennas stays for the record
check_antennas

# detailed route, to the 22nd iteration unless ROUTE_END_ITER names another for a quick look (1 still runs
# the first two passes)
# On slice 15 the router stopped with an internal error (vector<bool>::_M_fill_insert) as it began its 23rd
# iteration, the first on guide tiles, with 93 violations left. The ECO stage's route takes up from there.
set passes [list -droute_end_iter 22]
if {[info exists ::env(ROUTE_END_ITER)]} {
  set passes [list -droute_end_iter $::env(ROUTE_END_ITER)]
}
detailed_route -output_drc $build/slice/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$passes
write_db $build/slice/5_2_route.odb
