set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "scan stitch: no cell $::env(SCAN_PORT_BUFFER)"
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  return [expr {[llength [signal_inputs $inst]] == 1 && [regexp {^(BUF|INV|HB)} [$master getName]]}]
}

# the flop that a synchronizer's first stage feeds, through repeaters
proc next_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$load getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $load
      } elseif {[is_repeater $load]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan stitch: synchronizer stage [$inst getName] feeds [llength $found] flops, not one"
  }
  return [lindex $found 0]
}

# serpentine order of located items {x y item}: vertical strips of the given
# width from the west or east end, up one strip and down the next
proc serpentine {items width from_east} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set column [expr {$x / $width}]
    if {$from_east} {
      set column [expr {-$column}]
    }
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height [lindex $item 2]]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# located items {x y item weight} cut in two at the weighted median of x or y
proc halves {items index} {
  set sorted [lsort -integer -index $index $items]
  set total 0
  foreach item $sorted {
    incr total [lindex $item 3]
  }
  set sum 0
  set cut 0
  foreach item $sorted {
    if {2 * $sum >= $total} {
      break
    }
    incr sum [lindex $item 3]
    incr cut
  }
  return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# scan flops, and the flops that stay out of the chains
set flops {}
set left_out {}
set first_stages {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {![string match SDF* [$master getName]]} {
    lappend left_out $inst
    continue
  }
  lappend flops $inst
  if {[regexp {/meta[^/]*$} [$inst getName]]} {
    lappend first_stages $inst
  }
}
if {![llength $flops]} {
  error "scan stitch: no scan flop"
}

# A synchronizer's first stage is followed at once by its second, so that it
# feeds nothing but that stage and no chain ends on it.
set second_of [dict create]
foreach inst $first_stages {
  dict set second_of $inst [next_stage $inst]
}
set seconds [dict values $second_of]

# Four regions of equal flop count, cut at the median height and then at the
# median x of each half. A first stage weighs two, for its second stage.
set units {}
foreach inst $flops {
  if {$inst in $seconds} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend units [list $x $y $inst [expr {[dict exists $second_of $inst] ? 2 : 1}]]
}
lassign [halves $units 1] south north
lassign [halves $north 0] north_west north_east
lassign [halves $south 0] south_west south_east
set regions [list $north_west $south_west $north_east $south_east]

# Order by clock net, then by location: the flops of one clock gate or of the
# ungated root follow each other, so that a link crosses from one gated tree
# to another only where a group ends. Links inside a tree see little skew and
# need no hold buffer.
set strip [expr {round(4.0 * $micron)}]
set group_strip [expr {round(20.0 * $micron)}]
set core [$block getCoreArea]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set total_length 0
foreach index {0 1 2 3} region $regions {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: no port scan_in\[$index\] or scan_out\[$index\]"
  }
  set in_net [$scan_in getNet]
  set out_net [$scan_out getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} {
    error "scan stitch: port scan_in\[$index\] or scan_out\[$index\] has no net"
  }

  # buffer sites at the core edge nearest each pin
  foreach name {in out} bterm [list $scan_in $scan_out] {
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - [$buffer_master getWidth]))}]
    set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [$buffer_master getHeight]))}]
    set ${name}_site [list $x $y]
  }

  if {![llength $region]} {
    error "scan stitch: chain $index has no flop"
  }
  set groups [dict create]
  foreach unit $region {
    set inst [lindex $unit 2]
    lassign [$inst getLocation] x y
    dict lappend groups [[$inst findITerm CLK] getNet] [list $x $y $inst]
  }
  set centers {}
  dict for {net items} $groups {
    set sum_x 0
    set sum_y 0
    foreach item $items {
      incr sum_x [lindex $item 0]
      incr sum_y [lindex $item 1]
    }
    lappend centers [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}] $net]
  }
  set from_east [expr {[lindex $in_site 0] > ([$core xMin] + [$core xMax]) / 2}]
  set last_x [lindex $in_site 0]
  set order {}
  foreach net [serpentine $centers $group_strip $from_east] {
    set items [dict get $groups $net]
    set low [tcl::mathfunc::min {*}[lmap item $items {lindex $item 0}]]
    set high [tcl::mathfunc::max {*}[lmap item $items {lindex $item 0}]]
    foreach inst [serpentine $items $strip [expr {abs($last_x - $high) < abs($last_x - $low)}]] {
      lappend order $inst
      if {[dict exists $second_of $inst]} {
        lappend order [dict get $second_of $inst]
      }
    }
    set last_x [lindex [[lindex $order end] getLocation] 0]
  }

  # scan_in through an input buffer at the pin
  set input_buffer [odb::dbInst_create $block $buffer_master "scan_input_$index"]
  place_near $input_buffer {*}$in_site
  [$input_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_input_${index}_buffered"]
  [$input_buffer findITerm Y] connect $previous

  # each SI from the QN of the flop before
  lassign $in_site last_x last_y
  set length 0
  set position 0
  set crossings 0
  set last_clock ""
  foreach inst $order {
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$last_clock ne "" && $clock ne $last_clock} {
      incr crossings
    }
    set last_clock $clock
    lassign [$inst getLocation] x y
    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    puts $report "$index $position core [$inst getName]"
    incr position
  }
  set return_length [expr {abs([lindex $out_site 0] - $last_x) + abs([lindex $out_site 1] - $last_y)}]

  # scan_out through an output buffer at the pin, in place of the tie cell
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set output_buffer [odb::dbInst_create $block $buffer_master "scan_output_$index"]
  place_near $output_buffer {*}$out_site
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm Y] connect $out_net

  set total_length [expr {$total_length + $length + $return_length}]
  puts [format "scan stitch: chain %d %d flops in %d clock groups, %d links between groups, %.0f um from the pin to the last flop, %.0f um back, ends on %s" \
    $index [llength $order] [dict size $groups] $crossings [expr {double($length) / $micron}] \
    [expr {double($return_length) / $micron}] [[lindex $order end] getName]]
}
close $report

puts [format "scan stitch: %.0f um of chain wire, pin to pin" [expr {double($total_length) / $micron}]]
puts "scan stitch: [llength $first_stages] synchronizer first stages followed by their second stage"
puts "scan stitch: [llength $left_out] flops left out of the chains"
foreach inst $left_out {
  puts "  [$inst getName] ([[$inst getMaster] getName])"
}

source [file dirname [file dirname [file normalize [info script]]]]/common/connect_supplies.tcl
