# Hold by the clock: a register that captures too late is clocked earlier by
# turning delay buffers on its clock path into the faster flavour, nearest
# the register first. A swap stays only if that endpoint gains, setup and
# the count of failing hold endpoints get no worse, and the worst hold slack
# of the design (both corners) stays at or above the lower of its value
# before the swap and the margin. The count alone let a swap trade one
# failing endpoint for a worse one: on r8 the shift-mode step's list took
# its extraction from -0.5 to -2.9 ps at FF. Every wire stays as routed.
# Sourced by eco.tcl and eco_shift.tcl.
# The scenes are the session's corners: both in the round and the shift-mode
# step, the fast one alone in the fast-corner step (eco_shift.tcl).
proc eco_scenes {} {
  return [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
}
proc setup_scene {} {
  return [expr {"slow" in [eco_scenes] ? "slow" : [lindex [eco_scenes] 0]}]
}
proc worst_hold_slack {} {
  set worst {}
  foreach scene [eco_scenes] {
    set slack [worst_slack -min -scene $scene]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc clock_path_buffers {inst} {
  set found {}
  set iterm [$inst findITerm CLK]
  for {set level 0} {$level < 40 && $iterm ne "NULL"} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set buffer [$driver getInst]
    set name [[$buffer getMaster] getName]
    if {![string match BUF* $name] || [$buffer isDoNotTouch]} {
      break
    }
    if {[string match *_ASAP7_75t_L $name]} {
      lappend found $buffer
    }
    set iterm [$buffer findITerm A]
  }
  return $found
}
# The endpoints are kept as pin objects in the order of their names. An
# output port is no pin for get_pins: the shift-mode step of the
# clean-checkout run r9 listed the ports weight_out_data[*] among its hold
# endpoints and stopped on the first with a TypeError in sta_to_db_pin. A
# port has no clock path to swap and is reported.
proc hold_endpoints {margin} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -scene fast -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path_end endpoint]
    dict set pins [get_full_name $pin] $pin
  }
  set ordered {}
  foreach name [lsort [dict keys $pins]] {
    lappend ordered [dict get $pins $name]
  }
  return $ordered
}
# swaps for every endpoint under the margin at the fast corner; returns the
# names of the buffers swapped
proc clock_swaps {margin} {
  set swapped {}
  foreach pin [hold_endpoints $margin] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} {
      puts [format "eco: hold endpoint %s is a port, %.1f ps, no clock buffer to swap" [get_full_name $pin] \
        [get_property $pin slack_min]]
      continue
    }
    set inst [$db_pin getInst]
    foreach buffer [clock_path_buffers $inst] {
      set slack [get_property $pin slack_min]
      if {$slack >= $margin} {
        break
      }
      set setup [worst_slack -max -scene [setup_scene]]
      set failing [sta::endpoint_violation_count min]
      set worst_hold [worst_hold_slack]
      set old [$buffer getMaster]
      set name [$old getName]
      regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster
      set master [$::db findMaster $faster]
      if {$master eq "NULL"} {
        continue
      }
      $buffer swapMaster $master
      set gained [expr {[get_property $pin slack_min] - $slack}]
      if {$gained <= 0 || [worst_slack -max -scene [setup_scene]] < min($setup, 0.0) ||
          [sta::endpoint_violation_count min] > $failing ||
          [worst_hold_slack] < min($worst_hold, $margin)} {
        $buffer swapMaster $old
      } else {
        puts [format "eco: clock buffer %s to %s for %s, hold +%.1f ps" [$buffer getName] $faster [get_full_name $pin] $gained]
        lappend swapped [$buffer getName]
      }
    }
  }
  return $swapped
}
