source flow/settings.tcl
source $build/rules/lane/rules.tcl

read_verilog $build/lane/1_synth.v
link_design lmf_lane

# core area at the target utilization
set utilization 0.52
set site_width 0.054
set row_height 0.270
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

# the plan's 130 by 75 um lane sets the aspect ratio, and the height must take an SRAM and a few rows below it
set aspect [expr {75.0 / 130.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set tap_share 0.012
set core_area [expr {$core_area / (1.0 - $tap_share / $utilization)}]
set sram [$db findMaster fakeram_256x64]
set min_height [expr {[$sram getHeight] / 1000.0 + 10 * $row_height}]
set height [expr {max(sqrt($core_area * $aspect), $min_height)}]
set height [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]
set width [expr {ceil($core_area / $height / (20 * $site_width)) * 20 * $site_width}]
puts [format "lane size: cells %.1f um2, macros %.1f um2, core %.1f um2 -> %.3f x %.3f um" \
  $cell_area $macro_area $core_area $width $height]

# rails at the core's edge need room inside the die, or pdngen drops their vias
set margin 0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $platform/openRoad/make_tracks.tcl

write_db $build/lane/2_1_floorplan.odb
