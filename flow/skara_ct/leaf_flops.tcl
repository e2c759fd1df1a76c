# Register clock pins on a clock net that also drives leaf buffers.
# The tree builder leaves a few flops on such a net, at the end of a long
# wire: in the second routed run four of them read 146 ps of clock slew at TT
# (limit 60). Each one goes onto the nearest of the leaf buffers on its net,
# so that it is clocked like the registers around it.

# a buffer whose output drives only register clock pins
proc leaf_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL"} {
    return 0
  }
  foreach load [$out getITerms] {
    set master [[$load getInst] getMaster]
    if {![$load isOutputSignal] && !([$master isSequential] && [[$load getMTerm] getName] eq "CLK")} {
      return 0
    }
  }
  return 1
}

# moves as {clock pin, net it leaves, leaf net it joins}
proc flops_beside_leaves {block} {
  set moves {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set leaves {}
    set flops {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[leaf_buffer $inst]} {
        lappend leaves $inst
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]] &&
                [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $iterm
      }
    }
    if {![llength $leaves] || ![llength $flops]} {
      continue
    }
    foreach iterm $flops {
      lassign [[$iterm getInst] getLocation] x y
      set best {}
      foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $leaf]
        }
      }
      lappend moves [list $iterm $net [[[lindex $best 1] findITerm Y] getNet]]
    }
  }
  return $moves
}

# applies the moves; returns the nets whose sinks changed
proc hang_on_leaves {moves} {
  set nets {}
  foreach move $moves {
    lassign $move iterm from to
    puts "leaf flops: [[$iterm getInst] getName] from [$from getName] to [$to getName]"
    $iterm disconnect
    $iterm connect $to
    dict set nets $from 1
    dict set nets $to 1
  }
  return [dict keys $nets]
}

# Register clock pins far from their own leaf buffer.
# Legalization after the tree can carry a flop away from its cluster: in the
# third routed run one flop of u_pair_port2 sat 40 um from the leaf of its
# cluster and read 245 ps of clock slew at TT. Such a flop goes onto the
# nearest leaf of the same regional tree (leaf nets are named
# clknet_leaf_N_ROOT), if that leaf is at most half as far.
# moves as {clock pin, net it leaves, leaf net it joins}
proc flops_far_from_leaves {block reach_um} {
  set micron [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $micron}]
  set leaves {}
  foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> root]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![leaf_buffer [$driver getInst]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    dict lappend leaves $root [list $net $x $y]
  }
  set moves {}
  dict for {root list} $leaves {
    foreach leaf $list {
      lassign $leaf net x y
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        lassign [[$iterm getInst] getLocation] fx fy
        set own [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$own <= $reach} {
          continue
        }
        set best {}
        foreach other $list {
          lassign $other other_net ox oy
          set distance [expr {abs($fx - $ox) + abs($fy - $oy)}]
          if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $other_net]
          }
        }
        if {[lindex $best 0] <= $own / 2} {
          lappend moves [list $iterm $net [lindex $best 1]]
          puts [format "leaf flops: %s %.1f um from its leaf, %.1f um from %s" [[$iterm getInst] getName] \
            [expr {$own / double($micron)}] [expr {[lindex $best 0] / double($micron)}] [[lindex $best 1] getName]]
        }
      }
    }
  }
  return $moves
}
