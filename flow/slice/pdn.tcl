source flow/settings.tcl
source $build/rules/slice/rules.tcl
read_db $build/slice/2_3_floorplan_scan.odb

# the kit gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The filter SRAMs draw 2.5 mW each through M4 pins along their full width. With M6 kept off them and
# their M5 straps reaching M6 only beyond their edges, up to 23 um of 0.12 um M5 dropped 54 mV at the
# east column (7.8%, limit 1.5%), so the core M6 straps now cross them and meet their M5 straps there.
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# top rails and straps
define_pdn_grid -name slice -voltage_domains CORE
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The west strip's cells sit between the lanes' edges and the die's, where M6 runs only in the channels
# between lanes; one wide M5 pair carries their current up to 53 um to a channel (15 mV with the
# 0.12 um straps alone).
add_pdn_stripe -grid slice -layer M5 -width 0.6 -spacing 0.2 -pitch 5.4 -offset 1.6 -number_of_straps 1
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# filter SRAMs are fed from M5
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# M8 and M9 mesh over the whole die, lanes included
# pdngen cuts core straps at the lanes and takes M6 for a channel under M8, so the mesh is drawn here
set core [$block getCoreArea]
set strap 1600
proc draw_straps {layer direction starts pitch} {
  global block core strap
  foreach net {VDD VSS} start $starts {
    set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    if {$direction eq "horizontal"} {
      for {set y $start} {$y + $strap <= [$core yMax]} {incr y $pitch} {
        odb::dbSBox_create $wire $layer [$core xMin] $y [$core xMax] [expr {$y + $strap}] STRIPE
      }
    } else {
      for {set x $start} {$x + $strap <= [$core xMax]} {incr x $pitch} {
        odb::dbSBox_create $wire $layer $x [$core yMin] [expr {$x + $strap}] [$core yMax] STRIPE
      }
    }
  }
}
proc shapes {net layer} {
  global block
  set found {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}
proc m6_straps {net} {
  global block
  set found [shapes $net M6]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lmf_lane"} {
      continue
    }
    lassign [$inst getLocation] origin_x origin_y
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "M6"} {
          lappend found [list [expr {$origin_x + [$shape xMin]}] [expr {$origin_y + [$shape yMin]}] \
            [expr {$origin_x + [$shape xMax]}] [expr {$origin_y + [$shape yMax]}]]
        }
      }
    }
  }
  return $found
}

# Every M6 supply strap, the lanes' and the top's, lies in a band of about 1.4 um that repeats every 2.7 um.
# An M8 strap covers one band in two, VDD and VSS in turn, so that stacks of its own net stop on it and the
# bands between stay at least 1 um from every strap, the spacing that the straps' long edges ask of a pad.
set band_pitch 2700
set residues {}
foreach net {VDD VSS} {
  foreach box [m6_straps $net] {
    lappend residues [expr {(([lindex $box 1] + [lindex $box 3]) / 2) % $band_pitch}]
  }
}
set residues [lsort -integer -unique $residues]
set gap_end [lindex $residues 0]
set widest [expr {$gap_end + $band_pitch - [lindex $residues end]}]
for {set i 1} {$i < [llength $residues]} {incr i} {
  set gap [expr {[lindex $residues $i] - [lindex $residues $i-1]}]
  if {$gap > $widest} {
    set widest $gap
    set gap_end [lindex $residues $i]
  }
}
set band_width [expr {$band_pitch - $widest}]
if {$band_width + 80 > $strap} {
  error "M6 straps spread over $band_width nm of each $band_pitch nm, more than an M8 strap covers"
}
set band_centre [expr {$gap_end + $band_width / 2}]
set first_m8 [expr {$band_centre - $strap / 2}]
while {$first_m8 < [$core yMin]} {
  incr first_m8 [expr {2 * $band_pitch}]
}
puts "M6 straps in a band of $band_width nm centred at $band_centre mod $band_pitch; first M8 strap at $first_m8"
draw_straps [$tech findLayer M8] horizontal [list $first_m8 [expr {$first_m8 + 2 * $band_pitch}]] [expr {4 * $band_pitch}]

# M9 straps are centred between reserved M7 tracks, so that the stacks below them land on M7 off those tracks
set period [expr {round($rule_reserved_pitch * 1000)}]
set centre [expr {round(($rule_reserved_offset + $rule_reserved_pitch / 2) * 1000)}]
set first [expr {$centre + int(ceil(([$core xMin] + $strap / 2 - $centre) / double($period))) * $period - $strap / 2}]
draw_straps [$tech findLayer M9] vertical [list $first [expr {$first + 20 * $period}]] [expr {40 * $period}]

# M8 to M9 arrays at a wider cut pitch, since the default one fails the GDS check at sign-off
pdngen -reset
define_pdn_grid -name mesh -existing
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114
pdngen

# M9 down to M6 by stacks of single cuts at each crossing, on the top's own straps and on the lanes' pins
# pdngen's stacks are 0.082 um wide on M7 and keep clear of the reserved tracks only at a few crossings.
# Each stack gets an M7 pad and an M8 pad for the layers' minimum area. Under an M8 strap of its own net
# a stack stops at M8, since the strap's array reaches M9 and a single cut beside that array breaks the
# V8 spacing. Elsewhere a stack is left out within 1 um of an M8 strap, the spacing that the straps' long
# edges ask of a small pad.
# Five stacks stand side by side across the 1.6 um M9 strap, one reserved period apart and each centred
# between two reserved tracks: one stack of single cuts is some 23 ohm.
set stack_offsets {}
foreach k {-2 -1 0 1 2} {
  lappend stack_offsets [expr {$k * $period}]
}
set lower_stack [list [$tech findVia VIA67] [$tech findVia VIA78]]
set top_via [$tech findVia VIA89]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m8_clearance 1040
set other(VDD) VSS
set other(VSS) VDD
set m8_straps(VDD) [shapes VDD M8]
set m8_straps(VSS) [shapes VSS M8]
foreach net {VDD VSS} {
  set m6 [m6_straps $net]
  set m8_own $m8_straps($net)
  set m8_all [concat $m8_straps(VDD) $m8_straps(VSS)]
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set count 0
  set on_strap 0
  set skipped 0
  foreach strap9 [shapes $net M9] {
    set x [expr {([lindex $strap9 0] + [lindex $strap9 2]) / 2}]
    foreach strap6 $m6 {
      lassign $strap6 x_min y_min x_max y_max
      if {$x < $x_min + 200 || $x > $x_max - 200} {
        continue
      }
      set y [expr {($y_min + $y_max) / 2}]
      set under_own 0
      foreach strap8 $m8_own {
        if {$y - 40 >= [lindex $strap8 1] && $y + 40 <= [lindex $strap8 3]} {
          set under_own 1
          break
        }
      }
      set blocked 0
      if {!$under_own} {
        foreach strap8 $m8_all {
          if {$y + $m8_clearance > [lindex $strap8 1] && $y - $m8_clearance < [lindex $strap8 3]} {
            set blocked 1
            break
          }
        }
      }
      if {$blocked} {
        incr skipped
        continue
      }
      foreach offset $stack_offsets {
        set stack_x [expr {$x + $offset}]
        if {$stack_x < $x_min + 200 || $stack_x > $x_max - 200} {
          continue
        }
        foreach via $lower_stack {
          odb::dbSBox_create $wire $via $stack_x $y STRIPE
        }
        odb::dbSBox_create $wire $m7 [expr {$stack_x - 16}] [expr {$y - 40}] [expr {$stack_x + 16}] [expr {$y + 40}] STRIPE
        if {$under_own} {
          incr on_strap
        } else {
          odb::dbSBox_create $wire $top_via $stack_x $y STRIPE
          odb::dbSBox_create $wire $m8 [expr {$stack_x - 65}] [expr {$y - 30}] [expr {$stack_x + 65}] [expr {$y + 30}] STRIPE
        }
        incr count
      }
    }
  }
  puts "M6 to M9 stacks on $net: $count, $on_strap of them ending on its own M8 strap, $skipped crossings left out near M8"
}

# supply pins on the M9 straps
foreach net {VDD VSS} {
  set net_object [$block findNet $net]
  set term [odb::dbBTerm_create $net_object $net]
  $term setSigType [$net_object getSigType]
  $term setIoType INOUT
  $term setSpecial
  foreach box [shapes $net M9] {
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [$tech findLayer M9] {*}$box
    $pin setPlacementStatus FIRM
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/slice/2_floorplan.odb
