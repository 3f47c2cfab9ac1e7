source flow/settings.tcl
source $build/rules/slice/rules.tcl

# A session that extracts never writes the database, since the extractor rewrites every routed wire
# and drops the router's patches.
set step $::env(ECO_STEP)
if {$step ni {extract edit clean report}} {
  error "eco: no step $step"
}
# Two passes. The first repairs the routed slice; the second takes the first's routed result and
# repairs what its route left (on slices 16 and 16b one hold endpoint at FF, -5.66 ps, whose capture
# clock the route had made later than the first pass's estimate), with no setup margin, so that it
# changes few nets.
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
if {$pass == 1} {
  set route $build/slice/5_2_route.odb
  set stage 5_3
  set setup_margin 15
  set hold_setup_margin 10.0
} elseif {$pass == 2} {
  set route $build/slice/5_3_eco.odb
  set stage 5_4
  set setup_margin 0
  set hold_setup_margin 5.0
} else {
  error "eco: no pass $pass"
}
set first $build/slice/${stage}_eco_first.odb
set eco $build/slice/${stage}_eco.odb
set spef $build/slice/${stage}_eco.spef

proc worst_slack {kind corner_option} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $kind {*}$corner_option -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc judge {label} {
  set holds {}
  foreach corner $::corners {
    set option [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
    set short 0
    foreach path [find_timing_paths -path_delay min {*}$option -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      if {[get_property $path slack] < 0} {
        incr short
      }
    }
    set hold [worst_slack min $option]
    puts [format "eco: %-7s %-2s  setup %8.2f ps  hold %8.2f ps  %5d hold endpoints below 0" \
      $label $corner [worst_slack max $option] $hold $short]
    lappend holds $corner $hold
  }
  return $holds
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc unroute {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

# The router's repair of the changed nets, retried where it names a net that it cannot route.
proc route_changed {block iterations report} {
  # A pin beside a new cell can lose every access point in the router's incremental pass (DRT-1231),
  # also on a net that was not changed. That net is unrouted too and the route run again.
  set attempts 0
  set route_command [list detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter $iterations]
  while {[catch {tee -variable route_log $route_command} message]} {
    if {[incr attempts] > 3} {
      error "eco: detailed route failed: $message"
    }
    # The router's connectivity check can also find a net that it left open (DRT-0206 on ring_clk in
    # slice 14's trial and in slice 17's clean session). The router names that net in the log only, not
    # in the session, so the session's own log is read (ECO_LOG). That net is unrouted and the route
    # run again.
    set text $route_log
    if {[info exists ::env(ECO_LOG)] && [file readable $::env(ECO_LOG)]} {
      set file [open $::env(ECO_LOG) r]
      append text [read $file]
      close $file
    }
    set breaks [regexp -all -inline {checkConnectivity break, net (\S+)} $text]
    if {[llength $breaks] > 0} {
      set broken [lindex $breaks end]
      set net [$block findNet $broken]
      if {$net eq "NULL" || ![unroute $net]} {
        error "eco: no wire left to remove on $broken"
      }
      puts "eco: $broken left open by the router, unrouted, route again"
      continue
    }
    if {[string match *DRT-0206* $message]} {
      # No net named: the clock ports' nets, the only ones that the check has found open so far, are
      # routed again from their guides.
      set removed 0
      foreach port {core_clk ring_clk} {
        incr removed [unroute [[$block findBTerm $port] getNet]]
      }
      if {$removed == 0} {
        error "eco: detailed route failed, no net named and the clock ports' nets already unrouted: $message"
      }
      puts "eco: DRT-0206 without a net named, the clock ports' nets unrouted, route again"
      continue
    }
    if {![regexp {Pin (\S+) does not have access point} $route_log -> pin]} {
      error "eco: detailed route failed: $message"
    }
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set term [string range $pin [expr {$split + 1}] end]
    set net NULL
    if {$inst ne "NULL" && [$inst findITerm $term] ne "NULL"} {
      set net [[$inst findITerm $term] getNet]
    } elseif {[$block findBTerm $term] ne "NULL"} {
      set net [[$block findBTerm $term] getNet]
    }
    if {$net eq "NULL" || ![unroute $net]} {
      error "eco: no wire left to remove at $pin"
    }
    puts "eco: $pin has no access point, [$net getName] unrouted, route again"
  }
  if {![design_is_routed -verbose]} {
    error "eco: nets left unrouted"
  }
}

# The first route of the changed nets ends at its 4th iteration, before the router's first pass on
# guide tiles, where slice 15's ECO stopped on an internal error (vector<bool>::_M_fill_insert, 93
# violations after the 4th). Slice 16's ECO ended there with 117 violations, which sign-off read as
# 8 routing violations and 1 LVS short. A session of its own therefore takes the routed database on
# from there with the router's full schedule; the Makefile keeps the first pass if that session fails.
if {$step eq "clean"} {
  set iterations [expr {[info exists ::env(ECO_CLEAN_ITER)] ? $::env(ECO_CLEAN_ITER) : 30}]
  read_db $first
  set block [ord::get_db_block]
  lassign $rule_clock_trunk_layers trunk_bottom trunk_top
  set_routing_layers -signal M2-$rule_top_layer -clock $trunk_bottom-$trunk_top
  # the guides of the edit session's global route are kept in the database
  route_changed $block $iterations $build/slice/${stage}_eco_drc.rpt
  write_db $eco
  exit
}

# parasitics
if {$step eq "edit"} {
  if {$corners ne "SS FF"} {
    error "eco: the edit step needs CORNERS=\"SS FF\", not \"$corners\""
  }
  if {![file exists $spef] || [file mtime $spef] < [file mtime $route]} {
    error "eco: no SPEF of the current route, run ECO_STEP=extract first"
  }
  read_db $route
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
} else {
  if {[llength $corners] != 1} {
    error "eco: the $step step takes one corner, not \"$corners\""
  }
  read_db [expr {$step eq "extract" ? $route : $eco}]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  # The timer takes parasitics only through read_spef, so a check reads its own extraction back from
  # a scratch file that is deleted at once.
  set output [expr {$step eq "extract" ? $spef : "/tmp/eco_report_[pid].spef"}]
  file delete $output
  write_spef $output
  if {![file exists $output] || [file size $output] == 0} {
    error "eco: nothing extracted"
  }
  read_spef $output
  if {$step eq "report"} {
    file delete $output
  }
}
set block [ord::get_db_block]

# The port delays refer to the register nearest the mean clock arrival, which moves with the
# parasitics, so the constraints are read once these are in.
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

# The global routes carry the overflow of the first route. Every incremental update must allow it,
# or the router rips up and reroutes each net through an overflowed gcell, wires and all.
global_route -start_incremental -allow_congestion

# slew and setup on the routed wires, then hold with margins in ps
repair_design -max_wire_length 200 -slew_margin 10
report_check_types -max_slew -max_capacitance -violators
# The route of the changed nets cost slice 16 12 ps of setup at SS (+1.18 ps estimated after this
# repair, -10.73 ps routed), so setup is repaired with a margin above that.
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent 5
judge setup
repair_timing -hold -hold_margin 5.0 -setup_margin $hold_setup_margin -max_buffer_percent 10
judge repair

# A threshold-voltage swap keeps the cell's footprint and pins, so its wires stay.
proc footprint {master x y orient} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} base
  return [list $base $x $y $orient]
}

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
puts "eco: [llength $added] cells added"
foreach master [lsort -unique $added] {
  puts [format "eco: %6d %s" [llength [lsearch -all -exact $added $master]] $master]
}

# unroute every net whose pins changed or moved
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [footprint {*}[dict get $places_before $name]] ne \
    [footprint [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        incr unrouted [unroute [$iterm getNet]]
      }
    }
  }
}
# The router's ECO passes twice left ring_clk's port unconnected (DRT-0206, on slice 14's trial and on
# slice 15) where the net kept its wires, so the clock ports' nets are routed again from their guides.
foreach port {core_clk ring_clk} {
  incr unrouted [unroute [[$block findBTerm $port] getNet]]
}
puts "eco: wires of $unrouted nets removed"
global_route -end_incremental -allow_congestion

# detailed route of the changed nets, first pass
route_changed $block 4 $build/slice/${stage}_eco_first_drc.rpt
write_db $first
