source flow/settings.tcl
source $build/rules/slice/rules.tcl
read_db $build/slice/3_place.odb
read_constraints slice
set block [ord::get_db_block]

set_dont_use $dont_use_cells
lassign $rule_clock_trunk_layers trunk_bottom trunk_top
set_routing_layers -signal M2-$rule_top_layer -clock $trunk_bottom-$trunk_top
set_placement_padding -masters $rule_padded_masters -left $rule_padding_sites -right $rule_padding_sites
# clock wires are estimated on the trunk layers, horizontal on the lower and vertical on the upper
set_wire_rc -clock -layers [list $trunk_bottom $trunk_top]

# clock gates split by location, as in the lane
source flow/lane/clock_gates.tcl
split_clock_gates $block ICGx4_ASAP7_75t_L 16 20.0
global_connect
detailed_placement

# the copies multiply the load on scan_en, whose slew reached about 1 ns at the gates
estimate_parasitics -placement
repair_design
detailed_placement

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  return $output
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

# every core_clk sink comes off the port net, to be fed again through the trunk below
set root [[$block findBTerm core_clk] getNet]
set lane_pins {}
set top_sinks {}
set sram_pins {}
foreach iterm [$root getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "lmf_lane"} {
    lappend lane_pins $iterm
  } elseif {[$master isBlock]} {
    lappend sram_pins $iterm
  } else {
    lappend top_sinks $iterm
  }
  $iterm disconnect
}
puts "core_clk sinks: [llength $lane_pins] lanes, [llength $sram_pins] SRAMs, [llength $top_sinks] top cells"

# geometry from the placed lanes: the vertical channel east of them, and each lane's channel to the south
set lanes {}
foreach iterm $lane_pins {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  lappend lanes [list $iterm [um $x] [um $y] [um [$box yMin]] [um [$box xMax]]]
}
set lanes [lsort -real -index 2 $lanes]
set core [$block getCoreArea]
set channel_x [expr {[lindex $lanes 0 4] + 5.0}]
set previous_top [um [$core yMin]]
set lane_channels {}
foreach lane $lanes {
  set bottom [lindex $lane 3]
  lappend lane_channels [expr {($previous_top + $bottom) / 2.0}]
  set previous_top [um [[[[lindex $lane 0] getInst] getBBox] yMax]]
}

# Trunk from the south-west port east along the strip south of the lowest lane and north in the vertical
# channel to the middle of the lanes' clock pins. Each run of about 190 um is driven by one x24 buffer,
# since a repeater in its middle adds about 10 ps at the slow corner.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set strip_y [lindex $lane_channels 0]
set center_y [expr {([lindex $lanes 0 2] + [lindex $lanes end 2]) / 2.0}]
set net [clock_buffer clock_trunk_0 BUFx24_ASAP7_75t_L [expr {[um [$port_box xMax]] + 2.0}] $strip_y $root]
set net [clock_buffer clock_trunk_1 BUFx24_ASAP7_75t_L $channel_x $strip_y $net]
set center [clock_buffer clock_center BUFx24_ASAP7_75t_L $channel_x $center_y $net]
# The centre drives the two legs of the H alone. On slice 17 it also fed the column's roots and the west
# strip, 413 um of wire in all: its net had 132 to 160 ps of slew at SS on the routed wires, and the
# north leg's buffer took its clock 21 ps after the south leg's. The column and the strip hang on a
# second buffer beside it, on the same trunk net.
set side [clock_buffer clock_side BUFx24_ASAP7_75t_L [expr {$channel_x + 2.0}] $center_y $net]

# H to the lanes: equal legs north and south in the channel, then a repeater at the mouth of each lane's
# channel and one driver in the channel. Without the repeater each leg was one net of about 310 um, and on
# the global routes lane 0's driver saw 334 ps of slew at SS.
set south_y [expr {([lindex $lanes 0 2] + [lindex $lanes 1 2]) / 2.0}]
set north_y [expr {([lindex $lanes 2 2] + [lindex $lanes 3 2]) / 2.0}]
set south [clock_buffer clock_h_south BUFx16f_ASAP7_75t_L $channel_x $south_y $center]
set north [clock_buffer clock_h_north BUFx16f_ASAP7_75t_L $channel_x $north_y $center]
set lane_drivers {}
foreach lane $lanes channel_y $lane_channels index {0 1 2 3} {
  set leg [expr {$index < 2 ? $south : $north}]
  set feed [clock_buffer clock_lane_feed_$index BUFx16f_ASAP7_75t_L $channel_x $channel_y $leg]
  set lane_net [clock_buffer clock_lane_driver_$index BUFx12f_ASAP7_75t_L [lindex $lane 1] $channel_y $feed]
  [lindex $lane 0] connect $lane_net
  lappend lane_drivers clock_lane_driver_$index
}

# The column's gate copies and its free registers get roots of their own beside the center, so that
# the free registers can be delayed by the gate's own delay. The west strip gets a third root, fed
# along the middle channel, because from the column's tree its sinks ran 100 ps late with slews above
# 200 ps. The few registers in the lanes' channels are hung on leaves of their own after the tree.
set column_x [expr {$channel_x + 8.0}]
set column_root [clock_buffer clock_column BUFx16f_ASAP7_75t_L $column_x $center_y $side]
set column_registers_root [clock_buffer clock_column_registers BUFx16f_ASAP7_75t_L [expr {$column_x + 2.0}] $center_y $side]
set west_edge [lindex $lanes 0 4]
set middle_y [lindex $lane_channels 2]
set net [clock_buffer clock_west_feed_0 BUFx24_ASAP7_75t_L $channel_x $center_y $side]
set net [clock_buffer clock_west_feed_1 BUFx24_ASAP7_75t_L [expr {$channel_x / 2.0}] $middle_y $net]
set west_root [clock_buffer clock_west BUFx16f_ASAP7_75t_L 3.0 $middle_y $net]
set strip_edge [um [[[[lindex $lanes 0 0] getInst] getBBox] xMin]]
set channel_pins {}
set strip_sinks {}
foreach iterm $top_sinks {
  lassign [$iterm getAvgXY] found x y
  if {[um $x] < $strip_edge} {
    lappend strip_sinks [list $iterm [um $y]]
  } elseif {[um $x] < $west_edge} {
    lappend channel_pins $iterm
  } elseif {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm connect $column_root
  } else {
    $iterm connect $column_registers_root
  }
}
# The west strip is a few microns wide and as tall as the core, so its tree is a binary split along y
# with equal wires at each level. The tree builder's tree there had two leaves for 24 gate copies and
# 150 ps of slew at their clock pins. Gates and registers get separate leaves, so that the registers
# in front of no gate can be delayed on their own.
proc strip_tree {name net sinks x low high levels} {
  set middle [expr {($low + $high) / 2.0}]
  if {$levels == 0} {
    set gates {}
    set registers {}
    foreach sink $sinks {
      if {[string match ICG* [[[[lindex $sink 0] getInst] getMaster] getName]]} {
        lappend gates [lindex $sink 0]
      } else {
        lappend registers [lindex $sink 0]
      }
    }
    foreach kind {gates registers} {
      set pins [set $kind]
      if {[llength $pins] == 0} {
        continue
      }
      set leaf [clock_buffer ${name}_$kind BUFx12f_ASAP7_75t_L $x $middle $net]
      foreach pin $pins {
        $pin connect $leaf
      }
    }
    return
  }
  foreach half {0 1} bottom [list $low $middle] top [list $middle $high] {
    set part {}
    foreach sink $sinks {
      set y [lindex $sink 1]
      if {$y >= $bottom && ($y < $top || ($half == 1 && $y <= $top))} {
        lappend part $sink
      }
    }
    if {[llength $part] == 0} {
      continue
    }
    set branch [clock_buffer ${name}_$half BUFx16f_ASAP7_75t_L $x [expr {($bottom + $top) / 2.0}] $net]
    strip_tree ${name}_$half $branch $part $x $bottom $top [expr {$levels - 1}]
  }
}
strip_tree clock_strip $west_root $strip_sinks 3.0 [um [$core yMin]] [um [$core yMax]] 2
detailed_placement

# LVT buffers throughout, since at the slow corner the column's stock tree of x6 buffers took 490 ps. The
# gate copies spread over the whole column, so their macro tree is clustered like the registers' tree;
# with the stock clusters its long leaf wires were buffered after balancing and ran 300 ps late. The
# tree builder buffers its own long wires every 80 um, since the wire repair below put an extra buffer
# in a few branches only (the north-west corner ran 55 ps late). As in the lane, no dummy loads.
clock_tree_synthesis -clk_nets [list [$column_root getName] [$column_registers_root getName] ring_clk] \
  -root_buf BUFx24_ASAP7_75t_L -tree_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -macro_clustering_size 20 -macro_clustering_max_diameter 50 \
  -distance_between_buffers 80 -dont_use_dummy_load

# The stock wire repair splits the trunk's runs, so it is held to wires longer than those.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 200

# The wire repair splits the centre's net, and it can leave one leg of the H behind a buffer that the
# other leg does not pass: on slice 15 max_length25188 stood ahead of clock_h_north only, and lanes 0 and 1
# got their clock about 40 ps after lanes 2 and 3. The later leg is fed from the earlier leg's input net.
proc buffers_below_center {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set depth 0
  while {[$inst getName] ne "clock_center"} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || [incr depth] > 20} {
      error "cts: $name is not fed from clock_center"
    }
    set inst [$driver getInst]
  }
  return $depth
}
set legs [dict create clock_h_north [buffers_below_center clock_h_north] clock_h_south [buffers_below_center clock_h_south]]
puts "H legs, buffers from the centre: $legs"
if {[dict get $legs clock_h_north] != [dict get $legs clock_h_south]} {
  lassign [lsort -stride 2 -index 1 -integer $legs] early early_depth late late_depth
  set pin [[$block findInst $late] findITerm A]
  set feed [[[$block findInst $early] findITerm A] getNet]
  $pin disconnect
  $pin connect $feed
  puts "H legs: $late fed from [$feed getName] beside $early"
}

# The H's own nets are runs of up to 190 um on the trunk layers. On slice 18 the centre's net had 33 fF of
# its 49 fF and lane 2's feed 19 fF of its 22 fF as coupling to signal wires, and lane 1 arrived 19 to 24 ps
# after the other lanes. Double spacing on the trunk layers takes most of that coupling away. The width
# stays at the layer's own, since the deck forbids an even multiple of the minimum width on M6 and M7
# (M6.W.3 and M7.W.3, 34 markers in slice sign-off run 11 with double width).
create_ndr -name clock_trunk -spacing [list M1:$rule_top_layer *1 $trunk_bottom:$trunk_top *2]
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [$block getNets] {
  if {[regexp {^clock_(trunk_[0-9]+|center|side|h_north|h_south|lane_feed_[0-9]+|west_feed_[0-9]+)_out$} [$net getName]]} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
puts "H nets with double spacing: $trunk_nets"
if {$trunk_nets != 12} {
  error "cts: $trunk_nets nets of the H found, 12 expected"
}

# leaves of the column register tree
set leaf_buffers {}
foreach candidate [$block getNets] {
  if {[$candidate getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$candidate getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set flops 0
  foreach load [$candidate getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops == 0} {
    continue
  }
  set upstream $candidate
  while {$upstream ne "NULL" && $upstream ni [list $column_root $column_registers_root]} {
    set source [$upstream getFirstOutput]
    if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
      set upstream NULL
      break
    }
    set upstream [[[$source getInst] findITerm A] getNet]
  }
  if {$upstream ne "NULL"} {
    lappend leaf_buffers [$driver getInst]
  }
}

# Each register in the lanes' channels gets a leaf buffer of its own, fed from the nearest lane driver
# or the nearest leaf of the column's register tree. The pads below then delay it to the lanes'
# registers. From the west root these registers ran up to 160 ps late.
set channel_index 0
foreach pin $channel_pins {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach name $lane_drivers {
    lassign [[$block findInst $name] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set feed [[[$block findInst $best] findITerm Y] getNet]
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$distance < $best_distance} {
      set best [$buffer getName]
      set best_distance $distance
      set feed [[$buffer findITerm A] getNet]
    }
  }
  $pin connect [clock_buffer clock_channel_$channel_index BUFx6f_ASAP7_75t_L [um $x] [um $y] $feed]
  puts [format "%s clock from %s, %.1f um away" [[$pin getInst] getName] $best [expr {$best_distance / 1000.0}]]
  incr channel_index
}

# Each SRAM gets a leaf buffer of its own beside its clock pin, fed from the net that feeds the nearest
# leaf buffer of the column's register tree, so that it is clocked with the registers. The column's
# registers are mostly behind clock gates, so an existing leaf is often far from an SRAM.
set sram_index 0
foreach pin $sram_pins {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the column tree for [[$pin getInst] getName]"
  }
  set feed [[$best findITerm A] getNet]
  $pin connect [clock_buffer clock_sram_$sram_index [[$best getMaster] getName] [um $x] [um $y] $feed]
  puts [format "%s clock from %s, its leaf buffer %.1f um away" [[$pin getInst] getName] [$feed getName] [expr {$best_distance / 1000.0}]]
  incr sram_index
}

source flow/scan/regroup.tcl
regroup_scan_chains $block

# timing with the tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints slice
set_wire_rc -clock -layers [list $trunk_bottom $trunk_top]
detailed_placement
estimate_parasitics -placement

write_db $build/slice/4_1_tree.odb

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The lanes' registers sit a lane's own insertion delay behind their clock pins, and the column's
# registers are balanced against them.
set lane_insertion [lindex [exec cat $build/lane/clock_insertion.txt] 0]
if {[info exists ::env(CTS_STOP_AFTER_TREE)]} {
  report_checks -path_delay max -through [get_pins u_lane0/core_clk] -format full_clock_expanded -fields {slew cap fanout} -digits 1
  foreach pin [get_pins u_lane*/core_clk] {
    puts "[get_full_name $pin] [get_property $pin arrival_max_rise] slew [get_property $pin slew_max_rise]"
  }
  exit
}
set column_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF* && full_name !~ u_ring.*"] -filter "name == CLK"]
set lane_clock_pins [get_pins u_lane*/core_clk]
# A delay line in front of each named buffer, placed beside it, so that no delay buffer drives a long
# wire. One line shared by buffers far apart took 84 ps a stage instead of about 28.
proc add_delay {targets count} {
  set block [ord::get_db_block]
  foreach name $targets {
    set target [$block findInst $name]
    lassign [$target getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set pin [$target findITerm A]
      set delayed [clock_buffer clock_delay_$::delay_buffers BUFx4_ASAP7_75t_L [um $x] [um $y] [$pin getNet]]
      $pin disconnect
      $pin connect $delayed
      incr ::delay_buffers
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

proc column_late {lane_pins column_pins lane_insertion} {
  set lane_arrival [mean_arrival $lane_pins]
  set column_arrival [mean_arrival $column_pins]
  set late [expr {$column_arrival - $lane_arrival - $lane_insertion}]
  puts [format "balance: lane pins %.1f + lane %.1f, column registers %.1f, column late by %.1f ps" \
    $lane_arrival $lane_insertion $column_arrival $late]
  return $late
}

# The column's free registers are delayed to its gated ones, by the same rule as below.
set delay_buffers 0
set free_pins {}
set gated_pins {}
foreach pin $column_pins {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {[um $x] < $west_edge} {
    continue
  }
  if {[string match ICG* [[[[[$iterm getNet] getFirstOutput] getInst] getMaster] getName]]} {
    lappend gated_pins $pin
  } else {
    lappend free_pins $pin
  }
}
proc free_early {free_pins gated_pins} {
  set early [expr {[mean_arrival $gated_pins] - [mean_arrival $free_pins]}]
  puts [format "balance: free column registers %.1f ps before the gated ones" $early]
  return $early
}
set early [free_early $free_pins $gated_pins]
if {$early > 15.0} {
  add_delay clock_column_registers 1
  set step [expr {$early - [free_early $free_pins $gated_pins]}]
  if {$step > 5.0} {
    add_delay clock_column_registers [expr {int(($early - $step) / $step + 0.5)}]
    free_early $free_pins $gated_pins
  }
}

# One buffer measures the step, then the rest go in at once, ahead of the column's roots or of the lanes' H.
# The wire repair can put a buffer between the centre and the H, so the column is delayed at its own roots.
# The column is measured by its own registers only. The west strip's feed is 200 um longer and was later
# than the column already, so a shared line put the strip's port registers 129 ps after the mean (slice 15,
# g_port[2].u_fetch); the strip is left to the pads below.
set column_targets {clock_column clock_column_registers}
set column_pins [concat $free_pins $gated_pins]
# A line in front of the column's roots is sized to the flat window, not to the means. On slice 19 the
# crossbar's, the reorder buffer's and the broadcast's gate copies east of the lanes ran 45 ps after the
# column's mean, and the pads below lift the column's early groups to the target anyway, so the count
# that left the column's mean 11.5 ps late put its latest registers at 598 ps on the routed slice. The
# lanes' registers span the lane's own earliest to latest insertion behind their pins.
proc flat_window {lane_pins column_pins shift target} {
  lassign [exec cat $::build/lane/clock_insertion.txt] lane_mean lane_earliest lane_latest
  set lanes {}
  foreach pin $lane_pins {
    lappend lanes [get_property $pin arrival_max_rise]
  }
  set columns {}
  foreach pin $column_pins {
    lappend columns [expr {[get_property $pin arrival_max_rise] + $shift}]
  }
  set low [expr {min([tcl::mathfunc::min {*}$lanes] + $lane_earliest, max([tcl::mathfunc::min {*}$columns], $target - 15.0))}]
  set high [expr {max([tcl::mathfunc::max {*}$lanes] + $lane_latest, [tcl::mathfunc::max {*}$columns])}]
  puts [format "balance: column line %+.1f ps, flat window %.1f to %.1f ps" $shift $low $high]
  return [expr {$high - $low}]
}

set late [column_late $lane_clock_pins $column_pins $lane_insertion]
if {abs($late) > 15.0} {
  set targets [expr {$late < 0 ? $column_targets : {clock_h_north clock_h_south}}]
  add_delay $targets 1
  set step [expr {abs($late - [column_late $lane_clock_pins $column_pins $lane_insertion])}]
  for {set round 0} {$round < 3} {incr round} {
    set late [column_late $lane_clock_pins $column_pins $lane_insertion]
    set count [expr {int(abs($late) / $step + 0.5)}]
    if {$late < 0 && [lindex $targets 0] ne "clock_h_north"} {
      set target [expr {[mean_arrival $lane_clock_pins] + $lane_insertion}]
      set count [expr {int(abs($late) / $step)}]
      if {[flat_window $lane_clock_pins $column_pins [expr {($count + 1) * $step}] $target] <
          [flat_window $lane_clock_pins $column_pins [expr {$count * $step}] $target]} {
        incr count
      }
    }
    if {$count < 1 || ($late < 0) != ([lindex $targets 0] ne "clock_h_north")} {
      break
    }
    add_delay $targets $count
  }
}
puts "clock delay line: $delay_buffers buffers"

# Each group of registers is then delayed to the lanes' registers by pads in front of the cell that
# drives its clock pins (a gate copy or a leaf buffer), so that a branch is delayed only where it is
# early. One pad measures each group's step, which ranges from 15 to 30 ps with the wire and load
# behind it, and the rest go in at once.
proc register_groups {} {
  set groups [dict create]
  set cells [concat [get_cells -filter "ref_name =~ SDF*"] [get_cells -filter "ref_name =~ DFF*"]]
  set pins [concat [get_pins -of_objects $cells -filter "name == CLK"] \
    [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_64x256"] -filter "name == clk"]]
  foreach pin $pins {
    if {[lsearch -exact [get_name [get_property $pin clocks]] core_clk] < 0} {
      continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict lappend groups [[$driver getInst] getName] [get_property $pin arrival_max_rise]
    }
  }
  set means [dict create]
  dict for {name values} $groups {
    dict set means $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

proc add_pads {name count} {
  set block [ord::get_db_block]
  set target [$block findInst $name]
  lassign [$target getLocation] x y
  set pin [$target findITerm A]
  if {$pin eq "NULL"} {
    set pin [$target findITerm CLK]
  }
  for {set index 0} {$index < $count} {incr index} {
    set delayed [clock_buffer clock_pad_$::pad_buffers BUFx4_ASAP7_75t_L [um $x] [um $y] [$pin getNet]]
    $pin disconnect
    $pin connect $delayed
    incr ::pad_buffers
  }
}

# A tree buffer that drives registers beside further clock buffers or gates is split first, its
# registers moved to a leaf of their own. A pad in front of such a buffer also delayed every branch
# behind it, whose own pads then came on top (a column register at 751 ps for a target of 588).
set split_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set sinks {}
  set branches 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set master [[[$load getInst] getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master] || $master eq "fakeram7_64x256"} {
      lappend sinks $load
    } else {
      incr branches
    }
  }
  if {$branches == 0 || [llength $sinks] == 0} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set leaf [clock_buffer clock_split_$split_leaves BUFx6f_ASAP7_75t_L [um [expr {$sum_x / [llength $sinks]}]] \
    [um [expr {$sum_y / [llength $sinks]}]] $net]
  foreach sink $sinks {
    $sink disconnect
    $sink connect $leaf
  }
  incr split_leaves
}
detailed_placement
estimate_parasitics -placement
puts "split leaves: $split_leaves"
set target [expr {[mean_arrival $lane_clock_pins] + $lane_insertion}]

# The wire repair after balancing put a buffer into a few branches, and the groups behind it ran late
# (u_registers at 646 ps for a mean of 554 in slice 14). A late group's leaf is fed instead from the
# input net of the nearest leaf or gate copy that is on time, and the pads below delay it from there.
# Gate copies count since slice 16, where the free registers of the two northern output stages sat
# 80 to 120 ps late behind two repair buffers with only gated groups on time near them.
set means [register_groups]
set moved 0
dict for {name mean} $means {
  set leaf [$block findInst $name]
  if {$mean <= $target + 15.0 || ![string match BUF* [[$leaf getMaster] getName]]} {
    continue
  }
  lassign [$leaf getLocation] x y
  set best NULL
  set best_distance 1e18
  dict for {other other_mean} $means {
    set candidate [$block findInst $other]
    set kind [[$candidate getMaster] getName]
    if {$other_mean > $target || !([string match BUF* $kind] || [string match ICG* $kind]) || [string match clock_channel_* $other]} {
      continue
    }
    lassign [$candidate getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq "NULL" || $best_distance > 60000} {
    continue
  }
  set pin [$leaf findITerm A]
  set input [$best findITerm A]
  if {$input eq "NULL"} {
    set input [$best findITerm CLK]
  }
  set feed [$input getNet]
  if {$feed ne [$pin getNet]} {
    $pin disconnect
    $pin connect $feed
    puts [format "late leaf %s at %.1f ps fed from %s, beside %s %.1f um away" $name $mean [$feed getName] \
      [$best getName] [expr {$best_distance / 1000.0}]]
    incr moved
  }
}
detailed_placement
estimate_parasitics -placement
puts "late leaves moved: $moved"

set pad_buffers 0
set before [register_groups]
set early {}
dict for {name mean} $before {
  if {$mean < $target - 15.0} {
    lappend early $name
    add_pads $name 1
  }
}

# A first pad on a leaf net that still drives gates or registers makes that net a trunk with clock
# pins, which the global router keeps to the signal layers. Such a pad is fed instead from the input
# of the leaf's buffer, a trunk that drives buffers only, and the step measured below makes up the
# buffer's delay.
set rehung 0
foreach inst [$block getInsts] {
  if {![string match clock_pad_* [$inst getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set net [$input getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set clock_pins 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
      incr clock_pins
    }
  }
  if {$clock_pins == 0} {
    continue
  }
  set feed [[[$driver getInst] findITerm A] getNet]
  $input disconnect
  $input connect $feed
  incr rehung
}
puts "pads fed from above their leaf: $rehung"
detailed_placement
estimate_parasitics -placement
# The first pad also sharpens the slew at the group's driver, so it can add under 5 ps, while each further
# pad adds its own delay. On slice 20's first tree, groups whose first pad measured at the 5 ps floor took
# five more and ended 80 ps after the target. A group that is still early takes a second pad, which
# measures the step for the rest.
set first [register_groups]
set still_early {}
foreach name $early {
  if {[dict get $first $name] < $target - 15.0} {
    lappend still_early $name
    add_pads $name 1
  }
}
detailed_placement
estimate_parasitics -placement
set after [register_groups]
foreach name $still_early {
  set step [expr {max([dict get $after $name] - [dict get $first $name], 5.0)}]
  set count [expr {int(($target - [dict get $after $name]) / $step + 0.5)}]
  if {$count > 0} {
    add_pads $name $count
  }
}
detailed_placement
estimate_parasitics -placement
puts [format "pads: %d groups earlier than %.1f ps by more than 15 ps, %d buffers" [llength $early] $target $pad_buffers]
foreach pin $lane_clock_pins {
  puts [format "lane pin %s arrival %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
report_clock_skew
report_clock_latency

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/slice/4_cts.odb

# reports
estimate_parasitics -placement
set reports $build/slice/4_cts
tee -file $reports.rpt report_design_area
tee -append -file $reports.rpt {report_worst_slack -max}
tee -append -file $reports.rpt report_tns
tee -append -file $reports.rpt {report_worst_slack -min}
tee -append -file $reports.rpt report_clock_skew
tee -append -file $reports.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${reports}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > ${reports}_hold_paths.rpt
