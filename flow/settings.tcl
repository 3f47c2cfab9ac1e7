set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef

# One corner a session, the slow one unless asked. Repair stages load the slow and fast corners together
# (CORNERS), so that hold is repaired at the fast one.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach library_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $library_corner] : {}}]
  foreach vt {LVT RVT} {
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${library_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${library_corner}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${library_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${library_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${library_corner}_nldm_220123.lib
  }
  read_liberty {*}$corner_option $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty {*}$corner_option $platform/lib/NLDM/fakeram7_64x256.lib

  # the slice sees each lane as its abstract
  if {$::env(LEVEL) eq "slice"} {
    read_liberty {*}$corner_option $build/lane/lmf_lane_${library_corner}.lib
  }
}
if {$::env(LEVEL) eq "slice"} {
  read_lef $build/lane/lmf_lane.lef
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4*}

proc read_constraints {level} {
  set sdc flow/constraints/$level.sdc
  if {[file exists $sdc]} {
    read_sdc $sdc
  } else {
    puts "warning: no $sdc, placing against a bare 1 ns core_clk"
    create_clock -name core_clk -period 1000 [get_ports core_clk]
  }
  source $::platform/setRC.tcl
}
