source flow/settings.tcl
read_db $build/slice/2_3_floorplan_scan.odb

# the kit gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# keep M6 straps off the filter SRAMs for the signals that cross them
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set sram_covers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    lappend sram_covers [odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# top rails and straps, with the M8 and M9 mesh over the whole die
define_pdn_grid -name slice -voltage_domains CORE -pins M9
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid slice -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 2.0
# M9 straps are centred between reserved M7 tracks, since their one-column vias land on M7
add_pdn_stripe -grid slice -layer M9 -width 1.6 -spacing 3.52 -pitch 10.24 -offset [expr {0.144 + 4 * 0.256 - 0.8 - 0.54}]
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}
add_pdn_connect -grid slice -layers {M6 M9} -max_columns 1 -cut_pitch {0.34 0.08}
add_pdn_connect -grid slice -layers {M8 M9} -cut_pitch 0.114

# lanes join the mesh at their M6 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells lmf_lane
add_pdn_connect -grid lanes -layers {M6 M9} -max_columns 1 -cut_pitch {0.34 0.08}

# filter SRAMs are fed from M5
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
foreach cover $sram_covers {
  odb::dbObstruction_destroy $cover
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/slice/2_floorplan.odb
