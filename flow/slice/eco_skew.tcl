source flow/settings.tcl
source flow/slvt.tcl
source $build/rules/slice/rules.tcl

# Flat clock skew on slice 24 read 112.1 ps at SS against 100 ps (make clock-tree): the top's registers
# spread from 483.7 ps behind the west fetch gates of port 2 to 595.8 ps behind the reorder's slot gates,
# while the lanes' registers lie at 496 to 551 ps. The tree builder balances gated branches coarsely.
# This pass makes the clock gates at the late end SLVT and those at the early end RVT. A threshold
# voltage swap keeps each cell's footprint and pins, so no wire changes.
# The swaps are chosen in a session that extracts and made in one that does not, since the extractor
# rewrites every routed wire and drops the router's patches.
set step $::env(ECO_STEP)
if {$step ni {select edit report}} {
  error "eco_skew: no step $step"
}
if {[llength $corners] != 1} {
  error "eco_skew: one corner a session, not \"$corners\""
}
set route $build/slice/5_7_eco.odb
set eco $build/slice/5_8_eco.odb
set swaps $build/slice/5_8_eco_swaps.txt

if {$step eq "edit"} {
  read_db $route
  set block [ord::get_db_block]
  set file [open $swaps r]
  set lines [split [string trim [read $file]] \n]
  close $file
  foreach line $lines {
    lassign $line name target
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $target]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "eco_skew: cannot swap $name to $target"
    }
    $inst swapMaster $master
  }
  puts "eco_skew: [llength $lines] clock gates swapped"
  write_db $eco
  exit
}

# thresholds at SS, in ps, and the setup uncertainty of the fourth pass at the lanes' clock pins
set late_sink 585.0
set early_sink 496.0
set lane_input_uncertainty 85

# procedures of the route ECO, defined without running its steps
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
if {[info procs judge] eq ""} {
  error "eco_skew: no procedure judge in flow/slice/eco.tcl"
}

read_db [expr {$step eq "select" ? $route : $eco}]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set output "/tmp/eco_skew_[pid].spef"
file delete $output
write_spef $output
if {![file exists $output] || [file size $output] == 0} {
  error "eco_skew: nothing extracted"
}
read_spef $output
file delete $output
set ::clock_tree_built 1
read_constraints slice
set_propagated_clock [all_clocks]

proc core_clock_spread {} {
  set low 1e9
  set high 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [format "%.1f to %.1f ps" $low $high]
}

if {$step eq "report"} {
  judge eco
  puts "eco_skew: top core_clk registers [core_clock_spread] at $corners"
  report_check_types -max_slew -max_capacitance -violators
  exit
}
if {$corners ne "SS"} {
  error "eco_skew: the select step runs at SS"
}
set chosen {}

judge before
puts "eco_skew: top core_clk registers [core_clock_spread] before"

# gates by their sinks' arrivals
set later {}
set earlier {}
foreach gate [get_cells -filter "ref_name =~ ICG*_L" *] {
  set output [get_pins -of_objects $gate -filter "name == GCLK"]
  set low 1e9
  set high 0
  foreach sink [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set arrival [get_property $sink arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  if {$high > $late_sink} {
    lappend later $gate
  } elseif {$low < $early_sink} {
    lappend earlier $gate
  }
}
foreach gate $later {
  set target [regsub {_L$} [get_property $gate ref_name] _SL]
  puts [format "eco_skew: %s %s to %s" [get_full_name $gate] [get_property $gate ref_name] $target]
  replace_cell $gate [get_lib_cells */$target]
  lappend chosen [list [[sta::sta_to_db_inst $gate] getName] $target]
}
foreach gate $earlier {
  set target [regsub {_L$} [get_property $gate ref_name] _R]
  puts [format "eco_skew: %s %s to %s" [get_full_name $gate] [get_property $gate ref_name] $target]
  replace_cell $gate [get_lib_cells */$target]
  lappend chosen [list [[sta::sta_to_db_inst $gate] getName] $target]
}
puts "eco_skew: [llength $later] gates made SLVT, [llength $earlier] made RVT"
judge after
puts "eco_skew: top core_clk registers [core_clock_spread] after"

# The fourth pass left u_lane0/probe_ready 7.35 ps short of its margin, and flat timing then missed
# setup by 4.0 ps behind it. Its launching register's clock gate is made SLVT too, which launches it
# earlier. The margin is that of the fourth pass.
set_clock_uncertainty -setup $lane_input_uncertainty [get_pins u_lane*/core_clk]
set launching {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
  set register [get_cells -of_objects [get_property $path startpoint]]
  set clock_pin [get_pins -quiet -of_objects $register -filter "name == CLK"]
  if {![llength $clock_pin]} {
    continue
  }
  set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
  if {[string match ICG*_L [get_property $gate ref_name]] && [lsearch -exact $launching [get_full_name $gate]] < 0} {
    lappend launching [get_full_name $gate]
    set target [regsub {_L$} [get_property $gate ref_name] _SL]
    puts [format "eco_skew: %s %s to %s, launching %s at %.2f ps" [get_full_name $gate] [get_property $gate ref_name] \
      $target [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    replace_cell $gate [get_lib_cells */$target]
    lappend chosen [list [[sta::sta_to_db_inst $gate] getName] $target]
  }
}
judge margin
set file [open $swaps w]
puts $file [join $chosen \n]
close $file
