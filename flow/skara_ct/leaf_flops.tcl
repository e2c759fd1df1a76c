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
