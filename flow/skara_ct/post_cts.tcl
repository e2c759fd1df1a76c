set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
source /opt/signoff/sdc.tcl

# partition core tree from its pin, from its Liberty views, in ps
# The views give the earliest and latest register as min_clock_tree_path and
# max_clock_tree_path arcs on core_clk, which the top's tree must allow for.
set ::partition_tree {}
set arc {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"}
foreach lib_file [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  if {![regexp {ct_port_(slow|fast)\.lib$} $lib_file -> corner]} {
    continue
  }
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first {pin("core_clk")} $text]
  set end [string first "pin(" $text [expr {$start + 1}]]
  foreach side {min max} {
    if {$start < 0 || ![regexp "${side}$arc" [string range $text $start $end] -> latency]} {
      error "post cts: no core_clk tree latency in $lib_file"
    }
    dict set ::partition_tree $corner $side $latency
  }
}
foreach corner {slow fast} {
  if {![dict exists $::partition_tree $corner]} {
    error "post cts: no partition view at $corner"
  }
  puts [format "post cts: partition core tree %s to %s ps at %s" \
    [dict get $::partition_tree $corner min] [dict get $::partition_tree $corner max] $corner]
}

set_propagated_clock [all_clocks]

# long tree wires buffered
# A branch wire of 100 um runs about as long at the fast corner as at the slow
# one, while the buffers shrink, so the registers behind it would be early at
# one corner and late at the other.
repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE_UM)

# flops that the tree builder left beside leaf buffers go onto the nearest leaf
source [file join [file dirname [info script]] leaf_flops.tcl]
set leaf_moves [flops_beside_leaves $block]
hang_on_leaves $leaf_moves
puts "post cts: [llength $leaf_moves] flops moved onto leaf nets"
estimate_parasitics -placement

# sinks below a clock net: register clock pins, partition pins, and the nets
# reached through buffers alone
proc clock_sinks {net} {
  set registers {}
  set partitions {}
  set buffered [list $net]
  set queue [list $net 1]
  while {[llength $queue]} {
    set queue [lassign $queue current plain]
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      if {[$master isBlock]} {
        lappend partitions $iterm
      } elseif {[$master isSequential] && ![string match ICG* $cell]} {
        lappend registers $iterm
      } else {
        set through [expr {$plain && [string match BUF* $cell]}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet] $through
            if {$through} {
              lappend buffered [$output getNet]
            }
          }
        }
      }
    }
  }
  return [list $registers $partitions $buffered]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# rising arrival of core_clk at a pin, in ps
proc arrival {iterm corner} {
  set vertex [lindex [[get_pins [pin_name $iterm]] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times core_clk $corner]} {
    error "post cts: core_clk does not reach [pin_name $iterm] at $corner"
  }
  return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

# latency of every core_clk sink of a region at a corner: the registers at
# their clock pins and the partitions' registers through their pins
proc region_latencies {region corner} {
  lassign $region registers partitions
  set times {}
  foreach iterm $registers {
    lappend times [arrival $iterm $corner]
  }
  foreach iterm $partitions {
    if {[[$iterm getMTerm] getName] eq "core_clk"} {
      foreach side {min max} {
        lappend times [expr {[arrival $iterm $corner] + [dict get $::partition_tree $corner $side]}]
      }
    }
  }
  return $times
}

proc middle {times} {
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# regions: the ungated branch and the six regional gates
set roots [list [$block findNet ungated_clk]]
foreach name {port0 port1 port2 port3 memory local} {
  set gate [$block findInst u_clock_reset/u_gate_$name/u_icg]
  if {$gate eq "NULL"} {
    error "post cts: no regional gate u_clock_reset/u_gate_$name/u_icg"
  }
  lappend roots [[$gate findITerm GCLK] getNet]
}
if {[lsearch $roots NULL] >= 0} {
  error "post cts: a region has no clock net"
}

# inferred clock gates fed from the cluster
set inferred [$block findNet inferred_clk]
if {$inferred eq "NULL"} {
  error "post cts: no inferred_clk net"
}
set queue [list $inferred]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend roots [[$inst findITerm GCLK] getNet]
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}

# port flop taps, balanced to lead the rest
set port_roots {}
foreach net [$block getNets] {
  if {[string match port_tap_*_out [$net getName]]} {
    lappend port_roots $net
  }
}
if {![llength $port_roots]} {
  error "post cts: no port flop taps"
}
set regions {}
foreach root $roots {
  dict set regions [$root getName] [clock_sinks $root]
}

# subtrees to a common latency
# The tree builder balances each listed net alone, and below a gate it builds
# separate trees for the partition pin and the registers. Each subtree is
# delayed at its root until the middles of all subtrees agree at the slow
# corner, the partition pins counted with their own tree.
proc subtree_window {input} {
  set inst [$input getInst]
  if {[[$inst getMaster] isBlock]} {
    set sinks [list {} [list $input] {}]
  } else {
    set sinks [clock_sinks [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
  }
  set times [region_latencies $sinks slow]
  return [list $sinks $times]
}

# A subtree whose sinks spread wider than the limit is split into the
# subtrees below its root, down to ten levels.

# the registers that a tree net clocks directly moved onto a new leaf buffer
# on that net, placed at their centre
set ::split_leaves 0
proc split_leaf {net} {
  set block [ord::get_db_block]
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set master [[$load getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]] || [$master isBlock]} {
      continue
    }
    lappend loads $load
    lassign [$load getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set label split_leaf_[incr ::split_leaves]
  set leaf [odb::dbInst_create $block $::split_master $label]
  set leaf_net [odb::dbNet_create $block ${label}_out]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $net
  [$leaf findITerm Y] connect $leaf_net
  foreach load $loads {
    $load disconnect
    $load connect $leaf_net
  }
  set count [llength $loads]
  $leaf setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $leaf setPlacementStatus PLACED
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  puts "post cts: $label takes the $count registers that [$net getName] clocked directly"
}
set ::split_master [$db findMaster [lindex $::env(CTS_BUF_LIST) 0]]
sta::worst_slack_cmd max
set subtrees {}
set leads {}
set queue {}
foreach root $roots {
  lappend queue $root 0 0
}
foreach root $port_roots {
  lappend queue $root 0 $::env(CTS_PORT_LEAD_PS)
}
while {[llength $queue]} {
  set queue [lassign $queue net level lead]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] || !([string match BUF* $cell] || [string match ICG* $cell] || [[$inst getMaster] isBlock])} {
      continue
    }
    if {![[$inst getMaster] isBlock]} {
      set output [$inst findITerm [expr {[string match ICG* $cell] ? "GCLK" : "Y"}]]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        puts "post cts: [$inst getName] drives no net and is left out"
        continue
      }
    }
    lassign [subtree_window $iterm] sinks times
    if {![llength $times]} {
      continue
    }
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    # A net that also clocks registers directly is kept whole, since those
    # registers would belong to no subtree once it is split.
    set children 0
    set direct 0
    if {[string match BUF* $cell]} {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set load_cell [[[$load getInst] getMaster] getName]
        if {[string match BUF* $load_cell] || [string match ICG* $load_cell] || [[[$load getInst] getMaster] isBlock]} {
          incr children
        } else {
          incr direct
        }
      }
    }
    # Such a net whose sinks spread wider than the limit gives its registers
    # a leaf buffer of their own first, which then balances as a subtree of
    # its own. Kept whole, three of them in the clean-checkout run r7 spread
    # over 80 to 95 ps at this stage (clkbuf_1_1_0 of port_clk[0] and
    # port_clk[2], clkbuf_3_6_0 of ungated_clk), and the routed top's
    # register skew came to 117.9 ps at SS, over the 100 ps limit.
    if {$spread > $::env(CTS_SPLIT_PS) && $level < 10 && $children > 0 && $direct > 0} {
      split_leaf [[$inst findITerm Y] getNet]
      set direct 0
    }
    if {$spread > $::env(CTS_SPLIT_PS) && $level < 10 && $children > 0 && $direct == 0} {
      lappend queue [[$inst findITerm Y] getNet] [expr {$level + 1}] $lead
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    dict set subtrees $name [list $iterm $sinks]
    dict set middles $name [middle $times]
    dict set leads $name $lead
    puts [format "post cts: subtree %-40s %5d sinks, %.1f to %.1f ps at slow" $name [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
set target {}
dict for {name value} $middles {
  if {[dict get $leads $name] == 0 && ($target eq {} || $value > $target)} {
    set target $value
  }
}
# a chain of delay buffers in front of a subtree's input pin
proc add_delays {input count} {
  set block [ord::get_db_block]
  lassign [[$input getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set label balance_$::inserted
    set delay [odb::dbInst_create $block $::delay_master $label]
    set delay_net [odb::dbNet_create $block ${label}_out]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect [$input getNet]
    [$delay findITerm Y] connect $delay_net
    $input disconnect
    $input connect $delay_net
    set input [$delay findITerm A]
    $delay setLocation [expr {$x - ($index + 1) * [$::delay_master getWidth]}] $y
    $delay setPlacementStatus PLACED
    incr ::inserted
  }
  return $input
}

# Each subtree gets most of the chain that its shortfall asks for at the delay
# of one buffer measured so far on that subtree, starting from 20 ps and never
# taken as less than 12 ps, then is measured again, at most four times.
# Stopping short keeps a subtree from passing the target, since the buffers
# are not taken out again.
# With a floor of 5 ps, max_length20544 of port_clk[0] in r7 (25 registers,
# 38 ps short) took seven buffers and came out 67 ps past the target; its
# registers set the late end of the routed skew. Its first buffer moved the
# middle by 1.6 ps only, since it also took the larger input of
# max_length20544 off the net before it, and the next round then added six at
# 5 ps each. A buffer moves a middle by about 17 ps at SS otherwise.
set ::delay_master [$db findMaster $::env(CTS_BALANCE_CELL)]
set ::inserted 0
dict for {name subtree} $subtrees {
  lassign $subtree input sinks
  set added 0
  set step 20.0
  for {set round 0} {$round < 4} {incr round} {
    set shortfall [expr {$target - [dict get $leads $name] - [dict get $middles $name]}]
    set count [expr {min(24 - $added, max(1, int(0.85 * $shortfall / $step)))}]
    if {$shortfall <= $::env(CTS_BALANCE_PS) || $count < 1} {
      break
    }
    set before [dict get $middles $name]
    set input [add_delays $input $count]
    incr added $count
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    dict set middles $name [middle [region_latencies $sinks slow]]
    set step [expr {max(12.0, ([dict get $middles $name] - $before) / $count)}]
    puts [format "post cts: subtree %s round %d: %d delay buffers, middle %.1f to %.1f ps" $name $round $count \
      $before [dict get $middles $name]]
  }
  puts [format "post cts: subtree %-40s %2d delay buffers, middle %.1f ps against %.1f ps" $name $added \
    [dict get $middles $name] [expr {$target - [dict get $leads $name]}]]
}
puts "post cts: $::inserted delay buffers"

# SRAM clock pins onto the memory tree
# Each SRAM is clocked ahead of the registers that launch into it, so its
# 50 ps hold is met at the fast corner without buffers on every input. It
# takes the memory tree net nearest to it whose arrival lies closest to the
# registers' middle less the offset.
set memory_root [lindex $roots 5]
lassign [dict get $regions [$memory_root getName]] memory_registers memory_partitions memory_nets
sta::worst_slack_cmd max
set memory_times {}
foreach iterm $memory_registers {
  lappend memory_times [arrival $iterm fast]
}
set sram_target [expr {[middle $memory_times] - $::env(CTS_SRAM_OFFSET_PS)}]
set candidates {}
foreach net $memory_nets {
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    continue
  }
  lassign [[$output getInst] getLocation] x y
  lappend candidates [list $net [arrival $output fast] $x $y]
}
set sram_master [$db findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set ::sram_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  if {[odb::dbStringProperty_find $inst sram_clock_net] eq "NULL" ||
      [[odb::dbStringProperty_find $inst sram_clock_net] getValue] ne [$memory_root getName]} {
    error "post cts: SRAM [$inst getName] was not clocked by [$memory_root getName]"
  }
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best {}
  foreach candidate $candidates {
    lassign $candidate net time x y
    # four microns of wire count as a picosecond of arrival
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($micron)}]
    set cost [expr {abs($time + $::env(CTS_SRAM_BUFFER_PS) - $sram_target) + $distance / 4}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $net $x $y]
    }
  }

  # Each SRAM gets a buffer of its own beside the tree net's driver. Hung
  # straight on the net, the wire to four SRAMs made the registers below it
  # 50 ps later than the balance had left them.
  lassign $best cost net x y
  set label sram_clock_[incr ::sram_buffers]
  set buffer [odb::dbInst_create $block $sram_master $label]
  set buffer_net [odb::dbNet_create $block ${label}_out]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  $clock_pin connect $buffer_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "post cts: $::sram_buffers SRAM clock buffers"
sta::worst_slack_cmd max
foreach corner {slow fast} {
  set times {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
      lappend times [arrival [$inst findITerm clk] $corner]
    }
  }
  set registers {}
  foreach iterm $memory_registers {
    lappend registers [arrival $iterm $corner]
  }
  puts [format "post cts: SRAM clocks %.1f to %.1f ps at %s, memory registers' middle %.1f ps, offset %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $corner [middle $registers] \
    [expr {[middle $registers] - [tcl::mathfunc::max {*}$times]}] [expr {[middle $registers] - [tcl::mathfunc::min {*}$times]}]]
}
global_connect
detailed_placement

# Port budgets count from the mean arrival at the registers, which exists only
# once the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_FILE)
estimate_parasitics -placement
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# no net named like an instance
source [file join [file dirname [info script]] .. common net_names.tcl]
