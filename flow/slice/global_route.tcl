source flow/settings.tcl
source $build/rules/slice/rules.tcl
read_db $build/slice/4_cts.odb
set ::clock_tree_built 1
read_constraints slice
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_placement_padding -masters $rule_padded_masters -left $rule_padding_sites -right $rule_padding_sites
lassign $rule_clock_trunk_layers trunk_bottom trunk_top
set_wire_rc -clock -layer $trunk_bottom

# clock nets on the trunk layers, which the router keeps only for nets without a register clock pin
set_routing_layers -signal M2-$rule_top_layer -clock $trunk_bottom-$trunk_top

# M2 carries the cells' pin access and the rails, so the router is steered upward, but the vertical
# layers keep most of their tracks for the buses that cross the column
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-$rule_top_layer 0.1
pin_access
# the router writes its congestion report only when it ends with overflow, so an old one goes first
file delete -force $build/slice/5_1_congestion.rpt $build/slice/5_1_congestion_repaired.rpt
# Nets that cross a lane have only M7 there. Overflow is reported and left to the detailed router.
# The router weighs wire resistance, or it runs the scan inputs to lane 0 up the west strip on M3, 350 um
# that no buffering repairs (slice 17: -213.5 ps at SS after repair, -16.1 ps before repair with it).
global_route -resistance_aware -congestion_iterations 10 -allow_congestion -congestion_report_file $build/slice/5_1_congestion.rpt -verbose

# The congestion heat map is filled only in a session with the GUI, so make runs this stage with it,
# off screen. Each map is dumped as gcell usage for flow/congestion_picture.py.
if {[gui::enabled]} {
  foreach layer {all M4 M5 M6 M7} {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing rebuild
    gui::dump_heatmap Routing $build/slice/5_1_congestion_$layer.csv
  }
  set file [open $build/slice/5_1_macros.txt w]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $file "[$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
    }
  }
  close $file
}
estimate_parasitics -global_routing

# The port delays refer to the register nearest the mean clock arrival. Chosen when the constraints were
# read, before any parasitics, that register is off the mean once the wires count, and the ports with it.
read_constraints slice
set_propagated_clock [all_clocks]
tee -file $build/slice/5_1_grt_before_repair.rpt {report_worst_slack -max}
tee -append -file $build/slice/5_1_grt_before_repair.rpt {report_worst_slack -min}

# repair on the global routes, each round legalized and rerouted incrementally
# The lanes' pins carry no slew limit, so the scan nets that run 500 um to them are split by length.
repair_design -max_wire_length 200
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
# Buffers are kept: the wire repair below put removed ones back in worse places on slice 17.
repair_timing -setup -repair_tns 20 -skip_buffer_removal
# The setup repair's new buffers and moved cells left 74 pins over the slew limit on slice 14, so the
# wires are repaired once more before the last incremental route.
repair_design -max_wire_length 200
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
# The wire repair's buffers can undo the setup repair: on slice 17 they took the scan inputs to lane 0
# from -24.0 to -213.5 ps (RVT wire buffers on 350 um runs). Setup is repaired once more on their routes.
repair_timing -setup -repair_tns 20 -skip_buffer_removal
# Hold repair on the global routes made no step in 35 minutes on 1,568 endpoints (slice 13), and in over
# 75 minutes on slice 12, so hold is left to the tree stage's repair and to an ECO on the routed slice.
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/slice/5_1_congestion_repaired.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
check_placement -verbose
global_connect

write_db $build/slice/5_1_grt.odb

# reports
set reports $build/slice/5_1_grt
tee -file $reports.rpt report_design_area
tee -append -file $reports.rpt {report_worst_slack -max}
tee -append -file $reports.rpt report_tns
tee -append -file $reports.rpt {report_worst_slack -min}
tee -append -file $reports.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${reports}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > ${reports}_hold_paths.rpt
