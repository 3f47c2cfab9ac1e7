source flow/settings.tcl
source $build/rules/slice/rules.tcl
read_db $build/slice/5_8_eco.odb
set ::clock_tree_built 1
read_constraints slice
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the M7 keep-outs, on the reserved tracks and along the lanes' east edges, only steered the router, and
# would block the chip's nets in the slice's own abstract
set keep_outs 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $rule_reserved_layer} {
    odb::dbObstruction_destroy $obstruction
    incr keep_outs
  }
}
puts "M7 keep-outs removed: $keep_outs"

# A net that has a port's name but not the port would be written as that port in the netlist. The
# scan stitch renames such tie nets; this catches any that a database from before that still holds.
foreach bterm [$block getBTerms] {
  set named [$block findNet [$bterm getName]]
  if {$named ne "NULL" && $named ne [$bterm getNet]} {
    $named rename "[$bterm getName]_tied"
    puts "net [$bterm getName] renamed, since port [$bterm getName] is on [[$bterm getNet] getName]"
  }
}

# fill, with the fillers of each threshold voltage
set fillers {}
foreach vt {L R SL} {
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
read_spef $build/slice/6_final.spef
set reports $build/slice/6_final
tee -file $reports.rpt report_design_area
tee -append -file $reports.rpt {report_worst_slack -max}
tee -append -file $reports.rpt report_tns
tee -append -file $reports.rpt {report_worst_slack -min}
tee -append -file $reports.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${reports}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > ${reports}_hold_paths.rpt
