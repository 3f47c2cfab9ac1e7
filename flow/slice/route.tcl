source flow/settings.tcl
source $build/rules/slice/rules.tcl
read_db $build/slice/5_1_grt.odb
set ::clock_tree_built 1
read_constraints slice
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
lassign $rule_clock_trunk_layers trunk_bottom trunk_top
set_routing_layers -signal M2-$rule_top_layer -clock $trunk_bottom-$trunk_top

# the kit's technology LEF has no antenna rules and no diode cell, so repair_antennas has nothing
# to insert, and check_antennas stays for the record
check_antennas

# detailed route, to the end unless ROUTE_END_ITER names the router's last iteration for a quick look
# (1 still runs the first two passes)
set passes {}
if {[info exists ::env(ROUTE_END_ITER)]} {
  set passes [list -droute_end_iter $::env(ROUTE_END_ITER)]
}
detailed_route -output_drc $build/slice/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$passes
write_db $build/slice/5_2_route.odb

# the keep-outs on the reserved M7 tracks only steered the router, and would block the chip's nets in
# the slice's own abstract
set keep_outs 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $rule_reserved_layer} {
    odb::dbObstruction_destroy $obstruction
    incr keep_outs
  }
}
puts "reserved track keep-outs removed: $keep_outs"

# fill, with the fillers of each threshold voltage
set fillers {}
foreach vt {L R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

write_db $build/slice/6_final.odb
write_def $build/slice/6_final.def
write_verilog $build/slice/6_final.v

# extraction and reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/slice/6_final.spef
set reports $build/slice/6_final
tee -file $reports.rpt report_design_area
tee -append -file $reports.rpt {report_worst_slack -max}
tee -append -file $reports.rpt report_tns
tee -append -file $reports.rpt {report_worst_slack -min}
tee -append -file $reports.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${reports}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > ${reports}_hold_paths.rpt
