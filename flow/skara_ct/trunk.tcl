set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# rows, and the fixed cells already in them (taps, end caps) as x intervals
set ::trunk_rows {}
foreach row [$block getRows] {
  lappend ::trunk_rows [list [[$row getBBox] xMin] [[$row getBBox] yMin] [[$row getBBox] xMax] [[$row getBBox] yMax] \
    [[$row getSite] getWidth] [$row getOrient]]
}
set ::trunk_taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend ::trunk_taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# a cell on the nearest free sites of the rows near y, searching outward in x
proc place_fixed {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row $::trunk_rows {
    lassign $row left bottom right top site orient
    set taken {}
    if {[dict exists $::trunk_taken $bottom]} {
      set taken [dict get $::trunk_taken $bottom]
    }
    set start [expr {$left + round(double($x - $left) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      set spot {}
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate < $left || $candidate + $width > $right} {
          continue
        }
        set free 1
        foreach span $taken {
          if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
            set free 0
          }
        }
        if {$free} {
          set spot $candidate
          break
        }
      }
      if {$spot ne {}} {
        set cost [expr {abs($spot - $x) + abs(($bottom + $top) / 2 - $y)}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $spot $bottom $orient]
        }
        break
      }
    }
  }
  if {$best eq {}} {
    error "trunk: no free sites for [$inst getName]"
  }
  lassign $best cost left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  dict lappend ::trunk_taken $bottom [list $left [expr {$left + $width}]]
}

# the flops that drive a pin through at most three gates
proc driving_flops {iterm} {
  set found {}
  set pins [list $iterm]
  for {set level 0} {$level <= 3 && [llength $pins]} {incr level} {
    set next {}
    foreach pin $pins {
      set net [$pin getNet]
      if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend found $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend next $input
        }
      }
    }
    set pins $next
  }
  # once each, in the order of their names: a list of odb handles sorted as
  # it stands is in the order of memory addresses, which differs run to run
  set named {}
  foreach inst $found {
    dict set named [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

# regional gate cluster at the die centre, on the mid-channel
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_reset[./]u_gate_} [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  error "trunk: no regional gates under u_clock_reset/u_gate_*"
}

# The gates stand west to east in the order of their regions: the west
# partitions, the local path, the memory, the east partitions.
set order {port0 port2 local memory port1 port3}
set ranked {}
foreach gate $gates {
  if {![regexp {u_gate_([a-z0-9]+)} [$gate getName] -> region] || [set rank [lsearch -exact $order $region]] < 0} {
    error "trunk: gate [$gate getName] serves no planned region"
  }
  lappend ranked [list $rank $gate]
}
set gates {}
foreach pair [lsort -integer -index 0 $ranked] {
  lappend gates [lindex $pair 1]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spacing [expr {round(1.5 * $micron)}]
set count [llength $gates]
set index 0
foreach gate $gates {
  set x [expr {$centre_x + round(($index - ($count - 1) / 2.0) * $spacing)}]
  place_fixed $gate $x [expr {$centre_y + $row_height / 2}]
  incr index
}

# each gate's enable flops in the row above it
set enable_flops 0
foreach gate $gates {
  set box [$gate getBBox]
  foreach flop [driving_flops [$gate findITerm ENA]] {
    if {[$flop isFixed]} {
      continue
    }
    place_fixed $flop [$box xMin] [expr {[$box yMax] + $row_height / 2}]
    incr enable_flops
  }
}

# entry mux beside the core_clk pin
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set clock_y [expr {([[$clock_pin getBBox] yMin] + [[$clock_pin getBBox] yMax]) / 2}]
set mux_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_reset[./]u_entry_mux[./]} [$inst getName]]} {
    place_fixed $inst [expr {$core_left + round(1.0 * $micron)}] $clock_y
    incr mux_cells
  }
}
if {!$mux_cells} {
  error "trunk: no cells under u_clock_reset/u_entry_mux"
}

puts "trunk: [llength $gates] regional gates at the die centre, $enable_flops enable flops beside them, $mux_cells entry mux cells at the clock pin"
