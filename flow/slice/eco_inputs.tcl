source flow/settings.tcl
source $build/rules/slice/rules.tcl

# Flat timing reads top-to-lane setup worse than the lane's timing model does. On slice 23 the lane
# input u_lane1/cfg_role[1] met by 10.9 ps through the model and missed by 37.4 ps flat (make flat-sta),
# because the model's scalar setup holds for the lane's own sharp input edges, and the slice drove that
# pin with 120 ps of slew through a long broadcast of the lane roles. This pass repairs setup with 55 ps
# more uncertainty at the lanes' clock pins, which holds every check at a lane input to that margin.
# Like the derate of the second pass, it is a setting of the repair session only.
set step $::env(ECO_STEP)
if {$step ni {extract edit report}} {
  error "eco_inputs: no step $step"
}
set route $build/slice/5_5_eco.odb
set stage 5_6
set first $build/slice/${stage}_eco_first.odb
set eco $build/slice/${stage}_eco.odb
set spef $build/slice/${stage}_eco.spef
set lane_input_uncertainty 85

# procedures of the first three passes, defined without running their steps
set file [open flow/slice/eco.tcl r]
set text [read $file]
close $file
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[string match "proc *" $command]} {
      eval $command
    }
    set command ""
  }
}
foreach name {judge net_pins unroute route_changed keepouts remove_keepouts footprint} {
  if {[info procs $name] eq ""} {
    error "eco_inputs: no procedure $name in flow/slice/eco.tcl"
  }
}

# parasitics
if {$step eq "edit"} {
  if {$corners ne "SS FF"} {
    error "eco_inputs: the edit step needs CORNERS=\"SS FF\", not \"$corners\""
  }
  if {![file exists $spef] || [file mtime $spef] < [file mtime $route]} {
    error "eco_inputs: no SPEF of the current route, run ECO_STEP=extract first"
  }
  read_db $route
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
} else {
  if {[llength $corners] != 1} {
    error "eco_inputs: the $step step takes one corner, not \"$corners\""
  }
  read_db [expr {$step eq "extract" ? $route : $eco}]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set output [expr {$step eq "extract" ? $spef : "/tmp/eco_inputs_report_[pid].spef"}]
  file delete $output
  write_spef $output
  if {![file exists $output] || [file size $output] == 0} {
    error "eco_inputs: nothing extracted"
  }
  read_spef $output
  if {$step eq "report"} {
    file delete $output
  }
}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints slice
set_propagated_clock [all_clocks]

if {$step eq "extract"} {
  judge route
  exit
}
if {$step eq "report"} {
  judge eco
  report_check_types -max_slew -max_capacitance -violators
  exit
}

judge before
set_clock_uncertainty -setup $lane_input_uncertainty [get_pins u_lane*/core_clk]
judge margin
foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  puts [format "eco_inputs: short %s %.2f ps from %s" [get_full_name [get_property $path endpoint]] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

# routing settings of the global-route stage
set_dont_use $dont_use_cells
set_placement_padding -masters $rule_padded_masters -left $rule_padding_sites -right $rule_padding_sites
lassign $rule_clock_trunk_layers trunk_bottom trunk_top
set_routing_layers -signal M2-$rule_top_layer -clock $trunk_bottom-$trunk_top
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-$rule_top_layer 0.1

# pins and places before the repair
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# as in the first pass, M5 to M7 are kept out of the lanes' edges for the incremental global route
set obstructions [keepouts $block {} 1]
global_route -start_incremental -allow_congestion

# Sizing and Vt swaps only. Rebuffering builds a net's tree from the incremental global route, which
# reads the guides that three passes have left, and on slice 24 it stopped on a net whose tree reached
# 2 of its 4 pins (RSZ-0074 on _10160_).
repair_timing -setup -setup_margin 0 -max_buffer_percent 2 -sequence vt_swap,sizeup,swap
judge setup
repair_timing -hold -hold_margin 5.0 -setup_margin 5.0 -max_buffer_percent 5
judge repair

# legalize the new and resized cells only
set locked {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name]} {
    lappend added [[$inst getMaster] getName]
  } elseif {[$inst getPlacementStatus] eq "PLACED" && [lindex [footprint {*}[dict get $places_before $name]] 0] eq \
    [lindex [footprint [[$inst getMaster] getName] 0 0 N] 0]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
puts "eco_inputs: [llength $added] cells added"
foreach master [lsort -unique $added] {
  puts [format "eco_inputs: %6d %s" [llength [lsearch -all -exact $added $master]] $master]
}

# unroute every net whose pins changed or moved, and the clock ports' nets as in the first pass
set unrouted 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    incr unrouted [unroute $net]
  }
}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [dict get $places_before $name] ne \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr resized
  }
  if {[dict exists $places_before $name] && [footprint {*}[dict get $places_before $name]] ne \
    [footprint [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        incr unrouted [unroute [$iterm getNet]]
      }
    }
  }
}
foreach port {core_clk ring_clk} {
  incr unrouted [unroute [[$block findBTerm $port] getNet]]
}
puts "eco_inputs: $resized cells changed in place, wires of $unrouted nets removed"
global_route -end_incremental -allow_congestion
remove_keepouts $obstructions

route_changed $block 4 $build/slice/${stage}_eco_first_drc.rpt
write_db $first
