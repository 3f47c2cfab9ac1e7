source flow/settings.tcl
source flow/slvt.tcl
set stage $::env(ABSTRACT_STAGE)
read_db $build/lane/$stage.odb
set timing_view 1
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_constraints lane
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}

# The routed lane's parasitics come from its SPEF. Timed straight after extract_parasitics in the same
# session, the clock arrivals read 70 ps low, as if the clock nets had no wire.
if {$stage eq "6_final"} {
  read_spef $build/lane/6_final.spef
} else {
  estimate_parasitics -placement
}
# the slice balances its own registers against the lane's mean insertion delay at the slow corner
if {$corner eq "SS"} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == CLK"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set file [open $build/lane/clock_insertion.txt w]
  puts $file [format "%.1f %.1f %.1f" [expr {$sum / [llength $arrivals]}] [lindex $arrivals 0] [lindex $arrivals end]]
  close $file
}

write_timing_model -library_name lmf_lane_$corner $build/lane/lmf_lane_${corner}.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/lane/lmf_lane.lef

  # The global router also closes the layer above a block's obstruction, so the M6 obstruction left no
  # M7 capacity over any lane. The slice keeps its wires off M6 over the lanes by an obstruction of its own.
  set file [open $build/lane/lmf_lane.lef r]
  set text [read $file]
  close $file
  if {![regsub {\n    LAYER M6 ;\n(     RECT[^\n]*\n)+} $text "\n" text]} {
    error "no M6 obstruction in the lane abstract"
  }
  set file [open $build/lane/lmf_lane.lef w]
  puts -nonewline $file $text
  close $file
}

