set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# the chain of each clock domain, by the port index of scan_in and scan_out
set chains {core 0 tx 1 rx0 2 rx1 3}
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]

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

# domain of a clock net, traced back through gates and repeaters to the
# partition's clock port or to a lane clock mux
proc clock_domain {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "core_clk"} {
        return core
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[regexp {^u_(tx|rx0|rx1)_clock_mux} [$inst getName] -> domain]} {
      return $domain
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      error "scan stitch: clock net [$net getName] is driven by [$inst getName], neither a gate nor a repeater"
    }
  }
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

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# scan flops by domain, and the flops that stay out of the chains
dict for {domain index} $chains {
  dict set members $domain {}
}
set left_out {}
set first_stages {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {![string match SDF* [$master getName]]} {
    lappend left_out $inst
    continue
  }
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  dict lappend members $domain $inst
  if {[string match {*.meta*} [$inst getName]]} {
    lappend first_stages $inst
  }
}

# A synchronizer's first stage is followed at once by its second, so that it
# feeds nothing but that stage and no chain ends on it.
set second_of [dict create]
foreach inst $first_stages {
  dict set second_of $inst [next_stage $inst]
}
set seconds [dict values $second_of]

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

# Order by clock net, then by location: the flops of one clock gate or of the
# ungated root follow each other, so that a link crosses from one gated tree
# to another only where a group ends. Links inside a tree see little skew and
# need no hold buffer.
set strip [expr {round(4.0 * $micron)}]
set group_strip [expr {round(20.0 * $micron)}]
set die [$block getDieArea]
set center [expr {([$die xMin] + [$die xMax]) / 2}]
set core [$block getCoreArea]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {domain index} $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: no port scan_in\[$index\] or scan_out\[$index\]"
  }
  set in_box [$scan_in getBBox]
  set out_box [$scan_out getBBox]

  set groups [dict create]
  foreach inst [dict get $members $domain] {
    if {$inst in $seconds} {
      continue
    }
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
  set last_x [$in_box xMin]
  set order {}
  foreach net [serpentine $centers $group_strip [expr {$last_x > $center}]] {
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
  if {![llength $order]} {
    error "scan stitch: the $domain domain has no scan flop"
  }

  # scan_in through an input buffer at the pin
  set input_buffer [odb::dbInst_create $block $buffer_master "scan_input_$index"]
  place_near $input_buffer [$in_box xMin] [$core yMin]
  [$input_buffer findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block "scan_input_${index}_buffered"]
  [$input_buffer findITerm Y] connect $previous

  # each SI from the QN of the flop before
  set length 0
  set last_x [$in_box xMin]
  set last_y [$core yMin]
  set position 0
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
    lassign [$inst getLocation] x y
    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    puts $report "$index $position $domain [$inst getName]"
    incr position
  }

  # scan_out through an output buffer at the pin, in place of the tie cell
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set output_buffer [odb::dbInst_create $block $buffer_master "scan_output_$index"]
  place_near $output_buffer [$out_box xMin] [$core yMin]
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm Y] connect $out_net

  puts [format "scan stitch: chain %d (%s) %d flops, %.0f um from flop to flop, ends on %s" \
    $index $domain [llength $order] [expr {double($length) / $micron}] [[lindex $order end] getName]]
}
close $report

puts "scan stitch: [llength $first_stages] synchronizer first stages followed by their second stage"
puts "scan stitch: [llength $left_out] flops left out of the chains"
foreach inst $left_out {
  puts "  [$inst getName] ([[$inst getMaster] getName])"
}

global_connect
