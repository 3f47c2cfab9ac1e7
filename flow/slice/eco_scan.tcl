source flow/settings.tcl
source $build/rules/slice/rules.tcl

# A lane chain begins on the top flop nearest its scan_in port (flow/scan/chain_heads.py), and that
# choice does not leave out the synchronizers. On slice 24 the head of chain 0 was the first stage of
# u_registers.u_request_sync, which then fed lane 0's scan_in[0] besides its second stage, and sign-off's
# crossings check failed on it. This pass moves such a first stage to the chain's end, just before its
# own second stage where that stage ends the chain, and takes the nearest core_clk flop from inside a top
# chain as the head. It changes connections only, and routes the changed nets again.
set step $::env(ECO_STEP)
if {$step ni {edit report}} {
  error "eco_scan: no step $step"
}
set route $build/slice/5_6_eco.odb
set eco $build/slice/5_7_eco.odb
set lane_chains 24
set top_chains {24 25 26 27 28 29}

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
foreach name {judge unroute route_changed keepouts remove_keepouts} {
  if {[info procs $name] eq ""} {
    error "eco_scan: no procedure $name in flow/slice/eco.tcl"
  }
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# the netlist writer escapes the brackets of a bus register's name
proc is_first_stage {inst} {
  return [regexp {sync[^.]*\.stage1(_reg)?(\\?\[\d+\\?\])?(_reg)?$} [$inst getName]]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Chain stops below a load, through buffer trees: a scan flop's SI, a lane's scan_in or a scan_out
# port. Hold repair buffered some scan outputs at the driver, so a buffer can also drive functional
# loads. Each stop comes with the highest load above it whose tree holds that stop and nothing else,
# where the chain can be cut without touching a functional load. The second element tells whether a
# functional load lies below.
proc stops_below {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[is_scan_flop $inst] && $pin eq "SI"} {
    return [list [list [list $iterm $iterm]] 0]
  }
  if {[[$inst getMaster] getName] eq "lmf_lane" && [string match scan_in* $pin]} {
    return [list [list [list $iterm $iterm]] 0]
  }
  if {![is_buffer $inst] || $pin ne "A"} {
    return [list {} 1]
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    return [list {} 0]
  }
  set pairs {}
  set functional 0
  foreach bterm [$output getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend pairs [list $bterm $bterm]
    } else {
      set functional 1
    }
  }
  foreach load [$output getITerms] {
    if {[$load getInst] eq $inst || ![$load isInputSignal]} {
      continue
    }
    lassign [stops_below $load] below below_functional
    lappend pairs {*}$below
    set functional [expr {$functional || $below_functional}]
  }
  if {[llength $pairs] == 1 && !$functional} {
    return [list [list [list $iterm [lindex $pairs 0 1]]] 0]
  }
  return [list $pairs $functional]
}

# the chain's next stop below a net, and the load where the link can be cut
proc chain_successor {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list $bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend found {*}[lindex [stops_below $iterm] 0]
  }
  if {[llength $found] != 1} {
    error "eco_scan: [llength $found] chain successors on [$net getName]"
  }
  return [lindex $found 0]
}

proc is_bterm {object} {
  return [string match *dbBTerm* $object]
}

# top flops of a chain in order, and the lanes that it passes
proc trace_chain {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set lanes {}
  for {set count 0} {$count < 5000} {incr count} {
    set stop [lindex [chain_successor $net] 1]
    if {[is_bterm $stop]} {
      return [list $flops $lanes]
    }
    set inst [$stop getInst]
    if {[[$inst getMaster] getName] eq "lmf_lane"} {
      lappend lanes [$inst getName]
      set pin [string map {scan_in scan_out} [[$stop getMTerm] getName]]
      set net [[$inst findITerm $pin] getNet]
    } else {
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
      error "eco_scan: chain $index ends open after [$inst getName]"
    }
  }
  error "eco_scan: chain $index does not end"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc write_chain_list {block file_name} {
  set lines {}
  for {set index 0} {$index < $::lane_chains} {incr index} {
    lappend lines [chain_line $block $index core_clk]
  }
  foreach index $::top_chains {
    lappend lines [chain_line $block $index [expr {$index == 29 ? "ring_clk" : "core_clk"}]]
  }
  set file [open $file_name w]
  puts $file [join $lines \n]
  close $file
}

proc chain_line {block index clock} {
  lassign [trace_chain $block $index] flops lanes
  set first [lindex $flops 0]
  set last [lindex $flops end]
  lassign [centre $first] first_x first_y
  lassign [centre $last] last_x last_y
  return [format "slice chain %d %s flops %d first %s (%.1f, %.1f) last %s (%.1f, %.1f)" $index $clock \
    [llength $flops] [$first getName] [expr {$first_x / 1000.0}] [expr {$first_y / 1000.0}] \
    [$last getName] [expr {$last_x / 1000.0}] [expr {$last_y / 1000.0}]]
}

if {$step eq "report"} {
  if {[llength $corners] != 1} {
    error "eco_scan: the report step takes one corner, not \"$corners\""
  }
  read_db $eco
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set output "/tmp/eco_scan_report_[pid].spef"
  file delete $output
  write_spef $output
  if {![file exists $output] || [file size $output] == 0} {
    error "eco_scan: nothing extracted"
  }
  read_spef $output
  file delete $output
  set ::clock_tree_built 1
  read_constraints slice
  set_propagated_clock [all_clocks]
  judge eco
  report_check_types -max_slew -max_capacitance -violators
  exit
}

read_db $route
set block [ord::get_db_block]

# chain heads that are first stages
set changed {}
for {set index 0} {$index < $lane_chains} {incr index} {
  lassign [trace_chain $block $index] flops lanes
  if {[llength $lanes] != 1 || [llength $flops] != 2} {
    error "eco_scan: lane chain $index has [llength $flops] top flops and lanes {$lanes}"
  }
  lassign $flops head tail
  if {![is_first_stage $head]} {
    continue
  }
  if {[is_first_stage $tail]} {
    error "eco_scan: chain $index begins and ends on first stages"
  }

  # the new head: the nearest core_clk flop inside a top chain, neither its first nor its last
  set inside {}
  foreach top [lrange $top_chains 0 end-1] {
    lassign [trace_chain $block $top] members
    foreach member [lrange $members 1 end-1] {
      if {![is_first_stage $member]} {
        lappend inside $member
      }
    }
  }
  lassign [port_centre [$block findBTerm "scan_in\[$index\]"]] port_x port_y
  set best ""
  set best_distance 0
  foreach flop $inside {
    lassign [centre $flop] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set new_head $best

  set port_net [[$head findITerm SI] getNet]
  set lane_bound [lindex [chain_successor [[$head findITerm QN] getNet]] 0]
  set lane_net [[$tail findITerm SI] getNet]
  set before [[$new_head findITerm SI] getNet]
  set head_output [[$new_head findITerm QN] getNet]
  set leading [lindex [chain_successor $head_output] 0]
  if {[is_bterm $leading]} {
    error "eco_scan: [$new_head getName] ends a chain"
  }
  set leading_net [$leading getNet]
  set lane_bound_net [$lane_bound getNet]

  # the new head leaves its top chain, whose next stop takes what fed it
  $leading disconnect
  $leading connect $before

  # port, new head, lane
  [$new_head findITerm SI] disconnect
  [$new_head findITerm SI] connect $port_net
  $lane_bound disconnect
  $lane_bound connect $head_output

  # lane, first stage, second stage (the tail)
  [$head findITerm SI] disconnect
  [$head findITerm SI] connect $lane_net
  [$tail findITerm SI] disconnect
  [$tail findITerm SI] connect [[$head findITerm QN] getNet]

  puts [format "eco_scan: chain %d head %s moved before %s, new head %s %.1f um from the port" $index \
    [$head getName] [$tail getName] [$new_head getName] [expr {$best_distance / 1000.0}]]
  foreach net [list $port_net $before $head_output $leading_net $lane_bound_net [[$head findITerm QN] getNet] $lane_net] {
    dict set changed [$net getName] $net
  }
}
puts "eco_scan: [dict size $changed] nets changed"

# first stages may still end no chain, nor feed a lane
foreach index $top_chains {
  lassign [trace_chain $block $index] flops
  if {[is_first_stage [lindex $flops end]]} {
    error "eco_scan: top chain $index ends on first stage [[lindex $flops end] getName]"
  }
}
for {set index 0} {$index < $lane_chains} {incr index} {
  lassign [trace_chain $block $index] flops
  if {[is_first_stage [lindex $flops 0]] || [is_first_stage [lindex $flops end]]} {
    error "eco_scan: lane chain $index still begins or ends on a first stage"
  }
}
write_chain_list $block $build/slice/scan_chains.txt

if {[dict size $changed] > 0} {
  # routing settings of the global-route stage
  lassign $rule_clock_trunk_layers trunk_bottom trunk_top
  set_routing_layers -signal M2-$rule_top_layer -clock $trunk_bottom-$trunk_top
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.3
  set_global_routing_layer_adjustment M4 0.25
  set_global_routing_layer_adjustment M5-$rule_top_layer 0.1

  set unrouted 0
  foreach net [dict values $changed] {
    incr unrouted [unroute $net]
    $net clearGuides
  }
  puts "eco_scan: wires of $unrouted nets removed"

  # the router keeps the new wires off the lanes' edges on M5 to M7, as in the ECO passes
  set obstructions [keepouts $block {} 1]
  global_route -allow_congestion -verbose
  remove_keepouts $obstructions
  route_changed $block 4 $build/slice/5_7_eco_drc.rpt
}
write_db $eco
