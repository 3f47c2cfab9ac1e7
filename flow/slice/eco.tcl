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
} elseif {$pass == 3} {
  set route $build/slice/5_4_eco.odb
  set stage 5_5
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


# Pass 2 also repairs what the first pass's route left. On slices 16 and 16c the first pass's global
# route took changed fetch-stream nets from the lanes' west pins (M4) up to M7 in the gcell column that
# straddles each lane's west edge (x 5.70 to 6.27 um against an edge at 6.00 um), since the strip's M5
# column beside it was full; the detailed router then dropped the via stack inside the lane's M5 and M6
# obstruction (7 shorts at sign-off, runs/slice_hold.rst). The route before the ECO had taken the same
# nets on M4 and M5 within the strip. Pass 2 keeps M5 to M7 out of that column while it routes, routes
# again every net whose guides use it, and keeps M3 and above off the power via pads beside the one
# spacing violation that every route of the slice has left (M3, VSS, west strip).
proc previous_violations {report} {
  if {![file readable $report]} {
    error "eco: no router report $report of the first pass"
  }
  set file [open $report r]
  set text [read $file]
  close $file
  set violations {}
  foreach block [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    if {![regexp {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
      $block -> sources x1 y1 x2 y2 layer]} {
      error "eco: unparsed violation in $report: $block"
    }
    set nets {}
    foreach source $sources {
      if {[string match net:* $source]} {
        lappend nets [string range $source 4 end]
      }
    }
    lappend violations [list [string trim [lindex [split $block \n] 0]] $nets $layer $x1 $y1 $x2 $y2]
  }
  return $violations
}

proc keepouts {block violations lane_edges} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set obstructions {}
  # M5 to M7 in the gcell columns that straddle each lane's west and east edges, 0.3 um either side of
  # the edge. Slice 17's first pass met the same at lane 2's east pins (193 violations at x 188 um).
  # The keep-out covers whole gcell columns: the global router only lowers the capacity of a gcell
  # that a keep-out covers in part, and on slice 17 still ran M7 across lane 1's east edge.
  set half [expr {round(0.3 * $dbu)}]
  set columns [$block getGCellGrid]
  if {$columns eq "NULL"} {
    error "eco: no gcell grid in the routed database"
  }
  set grid_x [lsort -integer [$columns getGridX]]
  set grid_y [lsort -integer [$columns getGridY]]
  foreach inst [$block getInsts] {
    if {!$lane_edges || [[$inst getMaster] getName] ne "lmf_lane"} {
      continue
    }
    set box [$inst getBBox]
    foreach edge [list [$box xMin] [$box xMax]] {
      set low [expr {$edge - $half}]
      set high [expr {$edge + $half}]
      foreach line $grid_x {
        if {$line <= $edge - $half} {
          set low $line
        }
      }
      foreach line [lreverse $grid_x] {
        if {$line >= $edge + $half} {
          set high $line
        }
      }
      # the rows that straddle the lane's south and north edges too, or nets from the channels cross there
      set bottom [$box yMin]
      set top [$box yMax]
      foreach line $grid_y {
        if {$line <= [$box yMin]} {
          set bottom $line
        }
      }
      foreach line [lreverse $grid_y] {
        if {$line >= [$box yMax]} {
          set top $line
        }
      }
      foreach name {M5 M6 M7} {
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $name] $low $bottom $high $top]
      }
    }
  }
  # A power via pad beside a spacing violation on M3 and above is kept out at its width, one rail
  # pitch either side of the violation. The router ends short M3 wires of pin access within 14 nm of
  # the pads of the west strip's power straps and does not repair them.
  # Inside a lane the power shape is the lane's own, and the lane's edges and the net's new route
  # stand for it.
  set pitch [expr {round(0.54 * $dbu)}]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lmf_lane"} {
      lappend lanes [$inst getBBox]
    }
  }
  foreach violation $violations {
    lassign $violation type nets layer x1 y1 x2 y2
    if {$layer in {M1 M2} || ([lsearch -exact $nets VSS] < 0 && [lsearch -exact $nets VDD] < 0)} {
      continue
    }
    set box [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    set inside 0
    foreach lane $lanes {
      if {[lindex $box 0] >= [$lane xMin] && [lindex $box 2] <= [$lane xMax] &&
          [lindex $box 1] >= [$lane yMin] && [lindex $box 3] <= [$lane yMax]} {
        set inside 1
      }
    }
    if {$inside} {
      continue
    }
    set near [expr {round(0.1 * $dbu)}]
    set low [lindex $box 1]
    set high [lindex $box 3]
    set found 0
    foreach power {VSS VDD} {
      if {[lsearch -exact $nets $power] < 0} {
        continue
      }
      foreach swire [[$block findNet $power] getSWires] {
        # the grid's pads on the layer are drawn as rectangles of their own beside the vias
        foreach pad [$swire getWires] {
          if {[$pad isVia] || [[$pad getTechLayer] getName] ne $layer} {
            continue
          }
          if {[$pad xMin] > [lindex $box 2] + $near || [$pad xMax] < [lindex $box 0] - $near ||
              [$pad yMin] > [lindex $box 3] + $near || [$pad yMax] < [lindex $box 1] - $near} {
            continue
          }
          lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
            [$pad xMin] [expr {$low - $pitch}] [$pad xMax] [expr {$high + $pitch}]]
          incr found
          # In the clean session the strap's column is also closed on the layer at every pin of that
          # net that reaches into it, so that the router reaches those pins beside the strap. On slice
          # 16d the window alone moved the net's violation to the next pad.
          if {!$lane_edges} {
            foreach name $nets {
              if {$name in {VSS VDD}} {
                continue
              }
              foreach iterm [[find_net $block $name] getITerms] {
                set pin [$iterm getBBox]
                if {[$pin xMin] < [$pad xMax] && [$pin xMax] > [$pad xMin]} {
                  lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
                    [$pad xMin] [expr {[$pin yMin] - $near}] [$pad xMax] [expr {[$pin yMax] + $near}]]
                }
              }
            }
          }
        }
      }
    }
    if {$found == 0} {
      error "eco: no power shape on $layer beside the violation at $x1 $y1"
    }
  }
  puts "eco: [llength $obstructions] routing keep-outs"
  return $obstructions
}

proc lane_edge_keepouts {obstructions} {
  set edges {}
  foreach obstruction $obstructions {
    if {[[[$obstruction getBBox] getTechLayer] getName] in {M5 M6 M7}} {
      lappend edges $obstruction
    }
  }
  return $edges
}

# the router's report prints names without the escapes of the database
proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc remove_keepouts {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

# The lanes' edge keep-outs beside a violation of the first pass, within 1 um. Pass 2 routes again only
# the nets guided across those: on slice 17 it routed again every net guided across any lane edge, 604
# nets with legal wires among them, and setup at SS went from +0.51 ps estimated to -84.45 ps routed.
proc violated_edges {edges violations} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set near [expr {round(1.0 * $dbu)}]
  set kept {}
  foreach edge $edges {
    set box [$edge getBBox]
    foreach violation $violations {
      lassign $violation type nets layer x1 y1 x2 y2
      if {round($x1 * $dbu) - $near < [$box xMax] && round($x2 * $dbu) + $near > [$box xMin] &&
          round($y1 * $dbu) - $near < [$box yMax] && round($y2 * $dbu) + $near > [$box yMin]} {
        lappend kept $edge
        break
      }
    }
  }
  return $kept
}

# the signal nets to route again: those named in a violation on M3 and above, and those whose guides
# run on a kept-out layer across a keep-out
proc nets_to_reroute {block violations obstructions} {
  set names {}
  foreach violation $violations {
    lassign $violation type nets layer
    if {$layer ni {M1 M2}} {
      lappend names {*}$nets
    }
  }
  set boxes {}
  foreach obstruction $obstructions {
    set box [$obstruction getBBox]
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      set g [$guide getBox]
      foreach box $boxes {
        lassign $box name x1 y1 x2 y2
        if {$name eq $layer && [$g xMin] < $x2 && [$g xMax] > $x1 && [$g yMin] < $y2 && [$g yMax] > $y1} {
          lappend names [$net getName]
        }
      }
    }
  }
  set result {}
  foreach name [lsort -unique $names] {
    set net [find_net $block $name]
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      dict set result [$net getName] $net
    }
  }
  return [dict values $result]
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
  set obstructions {}
  if {$pass == 2} {
    # The guides already keep out of the lanes' edges. The power pads beside a spacing violation of
    # either route so far are kept out, and the signal nets of the first route's such violations are
    # routed again.
    set first_violations [previous_violations $build/slice/${stage}_eco_first_drc.rpt]
    # the first pass's clean session writes no report where it stops early (slice 18)
    set earlier {}
    if {[file exists $build/slice/5_3_eco_drc.rpt]} {
      set earlier [previous_violations $build/slice/5_3_eco_drc.rpt]
    }
    set obstructions [keepouts $block [concat $earlier $first_violations] 0]
    foreach violation $first_violations {
      lassign $violation type nets layer
      if {$layer in {M1 M2} || ([lsearch -exact $nets VSS] < 0 && [lsearch -exact $nets VDD] < 0)} {
        continue
      }
      foreach name $nets {
        if {$name ni {VSS VDD} && [unroute [find_net $block $name]]} {
          puts "eco: $name routed again beside a power pad"
        }
      }
    }
  }
  route_changed $block $iterations $build/slice/${stage}_eco_drc.rpt
  remove_keepouts $obstructions
  # the clean route stands only where it leaves fewer violations than the first
  set before [llength [previous_violations $build/slice/${stage}_eco_first_drc.rpt]]
  set report $build/slice/${stage}_eco_drc.rpt
  set after [expr {[file exists $report] ? [llength [previous_violations $report]] : 0}]
  if {$after >= $before} {
    error "eco: the clean route left $after violations against the first route's $before"
  }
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

# Flat timing reads lane-to-top hold worse than the lane's timing model does: on slice 17 the endpoint
# u_crossbar.bundle_out[131]_reg read -16.1 ps at FF flat (make flat-sta) and -9.02 ps in sign-off,
# through the model. The second pass repairs hold with the lanes' early output delays derated a further
# 5% (0.90 against the constraints' 0.95), about 8 to 10 ps on a lane output at FF, so that both readings
# meet. This is a repair setting of this session only; the report sessions and sign-off time the
# constraints as written.
if {$step eq "edit" && $pass == 2} {
  set_timing_derate -early 0.90 -cell_delay [get_cells -filter "ref_name == lmf_lane" *]
}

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

# The tree stage balances the top's register groups on estimated clock wires, which on slice 22 read
# the column's long east runs up to 46 ps slow against the routed extraction. A leaf buffer whose
# registers now arrive more than 15 ps before the lanes' earliest registers (lane pin plus the lane's
# own earliest insertion) is swapped to RVT, which keeps its footprint and wires and adds about 16 ps
# on a BUFx16f at SS.
lassign [exec cat $build/lane/clock_insertion.txt] lane_mean lane_earliest lane_latest
set lane_low 1e9
foreach pin [get_pins u_lane*/core_clk] {
  set lane_low [expr {min($lane_low, [get_property $pin arrival_max_rise] + $lane_earliest)}]
}
set sink_cells [concat [get_cells -filter "ref_name =~ SDF*"] [get_cells -filter "ref_name =~ DFF*"]]
set sink_pins [concat [get_pins -of_objects $sink_cells -filter "name == CLK"] \
  [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_64x256"] -filter "name == clk"]]
set group_low [dict create]
foreach pin $sink_pins {
  if {[lsearch -exact [get_name [get_property $pin clocks]] core_clk] < 0} {
    continue
  }
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  set arrival [get_property $pin arrival_max_rise]
  set name [[$driver getInst] getName]
  if {![dict exists $group_low $name] || $arrival < [dict get $group_low $name]} {
    dict set group_low $name $arrival
  }
}
set swapped 0
dict for {name arrival} $group_low {
  if {$arrival >= $lane_low - 15.0} {
    continue
  }
  set leaf [$block findInst $name]
  set master [[$leaf getMaster] getName]
  if {![regsub {^(BUF.*)_ASAP7_75t_L$} $master {\1_ASAP7_75t_R} slower]} {
    puts [format "eco: clock group of %s (%s) at %.1f ps against the lanes' %.1f ps, left" $name $master $arrival $lane_low]
    continue
  }
  $leaf swapMaster [[ord::get_db] findMaster $slower]
  puts [format "eco: clock group of %s at %.1f ps against the lanes' %.1f ps, %s to %s" $name $arrival $lane_low $master $slower]
  incr swapped
}
puts "eco: $swapped early clock leaves swapped to RVT"
judge clock

# routing settings of the global-route stage
set_dont_use $dont_use_cells
set_placement_padding -masters $rule_padded_masters -left $rule_padding_sites -right $rule_padding_sites
lassign $rule_clock_trunk_layers trunk_bottom trunk_top
set_routing_layers -signal M2-$rule_top_layer -clock $trunk_bottom-$trunk_top
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-$rule_top_layer 0.1

# Pass 3 routes again, without the lanes' edge keep-outs, every net over the slew limit at the slow
# corner, and changes no cell. On slice 18 the first pass's global route took two nets round the
# keep-outs at lane 2's corners, where M3 was full (293 um of wire for 52 um of distance, 469 ps of
# slew at SS), and the second pass's repair_design, which buffers by estimated wires, left them.
if {$pass == 3} {
  tee -variable slews {report_check_types -max_slew -violators -corner SS -max_count 100000}
  set again [dict create]
  foreach line [split $slews \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match ---* $line] || [string match "Pin *Limit*Slew*Slack" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      error "eco: unparsed slew line: $line"
    }
    set split [string last / $pin]
    if {$split < 0} {
      set net [[$block findBTerm $pin] getNet]
    } else {
      set name [string range $pin 0 [expr {$split - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL"} {
        error "eco: no instance for $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    }
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      error "eco: $pin over the slew limit on [$net getName], which this pass does not route"
    }
    dict set again [$net getName] $net
  }
  foreach net [dict values $again] {
    set box [$net getTermBBox]
    puts [format "eco: %s routed again, its pins %.1f um apart" [$net getName] \
      [expr {double([$box dx] + [$box dy]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
    unroute $net
    $net clearGuides
  }
  puts "eco: [dict size $again] nets over the slew limit at SS routed again"
  if {[dict size $again] > 0} {
    global_route -allow_congestion -verbose
    route_changed $block 4 $build/slice/${stage}_eco_drc.rpt
  }
  write_db $eco
  exit
}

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

# The keep-outs stand before the global router reads the grid. Pass 1 keeps M5 to M7 out of the
# lanes' edges too: its incremental global route sees only the nets that the session changes, and on
# slice 17 it took new nets across lane 2's east edge (240 of its 279 router violations there).
if {$pass == 2} {
  # the first pass's result is its clean session only where that left fewer violations (Makefile)
  set violations [previous_violations $build/slice/5_3_eco_first_drc.rpt]
  if {[file exists $build/slice/5_3_eco_drc.rpt]} {
    set clean [previous_violations $build/slice/5_3_eco_drc.rpt]
    if {[llength $clean] < [llength $violations]} {
      set violations $clean
    }
  }
  set obstructions [keepouts $block $violations 1]
} else {
  set obstructions [keepouts $block {} 1]
}

# The global routes carry the overflow of the first route. Every incremental update must allow it,
# or the router rips up and reroutes each net through an overflowed gcell, wires and all.
if {$pass == 1} {
  global_route -start_incremental -allow_congestion
}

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
# pass 2: the nets of the first pass's violations and those guided through a lane's edge are routed
# again. The incremental global route of a session that reads a routed database knows only the nets
# that the session itself changes (it found no routed net, and rerouted none that was unrouted by
# script), so pass 2 routes every unrouted net in a global route of its own, which skips routed nets.
if {$pass == 2} {
  set edges [violated_edges [lane_edge_keepouts $obstructions] $violations]
  puts "eco: [llength $edges] of [llength [lane_edge_keepouts $obstructions]] lane-edge keep-outs beside a first-pass violation"
  set again [nets_to_reroute $block $violations $edges]
  foreach net $again {
    incr unrouted [unroute $net]
    $net clearGuides
    puts "eco: [$net getName] routed again"
  }
  puts "eco: [llength $again] nets routed again for the first pass's violations and the keep-outs"
}
puts "eco: wires of $unrouted nets removed"
if {$pass == 1} {
  global_route -end_incremental -allow_congestion
  # The route before the ECO has legal wires beside the lanes' edges, and the changed nets' guides
  # now keep off them, so the edges go before the detailed route.
  remove_keepouts $obstructions
  set obstructions {}
} else {
  global_route -allow_congestion -verbose
  foreach net [nets_to_reroute $block {} [violated_edges [lane_edge_keepouts $obstructions] $violations]] {
    error "eco: [$net getName] still guided through a lane's edge"
  }
  set edges [lane_edge_keepouts $obstructions]
  # The lanes' edges only steered the global route. Kept for the detailed route, they would stand on
  # routed wires beside the edge that are legal without them.
  remove_keepouts $edges
  set kept {}
  foreach obstruction $obstructions {
    if {$obstruction ni $edges} {
      lappend kept $obstruction
    }
  }
  set obstructions $kept
}

# detailed route of the changed nets, first pass
route_changed $block 4 $build/slice/${stage}_eco_first_drc.rpt
remove_keepouts $obstructions
write_db $first
