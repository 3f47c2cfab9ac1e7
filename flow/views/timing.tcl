source flow/settings.tcl
source flow/slvt.tcl
read_db $build/slice/6_final.odb
set views $::env(VIEWS)

# The model is timed on the plain func SDC less its driving cells, since write_timing_model would count
# a driver into every arc, and on the clock into every insertion.
set file [open $views/lmf_slice_func.sdc r]
set commands {}
set command ""
set dropped 0
foreach line [split [read $file] "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    if {[string match "set_driving_cell *" $command]} {
      incr dropped
    } else {
      append commands $command
    }
    set command ""
  }
}
close $file
if {$dropped == 0} {
  error "no set_driving_cell in $views/lmf_slice_func.sdc, so the SDC is not the one expected"
}
set sdc $views/work/lmf_slice_timing_$corner.sdc
file mkdir [file dirname $sdc]
set file [open $sdc w]
puts -nonewline $file $commands
close $file
puts "driving cells left out: $dropped"
read_sdc $sdc
read_spef $views/lmf_slice_$corner.spef

# clock insertion at the sinks, from the slice's clock ports
set file [open $views/lmf_slice_clock_$corner.txt w]
puts $file "# [format %-9s clock] [format %-10s sinks] [format %6s pins] [format %8s mean] [format %8s min] [format %8s max]"
foreach clock {core_clk ring_clk} {
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {$reference eq "lmf_lane"} {
      set kind lanes
    } elseif {[string match fakeram* $reference]} {
      set kind srams
    } else {
      set kind registers
    }
    dict lappend arrivals $kind [get_property $pin arrival_max_rise]
  }
  foreach kind {registers srams lanes} {
    if {![dict exists $arrivals $kind]} {
      continue
    }
    set values [lsort -real [dict get $arrivals $kind]]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    puts $file [format "%-11s %-10s %6d %8.1f %8.1f %8.1f" $clock $kind [llength $values] \
      [expr {$sum / [llength $values]}] [lindex $values 0] [lindex $values end]]
  }
}
close $file

write_timing_model -library_name lmf_slice_$corner $views/lmf_slice_$corner.lib
