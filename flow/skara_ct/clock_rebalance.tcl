# Tree balance on the routed layout (sourced by eco.tcl)
#
# The tree stage (post_cts.tcl) delays each subtree by a chain of delay
# buffers (balance_*) until the subtrees' middles agree, on the placement's
# wire estimate. Where a tree net routes much longer than that estimate, its
# registers end up late. In the clean-checkout run r8, one net below
# clkbuf_5_26__f_memory_clk_regs (net20544, 115.5 um routed, about 65 ps of
# wire delay at both corners against about 30 estimated) made its 141
# registers the late end of core_clk: skew 119.0 ps at FF and 95.2 ps at SS
# (limit 100), while the same subtree had taken four delay buffers at the
# tree stage.
#
# Here, with the routed layout's extracted parasitics, each chain whose
# registers reach later than the earliest core_clk register plus the target
# skew gives up delay buffers, the one nearest its subtree first, while
# that still helps at one corner at least and its own earliest register stays
# no earlier than the earliest core_clk register at both corners, so that no
# removal sets a new early end. A buffer's delay is read from the routed
# timing (arrival at its output less that at its input). The tree stage
# places a chain's buffers side by side in front of the subtree's input, so a
# removed buffer takes little wire with it. Only delay buffers go; no other
# clock cell changes.

# rising arrival of core_clk at a pin, in ps, per corner
proc rebalance_arrival {pin_name} {
  set pin [get_pins $pin_name]
  if {$pin eq ""} {
    error "clock rebalance: no pin $pin_name"
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk slow] || ![dict exists $times core_clk fast]} {
    error "clock rebalance: core_clk does not reach $pin_name at both corners"
  }
  return [list slow [expr {[dict get $times core_clk slow] * 1e12}] fast [expr {[dict get $times core_clk fast] * 1e12}]]
}

# core_clk register clock pins of the level, by database name: {slow ps fast ps}
# (partitions' and SRAMs' pins left out, as in the clock check)
proc rebalance_registers {} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies core_clk]} {
    error "clock rebalance: no core_clk register has a latency"
  }
  set registers {}
  dict for {pin by_corner} [dict get $latencies core_clk] {
    foreach corner {slow fast} {
      if {![dict exists $by_corner $corner]} {
        error "clock rebalance: [get_full_name $pin] has no core_clk latency at $corner"
      }
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      error "clock rebalance: [get_full_name $pin] is no pin of the database"
    }
    dict set registers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [list slow [expr {[dict get $by_corner slow] * 1e12}] \
      fast [expr {[dict get $by_corner fast] * 1e12}]]
  }
  return $registers
}

proc rebalance_span {registers} {
  set span {}
  foreach corner {slow fast} {
    set times {}
    dict for {pin by_corner} $registers {
      lappend times [dict get $by_corner $corner]
    }
    dict set span $corner [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $span
}

# the delay buffers' chains: each a list of instances from the root side to
# the buffer that drives the subtree's input
proc rebalance_chains {block} {
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match balance_* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || [string match balance_* [[lindex $loads 0] getName]]} {
      continue
    }
    set chain [list $inst]
    while 1 {
      set driver [[[lindex $chain 0] findITerm A] getNet]
      set output [$driver getFirstOutput]
      if {$output eq "NULL" || ![string match balance_* [[$output getInst] getName]]} {
        break
      }
      set chain [linsert $chain 0 [$output getInst]]
    }
    lappend chains $chain
  }
  return $chains
}

# the registers clocked below a chain
proc rebalance_below {inst registers} {
  set found {}
  set queue [list [[$inst findITerm Y] getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set name "[$load getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $registers $name]} {
        lappend found $name
        continue
      }
      # through clock buffers, inverters and gates only
      set cell [[$load getMaster] getName]
      if {[[$load getMaster] isBlock] || !([string match BUF* $cell] || [string match INV* $cell] || [string match ICG* $cell])} {
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Returns the nets whose wires must be routed again: the net in front of each
# removed buffer, which now reaches that buffer's loads.
proc rebalance_tree {block target_ps} {
  set registers [rebalance_registers]
  set span [rebalance_span $registers]
  foreach corner {slow fast} {
    lassign [dict get $span $corner] low high
    puts [format "clock rebalance: core_clk %d registers at %s %.1f to %.1f ps, skew %.1f ps, target %.1f ps" \
      [dict size $registers] $corner $low $high [expr {$high - $low}] $target_ps]
  }
  set plans {}
  set chains [rebalance_chains $block]
  set counted 0
  foreach chain $chains {
    set below [rebalance_below [lindex $chain end] $registers]
    if {![llength $below]} {
      continue
    }
    incr counted
    set late {}
    set early {}
    foreach corner {slow fast} {
      set times {}
      foreach pin $below {
        lappend times [dict get $registers $pin $corner]
      }
      dict set late $corner [tcl::mathfunc::max {*}$times]
      dict set early $corner [tcl::mathfunc::min {*}$times]
    }
    set removed {}
    set taken {slow 0.0 fast 0.0}
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
      set inst [lindex $chain $index]
      set in [rebalance_arrival "[$inst getName]/A"]
      set out [rebalance_arrival "[$inst getName]/Y"]
      set needed 0
      set room 1
      foreach corner {slow fast} {
        set delay [expr {[dict get $out $corner] - [dict get $in $corner]}]
        dict set step $corner $delay
        lassign [dict get $span $corner] low high
        if {[dict get $late $corner] - [dict get $taken $corner] > $low + $target_ps} {
          set needed 1
        }
        if {[dict get $early $corner] - [dict get $taken $corner] - $delay < $low} {
          set room 0
        }
      }
      if {!$needed || !$room} {
        break
      }
      lappend removed $inst
      foreach corner {slow fast} {
        dict set taken $corner [expr {[dict get $taken $corner] + [dict get $step $corner]}]
      }
    }
    if {[llength $removed]} {
      lappend plans [list $chain $removed $below $late $early $taken]
    }
  }

  puts "clock rebalance: [llength $chains] chains of delay buffers, $counted of them in front of core_clk registers of this level"
  set nets {}
  foreach plan $plans {
    lassign $plan chain removed below late early taken
    set names {}
    foreach inst $removed {
      lappend names [$inst getName]
    }
    set subtree [[lindex $chain end] findITerm Y]
    puts [format "clock rebalance: chain of %d in front of %s, %d registers at %.1f to %.1f ps at slow and %.1f to %.1f ps at fast; %s removed, %.1f ps at slow and %.1f ps at fast" \
      [llength $chain] [rebalance_subtree_name [lindex $chain end]] [llength $below] \
      [dict get $early slow] [dict get $late slow] [dict get $early fast] [dict get $late fast] \
      [join $names] [dict get $taken slow] [dict get $taken fast]]
    foreach inst $removed {
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm Y] getNet]
      set loads {}
      foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
      }
      odb::dbInst_destroy $inst
      # a net that an earlier removal listed goes with its buffer
      dict unset nets [$out_net getName]
      odb::dbNet_destroy $out_net
      dict set nets [$in_net getName] $in_net
    }
  }
  puts "clock rebalance: [llength $plans] chains shortened, [dict size $nets] nets to route again"
  return [dict values $nets]
}

proc rebalance_subtree_name {last} {
  foreach iterm [[[$last findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return "-"
}

# skew after the removals, with the changed nets' wires estimated from the
# placement (their routes are not yet made)
proc rebalance_report {nets} {
  foreach net $nets {
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
  set span [rebalance_span [rebalance_registers]]
  foreach corner {slow fast} {
    lassign [dict get $span $corner] low high
    puts [format "clock rebalance: after, core_clk at %s %.1f to %.1f ps, skew %.1f ps (changed nets estimated)" \
      $corner $low $high [expr {$high - $low}]]
  }
}
