source flow/settings.tcl
source flow/slvt.tcl
read_db $build/lane/5_2_route.odb
set ::clock_tree_built 1
read_constraints lane
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Hold is mended by making LVT cells RVT, and setup by making them SLVT, whose views differ only in
# the implant layers, so the routing stays as it is. Each ECO_STEP is a session of one corner, since the tree's latencies mix
# when several are loaded: setup (SS), hold (FF), check (TT, FF), then write (SS).
set step $::env(ECO_STEP)
if {$step ni {setup hold check write}} {
  error "eco: no step $step"
}
set spef $build/lane/5_3_eco.spef
set setup_list $build/lane/5_3_eco_setup.txt
set swap_list $build/lane/5_3_eco_swaps.txt
set report $build/lane/5_3_eco.rpt

# ps, as in the SDC
set hold_margin 5.0
set setup_guard 30.0

# Setup swaps go to every path under this slack. On lane 12 sign-off referred the input budget of
# surv_tready to a register clock pin 9.0 ps later than this session's timing does (228.4 against
# 219.4 ps at SS), so the gate enables behind that port missed by 0.25 ps in sign-off while this
# session read +8.8 ps.
set setup_margin 10.0

proc worst_slack {kind} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc judge {label} {
  set setup [worst_slack max]
  set hold [worst_slack min]
  set short [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $::hold_margin]]
  set line [format "%-7s %-2s  setup %7.2f ps  hold %7.2f ps  %d hold endpoints under %.1f ps" \
    $label $::corner $setup $hold $short $::hold_margin]
  puts $line
  set file [open $::report a]
  puts $file $line
  close $file
  return [list $setup $hold]
}

proc swap {inst master} {
  if {![replace_cell [get_cells [$inst getName]] $master]} {
    error "eco: [$inst getName] cannot take $master"
  }
}

proc apply_swaps {} {
  set count 0
  if {![file exists $::swap_list]} {
    return 0
  }
  set file [open $::swap_list]
  foreach line [split [read $file] \n] {
    set fields [split [string trim $line]]
    if {[llength $fields] != 3} {
      continue
    }
    lassign $fields name from to
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
      error "eco: $name is not a $from"
    }
    swap $inst $to
    incr count
  }
  close $file
  return $count
}

# The SPEF is read back rather than timing on extract_parasitics alone, which leaves the timer
# without parasitics. Nothing is written to the database in this session: the extractor rewrites
# every routed wire in its own order and drops the router's patches and non-default rule changes.
if {$step eq "setup"} {
  file delete -force $report $swap_list
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  judge before

  # A net whose slew comes within 20 ps of the Liberty limit (320 ps) gets an LVT driver, which keeps
  # the footprint, since sign-off extracts on its own. Lane 8 routed 322.6 ps on the scan enable of
  # the run expander's gate copies, from an RVT BUFx5 that the global route's repair had sized.
  set_max_transition 300 [current_design]
  tee -variable slew_report {report_check_types -max_slew -violators}
  set slew_swaps {}
  set strong {}
  foreach line [split $slew_report \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set load [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$load eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set from [[$inst getMaster] getName]
      if {[lsearch -exact $strong [$inst getName]] >= 0} {
        continue
      }
      lappend strong [$inst getName]
      if {![string match *_ASAP7_75t_R $from]} {
        puts "eco: slew at $name, driver [$inst getName] is $from already"
        continue
      }
      set to [string map {_ASAP7_75t_R _ASAP7_75t_L} $from]
      swap $inst $to
      lappend slew_swaps "[$inst getName] $from $to"
    }
  }
  puts "eco: [llength $slew_swaps] drivers made LVT for slew"

  # Each path short of the setup margin gets its LVT cell of the largest stage delay made SLVT, a
  # round at a time. Lane 10c's route missed setup by 24.3 ps at SS, which nine swaps closed.
  set setup_swaps {}
  for {set round 1} {$round <= 20} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin]
    if {[llength $paths] == 0} {
      break
    }
    set picked 0
    foreach path $paths {
      set chosen ""
      set largest 0.0
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
          if {[string match *_ASAP7_75t_L [[$inst getMaster] getName]] && $arrival - $previous > $largest} {
            set chosen $inst
            set largest [expr {$arrival - $previous}]
          }
        }
        set previous $arrival
      }
      if {$chosen ne ""} {
        set from [[$chosen getMaster] getName]
        set to [string map {_ASAP7_75t_L _ASAP7_75t_SL} $from]
        swap $chosen $to
        lappend setup_swaps "[$chosen getName] $from $to"
        incr picked
      }
    }
    puts "eco: setup round $round, [llength $paths] paths short, $picked cells made SLVT"
    if {$picked == 0} {
      break
    }
  }

  set file [open $swap_list w]
  foreach item [concat $slew_swaps $setup_swaps] {
    puts $file $item
  }
  close $file
  set file [open $report a]
  puts $file "[llength $slew_swaps] cells made LVT for slew"
  puts $file "[llength $setup_swaps] cells made SLVT for setup"
  close $file
  judge setup

  set file [open $setup_list w]
  foreach inst [$block getInsts] {
    if {![string match *_ASAP7_75t_L [[$inst getMaster] getName]] || [lsearch -exact $strong [$inst getName]] >= 0} {
      continue
    }
    set slack 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    puts $file "[$inst getName] $slack"
  }
  close $file
  exit
}

read_spef $spef

if {$step eq "hold"} {
  set file [open $setup_list]
  foreach line [split [read $file] \n] {
    set fields [split [string trim $line]]
    if {[llength $fields] == 2} {
      set setup_slack([lindex $fields 0]) [lindex $fields 1]
    }
  }
  close $file
  set slew_count [apply_swaps]
  set swaps {}
  set file [open $swap_list]
  foreach line [split [read $file] \n] {
    if {[llength [split [string trim $line]]] == 3} {
      lappend swaps [string trim $line]
    }
  }
  close $file
  judge before

  # one cell a short path and round, the LVT cell nearest the endpoint whose slow-corner
  # setup slack can take the swap
  set short {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend short [list [get_property $path endpoint] [get_property $path slack]]
  }
  set unfixed {}
  for {set round 1} {$round <= 10} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin]
    if {[llength $paths] == 0} {
      break
    }
    set unfixed {}
    set picked 0
    foreach path $paths {
      set chosen ""
      foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set name [$inst getName]
        if {![info exists setup_slack($name)] || $setup_slack($name) < $setup_guard} {
          continue
        }
        set chosen $inst
        break
      }
      if {$chosen eq ""} {
        lappend unfixed "[get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]]"
        continue
      }
      set name [$chosen getName]
      set from [[$chosen getMaster] getName]
      set to [string map {_ASAP7_75t_L _ASAP7_75t_R} $from]
      swap $chosen $to
      unset setup_slack($name)
      lappend swaps "$name $from $to"
      incr picked
    }
    puts "eco: round $round, [llength $paths] short paths, $picked cells swapped"
    if {$picked == 0} {
      break
    }
  }

  set file [open $swap_list w]
  foreach swap $swaps {
    puts $file $swap
  }
  close $file
  set file [open $report a]
  puts $file "[expr {[llength $swaps] - $slew_count}] cells made RVT"
  foreach item $unfixed {
    puts $file "left short: $item"
  }
  foreach item $short {
    lassign $item endpoint before
    set after [get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack]
    puts $file [format "  %-60s %7.2f ps -> %7.2f ps" [get_full_name $endpoint] $before $after]
  }
  close $file
  puts "eco: [expr {[llength $swaps] - $slew_count}] cells made RVT, [llength $unfixed] short paths left"
  lassign [judge after] setup hold
  if {$hold < 0} {
    error "eco: hold at $corner still $hold ps"
  }
  exit
}

# check and write
lassign [judge before] setup_before hold_before
set count [apply_swaps]
puts "eco: $count cells swapped"
lassign [judge after] setup hold
tee -variable slew_report {report_check_types -max_slew -violators}
set over [llength [regexp -all -inline {\(VIOLATED\)} $slew_report]]
set file [open $report a]
puts $file "$corner: $over pins over their slew limit after the swaps"
close $file
if {$setup < min(0, $setup_before) || $hold < min(0, $hold_before)} {
  error "eco: setup $setup ps, hold $hold ps at $corner"
}
if {$step eq "write"} {
  write_db $build/lane/5_3_eco.odb
}
