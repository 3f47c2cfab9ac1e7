source flow/settings.tcl
source $build/rules/lane/rules.tcl

read_verilog $build/lane/1_synth.v
link_design lmf_lane

# The core is the outline fixed at the RTL freeze (plan, Floorplan), sized then from the cells at
# 52% utilization, so the utilization now follows the cells.
set width 181.44
set height 105.30
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin [$db findMaster SDFHx1_ASAP7_75t_L]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFFHQNx1_* [$master getName]]} {
    set master $scan_twin
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "lane size: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# rails at the core's edge need room inside the die, or pdngen drops their vias
set margin 0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $platform/openRoad/make_tracks.tcl

write_db $build/lane/2_1_floorplan.odb
