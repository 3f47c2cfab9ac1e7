source flow/settings.tcl
source $build/rules/slice/rules.tcl
read_db $build/slice/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {$unconnected < 10} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] not on $expected"
      }
      incr unconnected
    }
  }
}
puts "supply pins off VDD and VSS: $unconnected"
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins unconnected"
}

# lanes and SRAMs fixed, inside the core, on their planned orientations and clear of cells
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  puts [format "macro %s %s %s at (%.3f %.3f)" $name $status $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  if {$status ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is $status, not fixed"
  }
  if {$orient ni {R0 MY}} {
    lappend failures "macro $name placed $orient, only R0 and MY keep its pins on M4 tracks"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name reaches outside the core"
  }
  if {[$box yMin] % 48 != 0} {
    lappend failures "macro $name pins off the M4 tracks"
  }
  lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    lassign $macro name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend failures "[$inst getName] overlaps macro $name"
    }
  }
}

# constraints, every warning an error
set sdc_log $build/slice/3_1_sdc.log
tee -quiet -file $sdc_log {read_constraints slice}
set handle [open $sdc_log]
set sdc_messages [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} [read $handle]]
close $handle
foreach message $sdc_messages {
  lappend failures "constraints: $message"
}

# every endpoint timed, except the scan inputs that stitching connects after placement
set setup_log $build/slice/3_1_check_setup.rpt
tee -quiet -file $setup_log {check_setup -verbose}
set handle [open $setup_log]
set unchecked 0
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} {
    continue
  }
  set pin [get_pins -quiet $line]
  if {$pin ne "" && [get_property $pin lib_pin_name] eq "SI" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
    continue
  }
  if {$unchecked < 10} {
    puts "check_setup: $line"
  }
  incr unchecked
}
close $handle
if {$unchecked > 0} {
  lappend failures "check_setup lists $unchecked items beside the unstitched scan inputs"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "error: $failure"
  }
  error "slice global placement stopped on [llength $failures] failed checks"
}

# synthesis buffers out, port buffers in the edge strips
set_dont_use $dont_use_cells
remove_buffers
buffer_ports

set_routing_layers -signal M2-$rule_top_layer -clock M2-$rule_top_layer
set_placement_padding -masters $rule_padded_masters -left $rule_padding_sites -right $rule_padding_sites
# At 0.64 the top's logic packed into the middle of the column around the SRAMs, and with the clock
# tree's hold buffers global routing could not clear its overflow there. The column has room to spare.
global_placement -timing_driven -density 0.5
write_db $build/slice/3_1_place_gp.odb
