source flow/settings.tcl
source $build/rules/lane/rules.tcl
read_db $build/lane/3_place.odb
read_constraints lane
set block [ord::get_db_block]

set_dont_use $dont_use_cells
lassign $rule_clock_trunk_layers trunk_bottom trunk_top
set_routing_layers -signal M2-$rule_top_layer -clock M2-$trunk_top
set_placement_padding -masters $rule_padded_masters -left $rule_padding_sites -right $rule_padding_sites

# the platform's clock wire is 51 ohm/um, where the trunk layers have about 19
set_wire_rc -clock -layer $trunk_bottom

# clock gates split by location, one copy for each leaf cluster of registers
# The tree and the gate copies are LVT: the slice adds its trunk to the lane's insertion, and flat, the
# lane's registers must be clocked within 600 ps of the slice's port at the slow corner.
source flow/lane/clock_gates.tcl
split_clock_gates $block ICGx4_ASAP7_75t_L 16 20.0
global_connect
detailed_placement

# the copies multiply the fanout of the enables and of scan_en
estimate_parasitics -placement
repair_design
detailed_placement

# The tree builder puts SRAMs on a macro tree of their own and clocks them well before the registers.
# Their clock pins come off the root here and hang on the register tree afterwards.
set root [[[$block findBTerm core_clk] getNet] getName]
set late_sinks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend late_sinks $pin
    $pin disconnect
  }
}

# The split gates get a tree of their own, clocked about one gate delay ahead of the registers, and the
# tree builder balances the registers behind them against the free ones. Only the root net is listed, so
# that a gate drives its 16 or so registers directly instead of through two more levels of buffers.
# No dummy loads: one on a leaf net makes it drive a buffer, so the product rule counts it as a trunk,
# and the global router routes it in the signal range (121 such loads on the lane, runs/clock_layers.rst).
clock_tree_synthesis -clk_nets $root -root_buf BUFx12f_ASAP7_75t_L -tree_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable -repair_clock_nets \
  -dont_use_dummy_load

# leaves of the register tree, reached from the root through buffers alone
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set flops 0
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops == 0} {
    continue
  }
  set upstream $net
  while {$upstream ne "NULL" && [$upstream getName] ne $root} {
    set source [$upstream getFirstOutput]
    if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
      set upstream NULL
      break
    }
    set upstream [[[$source getInst] findITerm A] getNet]
  }
  if {$upstream ne "NULL"} {
    set box [[$driver getInst] getBBox]
    lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# each late sink joins the closest leaf
foreach pin $late_sinks {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the register tree for [[$pin getInst] getName]"
  }
  $pin connect $best
  puts [format "%s clock on %s, driver %.1f um away" [[$pin getInst] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

source flow/scan/regroup.tcl
regroup_scan_chains $block

# timing with the tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints lane
set_wire_rc -clock -layer $trunk_bottom
estimate_parasitics -placement
report_clock_skew
report_clock_latency

detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/lane/4_cts.odb

# reports
estimate_parasitics -placement
set reports $build/lane/4_cts
tee -file $reports.rpt report_design_area
tee -append -file $reports.rpt {report_worst_slack -max}
tee -append -file $reports.rpt report_tns
tee -append -file $reports.rpt {report_worst_slack -min}
tee -append -file $reports.rpt report_clock_skew
tee -append -file $reports.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${reports}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > ${reports}_hold_paths.rpt
