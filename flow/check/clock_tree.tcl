set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set level [expr {[info exists ::env(CLOCK_TREE_LEVEL)] ? $::env(CLOCK_TREE_LEVEL) : "slice"}]
set without_parasitics [expr {[info exists ::env(CLOCK_TREE_NO_SPEF)] && $::env(CLOCK_TREE_NO_SPEF) eq "1"}]

proc stop {message} {
  puts "clock_tree: $message"
  exit 1
}

if {$corner ni {SS TT FF}} {
  stop "set CORNER to SS, TT or FF"
}
if {$level ni {slice lane}} {
  stop "set CLOCK_TREE_LEVEL to slice or lane"
}
set report [expr {[info exists ::env(CLOCK_TREE_REPORT)] ? $::env(CLOCK_TREE_REPORT) : "$build/checks/clock_tree/$level-$corner.rpt"}]
file delete $report

# limits of the specification, in ps
set insertion_limit 600.0
set skew_limit 100.0

# inputs
set lane_netlist [expr {[info exists ::env(LANE_NETLIST)] ? $::env(LANE_NETLIST) : "$build/lane/6_final.v"}]
set lane_spef [expr {[info exists ::env(LANE_SPEF)] ? $::env(LANE_SPEF) : "$build/lane/6_final.spef"}]
set slice_netlist [expr {[info exists ::env(SLICE_NETLIST)] ? $::env(SLICE_NETLIST) : "$build/slice/6_final.v"}]
set slice_spef [expr {[info exists ::env(SLICE_SPEF)] ? $::env(SLICE_SPEF) : "$build/slice/6_final.spef"}]
if {$level eq "slice"} {
  set top lmf_slice
  set sdc flow/constraints/slice.sdc
  set netlists [list $lane_netlist $slice_netlist]
  set spefs [list lmf_lane $lane_spef lmf_slice $slice_spef]
} else {
  set top lmf_lane
  set sdc flow/constraints/lane.sdc
  set netlists [list $lane_netlist]
  set spefs [list lmf_lane $lane_spef]
}

set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach pattern {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SIMPLE_%s_211120.lib.gz SEQ_%s_220123.lib} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $pattern ${vt}_${corner}_nldm]
  }
}
# both SRAMs have only a typical view, which every corner reads
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_64x256.lib

set needed [concat $libraries $netlists [list $sdc]]
if {!$without_parasitics} {
  lappend needed {*}[dict values $spefs]
}
set missing {}
foreach file $needed {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  stop "cannot run without [join $missing {, }]"
}

# a parasitics file written for another module would only show up as unannotated nets
if {!$without_parasitics} {
  dict for {module spef} $spefs {
    set channel [open $spef]
    set head [read $channel 4096]
    close $channel
    if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $head -> design] || $design ne $module} {
      stop "$spef is not the parasitics of $module"
    }
  }
}

# the kit's libraries put timing groups on output pins, which says nothing about this design
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}

# tap cells have no timing view and are linked as empty boxes
suppress_msg 198
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top

# every cell with connections needs its Liberty, tap cells have none
set references {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical]} {
    dict lappend references [get_property $cell ref_name] $cell
  }
}
set unbound {}
set physical 0
dict for {reference cells} $references {
  if {[llength [get_lib_cells -quiet */$reference]]} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $cells]]} {
    lappend unbound "$reference ([llength $cells])"
  } else {
    incr physical [llength $cells]
  }
}
if {[llength $unbound]} {
  stop "no Liberty cell for [join $unbound {, }]"
}

# lane instances
if {$level eq "slice"} {
  set lanes {}
  foreach cell [get_cells -filter "ref_name == lmf_lane" *] {
    lappend lanes [get_full_name $cell]
  }
  set lanes [lsort $lanes]
  if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
    stop "lmf_slice has the lanes {$lanes}, u_lane0 to u_lane3 expected"
  }
  set levels [concat top $lanes]
} else {
  set lanes {}
  set levels top
}

# parasitics
proc find_driver {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [[sta::top_instance] find_pin $name]
  }
  if {$pin eq "" || $pin eq "NULL"} {
    stop "parasitic annotation names $name, which is neither a pin nor a port"
  }
  return $pin
}

proc has_loads {pin} {
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  return $loads
}

if {$without_parasitics} {
  set parasitics "none (development run)"
} else {
  # The top goes first. A net that crosses into a lane is stitched from both files, and
  # reading the top after the lanes would replace it with the top's part alone.
  set reads [list [list [dict get $spefs $top]]]
  foreach lane $lanes {
    lappend reads [list -path $lane $lane_spef]
  }

  # a warning means a net or pin that the netlist does not have, so the files disagree
  foreach arguments $reads {
    sta::redirect_string_begin
    set failed [catch {read_spef {*}$arguments} message]
    set output [sta::redirect_string_end]
    puts -nonewline $output
    if {$failed} {
      stop "read_spef $arguments failed: $message"
    }
    set warnings [regexp -all -inline -line {^Warning.*$} $output]
    if {[llength $warnings]} {
      stop "read_spef $arguments gave [llength $warnings] warnings, first [lindex $warnings 0]"
    }
  }

  # a driver without loads has nothing to annotate, and a tie cell's net never switches
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> count partial_count]} {
    stop "cannot read the parasitic annotation report\n$annotation"
  }
  set bare {}
  set loadless 0
  set partial {}
  set tied 0
  set section none
  foreach line [split $annotation "\n"] {
    if {[string match "Found * partially unannotated drivers." $line]} {
      set section partial
    } elseif {[string match "Found * unannotated drivers." $line]} {
      set section bare
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      set pin [find_driver $name]
      if {$section eq "bare"} {
        if {[has_loads $pin]} {
          lappend bare $name
        } else {
          incr loadless
        }
      } elseif {[$pin is_top_level_port] || ![string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend partial $name
      } else {
        incr tied
      }
    } elseif {![regexp {^  \S+$} $line] && $line ne ""} {
      stop "unexpected line in the parasitic annotation report: $line"
    }
  }
  if {$count != [llength $bare] + $loadless || $partial_count != [llength $partial] + $tied} {
    stop "the parasitic annotation report does not list every driver it counts\n$annotation"
  }
  if {[llength $bare]} {
    stop "[llength $bare] drivers without parasitics, first [lrange $bare 0 9]"
  }
  if {[llength $partial]} {
    stop "[llength $partial] drivers with loads missing from their parasitics, first [lrange $partial 0 9]"
  }
  set parasitics [join [dict values $spefs] ", "]
}

# clocks of the functional mode, propagated through the tree
set ::env(SIGNOFF_MODE) func
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$level eq "slice"} {
  set clocks {core_clk ring_clk}
} else {
  set clocks {core_clk}
}
foreach clock $clocks {
  if {![llength [get_clocks -quiet $clock]]} {
    stop "$sdc defines no clock $clock"
  }
}

# the latency report times the clock network alone, which the arrivals below then read
report_clock_latency -include_internal_latency -digits 1

# sinks are the clock pins of registers and SRAMs, not those of clock gates
set sinks [get_pins -hierarchical * -filter "is_register_clock == 1"]
set registers [all_registers -clock_pins]
foreach pin $sinks {
  set is_sink([get_full_name $pin]) 1
}
foreach pin $registers {
  if {![info exists is_sink([get_full_name $pin])]} {
    lappend sinks $pin
  }
}
if {![llength $sinks]} {
  stop "no register or SRAM clock pins in $top"
}

# active edge of each library clock pin, from its clock-to-output or setup arcs
proc active_edge {vertex} {
  set found ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "setup" "Latch En to Q"}} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $found
}

# arrivals at the active edge, in ps from the source edge
set time_scale 1e12
foreach clock $clocks {
  set edge_time($clock,rise) [expr {[[sta::find_clock $clock] time rise] * $time_scale}]
  set edge_time($clock,fall) [expr {[[sta::find_clock $clock] time fall] * $time_scale}]
}
foreach label $levels {
  set unclocked($label) 0
  set memories($label) 0
  foreach clock $clocks {
    set reached($label,$clock) 0
  }
}
set no_edge {}
set ideal {}
set unclocked_names {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set label [lindex [split $name /] 0]
  if {$label ni $lanes} {
    set label top
  }
  set vertex [lindex [$pin vertices] 0]
  set cell [get_cells -of_objects $pin]
  set kind [get_property $cell ref_name]/[get_property $pin lib_pin_name]
  if {![info exists edge_of($kind)]} {
    set edge_of($kind) [active_edge $vertex]
    set memory($kind) [get_property $cell is_memory]
  }
  if {$memory($kind)} {
    incr memories($label)
  }
  if {$edge_of($kind) eq ""} {
    lappend no_edge $name
    continue
  }
  set arrivals {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge_of($kind) $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark propagation]} {
        continue
      }
      if {$clock ni $clocks} {
        continue
      }
      if {$propagation eq "ideal"} {
        if {[lindex $ideal end] ne $name} {
          lappend ideal $name
        }
        continue
      }
      set source [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {[$path arrival] * $time_scale - $edge_time($clock,$source)}]
      set key $clock,$side
      if {![dict exists $arrivals $key] || ($side eq "min" && $time < [dict get $arrivals $key]) || ($side eq "max" && $time > [dict get $arrivals $key])} {
        dict set arrivals $key $time
      }
    }
    $paths finish
  }
  set clocked 0
  foreach clock $clocks {
    if {[dict exists $arrivals $clock,max] && [dict exists $arrivals $clock,min]} {
      set late [dict get $arrivals $clock,max]
      lappend arrival($clock) [list $late [dict get $arrivals $clock,min] $name]
      if {[incr reached($label,$clock)] == 1} {
        set low($label,$clock) $late
        set high($label,$clock) $late
      }
      set low($label,$clock) [expr {min($low($label,$clock), $late)}]
      set high($label,$clock) [expr {max($high($label,$clock), $late)}]
      set clocked 1
    }
  }
  if {!$clocked} {
    incr unclocked($label)
    lappend unclocked_names $name
  }
}

# the worst related pair, with common path pessimism removed. This OpenSTA fails on the -clocks
# option of report_clock_skew, so every clock is reported at once and the report is split.
sta::redirect_string_begin
report_clock_skew -setup -digits 1
set skew_report [sta::redirect_string_end]
puts $skew_report
set clock ""
foreach line [split $skew_report "\n"] {
  if {[regexp {^Clock (\S+)$} $line -> clock]} {
    continue
  }
  foreach field {source target uncertainty CRPR setup} pattern {{source latency (\S+)} {target latency (\S+)} {clock uncertainty} CRPR {setup skew}} {
    if {[regexp "^\\s*(\[-\\d.\]+) $pattern" $line -> value name]} {
      set skew_field($clock,$field) [list $value $name]
    }
  }
}
foreach clock $clocks {
  if {[info exists skew_field($clock,setup)]} {
    lassign $skew_field($clock,source) launch from
    lassign $skew_field($clock,target) capture to
    set pair($clock) [format "%.1f ps from %s (%.1f) to %s (%.1f), uncertainty %.1f, CRPR %.1f" \
      [lindex $skew_field($clock,setup) 0] $from $launch $to [expr {-$capture}] \
      [lindex $skew_field($clock,uncertainty) 0] [lindex $skew_field($clock,CRPR) 0]]
  }
}

# results
set failures {}
if {[llength $no_edge]} {
  lappend failures "[llength $no_edge] sinks without an active edge, first [lindex $no_edge 0]"
}
if {[llength $ideal]} {
  lappend failures "[llength $ideal] sinks reached by an ideal clock, first [lindex $ideal 0]"
}
if {[llength $unclocked_names]} {
  lappend failures "[llength $unclocked_names] sinks reached by no clock, first [lrange $unclocked_names 0 4]"
}
foreach lane $lanes {
  set total 0
  foreach clock $clocks {
    incr total $reached($lane,$clock)
  }
  if {!$total} {
    lappend failures "no clocked sink in $lane"
  }
}

set lines {}
lappend lines "clock tree of $top at $corner, SDC mode func, clocks propagated"
lappend lines "netlists: [join $netlists {, }]"
lappend lines "parasitics: $parasitics"
if {$physical} {
  lappend lines "physical-only cells without timing: $physical"
}
lappend lines ""
lappend lines "insertion is the late arrival at the active edge from the source edge, source latency included"
lappend lines "skew is the spread of late arrivals over the clock's sinks"
lappend lines [format "%-9s %7s %8s %8s %8s %8s  %-6s  %s" clock sinks "min ps" "max ps" "skew ps" "early ps" result "earliest and latest sink"]
foreach clock $clocks {
  if {![info exists arrival($clock)]} {
    lappend failures "$clock reaches no sink"
    lappend lines [format "%-9s %7d %8s %8s %8s %8s  %-6s" $clock 0 - - - - FAIL]
    continue
  }
  set ordered [lsort -real -index 0 $arrival($clock)]
  lassign [lindex $ordered 0] earliest_late earliest_early earliest_name
  lassign [lindex $ordered end] latest_late latest_early latest_name
  set earliest_early [tcl::mathfunc::min {*}[lmap sink $ordered {lindex $sink 1}]]
  set skew [expr {$latest_late - $earliest_late}]
  set result PASS
  if {$latest_late > $insertion_limit} {
    set result FAIL
    lappend failures [format "%s insertion %.1f ps over %.0f ps at %s" $clock $latest_late $insertion_limit $latest_name]
  }
  if {$skew > $skew_limit} {
    set result FAIL
    lappend failures [format "%s skew %.1f ps over %.0f ps" $clock $skew $skew_limit]
  }
  lappend lines [format "%-9s %7d %8.1f %8.1f %8.1f %8.1f  %-6s  %s, %s" $clock [llength $ordered] $earliest_late $latest_late $skew $earliest_early $result $earliest_name $latest_name]
}
lappend lines "early ps is the least early arrival, so late max minus early ps bounds the spread with derates"

lappend lines ""
lappend lines "sinks by level"
set header [format "%-8s" level]
foreach clock $clocks {
  append header [format " %9s" $clock]
}
lappend lines "$header [format "%9s %9s" unclocked srams]"
foreach label $levels {
  set row [format "%-8s" $label]
  foreach clock $clocks {
    append row [format " %9d" $reached($label,$clock)]
  }
  lappend lines "$row [format "%9d %9d" $unclocked($label) $memories($label)]"
}
lappend lines ""
lappend lines "late arrival by level, min to max ps"
lappend lines $header
foreach label $levels {
  set row [format "%-8s" $label]
  foreach clock $clocks {
    if {$reached($label,$clock)} {
      append row [format " %9s" [format "%.0f-%.0f" $low($label,$clock) $high($label,$clock)]]
    } else {
      append row [format " %9s" -]
    }
  }
  lappend lines $row
}

lappend lines ""
lappend lines "worst setup skew of related registers, late launch minus early capture"
foreach clock $clocks {
  if {[info exists pair($clock)]} {
    lappend lines "$clock $pair($clock)"
  } else {
    lappend lines "$clock no related registers"
  }
}

lappend lines ""
foreach failure $failures {
  lappend lines "failure: $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
lappend lines "result $corner $verdict"

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
if {$verdict ne "PASS"} {
  exit 1
}
