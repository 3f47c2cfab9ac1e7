# Chains are stitched by location before the clock tree exists, so most links join registers on
# different leaves of the tree, and the skew between leaves makes those links short paths that hold
# repair then fills with buffers (2,433 of them on lane 9b, every one on a link between leaves).
# After the tree is built, each chain keeps its registers, its first and its last, and takes the
# registers of one leaf one after another, leaves in the order that the chain first reaches them.

proc scan_driver_flop {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc regroup_scan_chains {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  # links as stitched
  array set next {}
  array set has_previous {}
  foreach flop $flops {
    set previous [scan_driver_flop [$flop findITerm SI]]
    if {$previous ne ""} {
      if {[info exists next($previous)]} {
        error "regroup: [$previous getName] drives two scan inputs"
      }
      set next($previous) $flop
      set has_previous($flop) 1
    }
  }

  set chains 0
  set moved 0
  set links_before 0
  set links_after 0
  foreach head $flops {
    if {[info exists has_previous($head)]} {
      continue
    }
    set chain [list $head]
    set flop $head
    while {[info exists next($flop)]} {
      set flop $next($flop)
      lappend chain $flop
    }
    incr chains
    if {[llength $chain] < 3} {
      continue
    }

    # leaves in the order the chain reaches them, the last register kept last
    set last [lindex $chain end]
    set leaves {}
    array unset members
    foreach flop [lrange $chain 0 end-1] {
      set leaf [[$flop findITerm CLK] getNet]
      if {![info exists members($leaf)]} {
        lappend leaves $leaf
        set members($leaf) {}
      }
      lappend members($leaf) $flop
    }
    set order {}
    foreach leaf $leaves {
      lappend order {*}$members($leaf)
    }
    lappend order $last

    for {set index 1} {$index < [llength $chain]} {incr index} {
      set before [lindex $chain [expr {$index - 1}]]
      if {[[$before findITerm CLK] getNet] ne [[[lindex $chain $index] findITerm CLK] getNet]} {
        incr links_before
      }
      set previous [lindex $order [expr {$index - 1}]]
      set flop [lindex $order $index]
      if {[[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
        incr links_after
      }
      if {[scan_driver_flop [$flop findITerm SI]] ne $previous} {
        [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
        incr moved
      }
    }
  }

  # buffers that fed only scan inputs now drive nothing
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
  puts [format "regroup: %d chains, %d scan inputs moved, links between leaves %d before and %d after, %d buffers removed" \
    $chains $moved $links_before $links_after $removed]
}
