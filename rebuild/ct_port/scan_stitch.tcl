# ORFS sources this hook inside a procedure, so the names that the procedures
# below share are declared global.
global members seconds second_of strip group_strip center
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# chain of each clock domain's own flops, by the index of scan_in and scan_out
set chains {core 0 tx 1 rx0 2 rx1 3}
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
if {$lockup_master eq "NULL"} {
  error "scan stitch: no cell $::env(SCAN_LOCKUP_CELL)"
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

# A domain's flops by clock net, then by location: the flops of one clock gate
# or of the ungated root follow each other, so that a link crosses from one
# gated tree to another only where a group ends. Links inside a tree see
# little skew and need no hold buffer.
set strip [expr {round(4.0 * $micron)}]
set group_strip [expr {round(20.0 * $micron)}]
set die [$block getDieArea]
set center [expr {([$die xMin] + [$die xMax]) / 2}]
set core [$block getCoreArea]

proc domain_order {domain start_x} {
  global members seconds second_of strip group_strip center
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
  set last_x $start_x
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
  return $order
}

# a cut before position n of an order, moved on past a synchronizer's pair
# of stages, so that the pair stays together and no segment begins on a
# first stage whose scan input would come from the other tree
proc cut_point {order position} {
  global seconds second_of
  while {$position < [llength $order] &&
         ([lindex $order $position] in $seconds || [dict exists $second_of [lindex $order $position]])} {
    incr position
  }
  return $position
}

# the ungated clock net above a register's clock net
# A lockup latch opens on the falling edge, and the kit's clock gates
# condition that edge's arc on their test enable, so the latches hang on the
# net that feeds the gates.
proc ungated_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
}

# chain lengths
# Every chain takes a quarter of the flops. The core chain keeps the first
# core flops of the serpentine from its input pin, and each lane chain takes
# the next stretch of the core order to fill it up to the same length.
set total 0
dict for {domain index} $chains {
  incr total [llength [dict get $members $domain]]
}
set share [expr {int(ceil($total / 4.0))}]
set core_start [[[$block findBTerm "scan_in\[0\]"] getBBox] xMin]
set core_order [domain_order core $core_start]
set cuts [list 0 [cut_point $core_order $share]]
foreach domain {tx rx0 rx1} {
  set want [expr {[lindex $cuts end] + $share - [llength [dict get $members $domain]]}]
  lappend cuts [cut_point $core_order [expr {min($want, [llength $core_order])}]]
}
lset cuts end [llength $core_order]

# chain contents: the core chain is the first stretch of core flops; a lane
# chain is the first half of its lane's flops, a lockup latch on that lane's
# clock, its stretch of core flops, a lockup latch on the core clock, and the
# rest of its lane's flops, so that both of its ports stay on the lane clock
# as in the release's constraints
set segments [dict create]
set position 0
foreach domain {core tx rx0 rx1} {
  set stretch [lrange $core_order [lindex $cuts $position] [expr {[lindex $cuts $position+1] - 1}]]
  incr position
  if {$domain eq "core"} {
    dict set segments 0 [list $stretch]
    continue
  }
  set index [dict get $chains $domain]
  set in_x [[[$block findBTerm "scan_in\[$index\]"] getBBox] xMin]
  set lane [domain_order $domain $in_x]
  set half [cut_point $lane [expr {[llength $lane] / 2}]]
  dict set segments $index [list [lrange $lane 0 $half-1] $stretch [lrange $lane $half end]]
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set lockups [open $::env(REPORTS_DIR)/scan_lockups.txt w]
dict for {domain index} $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: no port scan_in\[$index\] or scan_out\[$index\]"
  }
  set in_box [$scan_in getBBox]
  set out_box [$scan_out getBBox]

  # scan_in through an input buffer at the pin
  set input_buffer [odb::dbInst_create $block $buffer_master "scan_input_$index"]
  place_near $input_buffer [$in_box xMin] [$core yMin]
  [$input_buffer findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block "scan_input_${index}_buffered"]
  [$input_buffer findITerm Y] connect $previous

  # each SI from the QN of the flop before, and a lockup latch between
  # segments, transparent while the clock of the flop before it is low
  set length 0
  set last_x [$in_box xMin]
  set last_y [$core yMin]
  set flops 0
  set segment_number 0
  foreach segment [dict get $segments $index] {
    if {$segment_number > 0} {
      set source [lindex $order end]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${index}_$segment_number"]
      lassign [$source getLocation] x y
      place_near $latch $x $y
      set clock_net [ungated_net [[$source findITerm CLK] getNet]]
      [$latch findITerm CLK] connect $clock_net
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "scan_lockup_${index}_${segment_number}_q"]
      [$latch findITerm Q] connect $previous
      puts $lockups "$index $flops [$latch getName] [$clock_net getName] [clock_domain $clock_net] [clock_domain [[[lindex $segment 0] findITerm CLK] getNet]] [$source getName]"
    }
    set order $segment
    foreach inst $segment {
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
      puts $report "$index $flops [clock_domain [[$inst findITerm CLK] getNet]] [$inst getName]"
      incr flops
    }
    incr segment_number
  }
  set last [lindex $order end]
  if {$last in [dict keys $second_of]} {
    error "scan stitch: chain $index ends on synchronizer first stage [$last getName]"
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

  puts [format "scan stitch: chain %d (%s) %d flops, %d lockup latches, %.0f um from flop to flop, ends on %s" \
    $index $domain $flops [expr {$segment_number - 1}] [expr {double($length) / $micron}] [$last getName]]
}
close $report
close $lockups

puts "scan stitch: $total flops, [llength $first_stages] synchronizer first stages followed by their second stage"
puts "scan stitch: [llength $left_out] flops left out of the chains"
foreach inst $left_out {
  puts "  [$inst getName] ([[$inst getMaster] getName])"
}

global_connect
