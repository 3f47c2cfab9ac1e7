source flow/settings.tcl
source flow/slvt.tcl
source $build/rules/lane/rules.tcl
read_db $build/lane/5_3_eco.odb
set ::clock_tree_built 1
read_constraints lane
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The outermost M5 straps stand within 1 um of the west and east edges, and the M4 landing pads of their
# via stacks to the rails come within 36 nm of the M4 pins at the east edge (M4.S.2 at sign-off, which
# the router does not see). The stacks on those straps come off; the rails keep their vias to every
# other strap, and the edge straps stay on the M6 straps above them.
set core [$block getCoreArea]
set edge_zone 1500
set removed 0
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {![regexp {^VIA(23|34|45)} [$via getName]]} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] ni {M3 M4}} {
        continue
      }
      if {[$box xMax] < [$core xMin] + $edge_zone || [$box xMin] > [$core xMax] - $edge_zone} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "edge strap stacks: $removed shapes removed"
check_power_grid -net VDD
check_power_grid -net VSS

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

write_db $build/lane/6_final.odb
write_def $build/lane/6_final.def
write_verilog $build/lane/6_final.v

# extraction and reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/lane/6_final.spef
read_spef $build/lane/6_final.spef
set reports $build/lane/6_final
tee -file $reports.rpt report_design_area
tee -append -file $reports.rpt {report_worst_slack -max}
tee -append -file $reports.rpt report_tns
tee -append -file $reports.rpt {report_worst_slack -min}
tee -append -file $reports.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${reports}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > ${reports}_hold_paths.rpt
