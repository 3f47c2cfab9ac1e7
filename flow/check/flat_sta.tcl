set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set out [expr {[info exists ::env(FLAT_STA_OUT)] ? $::env(FLAT_STA_OUT) : "$build/checks/flat_sta"}]

switch -- $corner {
  slow { set lib_corner SS }
  fast { set lib_corner FF }
  default {
    puts "flat_sta: set CORNER to slow or fast"
    exit 1
  }
}

# inputs
set lane_netlist [expr {[info exists ::env(LANE_NETLIST)] ? $::env(LANE_NETLIST) : "$build/lane/6_final.v"}]
set lane_spef [expr {[info exists ::env(LANE_SPEF)] ? $::env(LANE_SPEF) : "$build/lane/6_final.spef"}]
set slice_netlist [expr {[info exists ::env(SLICE_NETLIST)] ? $::env(SLICE_NETLIST) : "$build/slice/6_final.v"}]
set slice_spef [expr {[info exists ::env(SLICE_SPEF)] ? $::env(SLICE_SPEF) : "$build/slice/6_final.spef"}]
set sdc flow/constraints/slice.sdc

set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach pattern {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SIMPLE_%s_211120.lib.gz SEQ_%s_220123.lib} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $pattern ${vt}_${lib_corner}_nldm]
  }
}
# both SRAMs have only a typical view, which every corner reads
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_64x256.lib

set missing {}
foreach file [concat $libraries [list $lane_netlist $lane_spef $slice_netlist $slice_spef $sdc]] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "flat_sta: cannot run without [join $missing {, }]"
  exit 1
}

# the kit's libraries put timing groups on output pins, which says nothing about this design
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}

# the lane's own netlist stands in for its abstract, so every lane register is timed
read_verilog $lane_netlist
read_verilog $slice_netlist
link_design lmf_slice

set lanes [get_cells -filter "ref_name == lmf_lane" *]
if {[llength $lanes] != 4} {
  puts "flat_sta: [llength $lanes] lmf_lane instances in lmf_slice, 4 expected"
  exit 1
}
# the top's parasitics first, since a net across a lane edge read the other way round keeps only its top part
read_spef $slice_spef
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $lane_spef
}

# a net left without parasitics would be timed as an ideal wire
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "flat_sta: cannot read the parasitic annotation report"
  puts $annotation
  exit 1
}
if {$unannotated > 0} {
  puts "flat_sta: $unannotated drivers without parasitics"
  exit 1
}

# the constraints measure port budgets against the built tree only when told it exists
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc

# results
file mkdir $out
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/${corner}_hold.rpt
report_check_types -violators > $out/${corner}_violators.rpt

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set unit [sta::unit_scale_abbrev_suffix time]

puts "flat timing of lmf_slice at the $corner corner ($lib_corner), four lanes from $lane_netlist"
puts [format "setup WNS %.1f TNS %.1f %s" $setup_wns $setup_tns $unit]
puts [format "hold  WNS %.1f TNS %.1f %s" $hold_wns $hold_tns $unit]
puts "paths in $out/${corner}_setup.rpt and $out/${corner}_hold.rpt"

if {$setup_wns < 0 || $hold_wns < 0} {
  puts "flat_sta: negative slack at the $corner corner"
  exit 1
}
puts "flat_sta: $corner corner met"
