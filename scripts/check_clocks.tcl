source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source /opt/signoff/sdc.tcl

set failures 0

proc fail {message} {
  incr ::failures
  puts "check_clocks FAIL: $message"
}

proc stop {message} {
  puts "check_clocks FAIL: $message"
  exit 1
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

set database $::env(CLOCKS_ODB)
set mode $::env(CLOCKS_MODE)
set sdc $::env(CLOCKS_SDC)
if {![file readable $database]} {
  stop "can't read $database"
}
if {![regexp {^[456]_} [file tail $database]]} {
  stop "$database is not a database after clock tree synthesis"
}
if {![file readable $sdc]} {
  stop "can't read $sdc"
}
if {$mode ni {func shift}} {
  stop "unknown mode $mode"
}
read_db $database
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set level [$block getName]
set corners $::env(CORNERS)
puts "check_clocks: $level from $database, $mode mode, corners $corners, constraints $sdc"

# Function takes sign-off's case analysis. Shift leaves scan_enable free as
# the flow does, because OpenSTA passes no edge through an ICG whose SE is
# held at 1, which would leave every gated register without a latency.
set ::clock_tree_built 1
if {$mode eq "func"} {
  set ::env(SIGNOFF_MODE) func
} else {
  set ::timing_mode shift
}
source $sdc
set_propagated_clock [all_clocks]

# parasitics: extracted once routed, else from the placement
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/clocks_$mode.spef
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  puts "check_clocks: parasitics extracted"
} else {
  estimate_parasitics -placement
  puts "check_clocks: parasitics estimated from the placement"
}

# register clock pins, SRAM and partition pins left out
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict size $latencies]} {
  stop "no register has a clock latency"
}
set core_limits [list $::env(CORE_INSERTION_PS) $::env(CORE_SKEW_PS)]
set lane_limits [list $::env(LANE_INSERTION_PS) $::env(LANE_SKEW_PS)]
dict for {clock pins} $latencies {
  if {$mode eq "func" && $clock eq "core_clk"} {
    set limits $core_limits
  } elseif {$mode eq "func"} {
    set limits $lane_limits
  } else {
    set limits {}
  }
  foreach corner $corners {
    set times {}
    dict for {pin by_corner} $pins {
      if {[dict exists $by_corner $corner]} {
        lappend times [ps [dict get $by_corner $corner]]
      }
    }
    if {![llength $times]} {
      stop "$clock has no latency at $corner"
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set skew [expr {$high - $low}]
    set line [format "clock: %-10s %s %6d registers, insertion %.1f to %.1f ps, skew %.1f ps" \
      $clock $corner [llength $times] $low $high $skew]
    if {[llength $limits]} {
      lassign $limits insertion_limit skew_limit
      append line [format ", limits %s and %s ps" $insertion_limit $skew_limit]
      if {$high > $insertion_limit} {
        fail [format "%s insertion %.1f ps at %s, over %s ps" $clock $high $corner $insertion_limit]
      }
      if {$skew > $skew_limit} {
        fail [format "%s skew %.1f ps at %s, over %s ps" $clock $skew $corner $skew_limit]
      }
    }

    # A rebuilt level keeps the core insertion of the layout that the level
    # above was balanced against: CORE_WINDOW_PS gives its earliest and latest
    # register by corner, and each end may move CORE_WINDOW_TOLERANCE_PS.
    if {$mode eq "func" && $clock eq "core_clk" && [info exists ::env(CORE_WINDOW_PS)]} {
      if {![dict exists $::env(CORE_WINDOW_PS) $corner]} {
        stop "CORE_WINDOW_PS gives no window at $corner"
      }
      lassign [dict get $::env(CORE_WINDOW_PS) $corner] window_low window_high
      set tolerance $::env(CORE_WINDOW_TOLERANCE_PS)
      append line [format ", window %.1f to %.1f ps within %s ps" $window_low $window_high $tolerance]
      if {abs($low - $window_low) > $tolerance || abs($high - $window_high) > $tolerance} {
        fail [format "%s insertion %.1f to %.1f ps at %s, not within %s ps of %.1f to %.1f ps" \
          $clock $low $high $corner $tolerance $window_low $window_high]
      }
    }
    puts $line
  }
}

# the arrival of the clocks that reach a pin, {clock {corner ps}}
proc arrivals {pin_name} {
  set pin [get_pins $pin_name]
  set found {}
  dict for {clock by_corner} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    dict for {corner time} $by_corner {
      dict set found $clock $corner [ps $time]
    }
  }
  return $found
}

# regional gates of the trunk
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {u_clock_reset[./]u_gate_([a-z0-9]+)} [$inst getName] -> region] && [string match ICG* [[$inst getMaster] getName]]} {
    dict set gates $region [$inst getName]
  }
}
if {$level eq "skara_ct" && [dict size $gates] != 6} {
  fail "found [dict size $gates] regional gates, not 6"
}
if {[dict size $gates]} {
  foreach corner $corners {
    set times {}
    set line ""
    dict for {region name} $gates {
      set by_clock [arrivals $name/CLK]
      if {[dict size $by_clock] != 1} {
        fail "gate $region has [dict size $by_clock] clocks at its clock pin"
        continue
      }
      set time [dict get [lindex [dict values $by_clock] 0] $corner]
      lappend times $time
      append line [format " %s %.1f" $region $time]
    }
    if {![llength $times]} {
      continue
    }
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    puts [format "gates: %s trunk arrival (ps)%s, spread %.1f ps, limit %s ps" $corner $line $spread $::env(GATE_SPREAD_PS)]
    if {$spread > $::env(GATE_SPREAD_PS)} {
      fail [format "gate arrivals spread %.1f ps at %s, over %s ps" $spread $corner $::env(GATE_SPREAD_PS)]
    }
  }

  # enable slack at each gate
  dict for {region name} $gates {
    set line "gates: $region enable slack (ps)"
    foreach corner $corners {
      foreach side {max min} {
        set ends [find_timing_paths -to [get_pins $name/ENA] -path_delay $side -scenes $corner]
        if {![llength $ends]} {
          fail "gate $region has no timed enable path at $corner"
          continue
        }
        set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
        append line [format " %s %s %.1f" $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack]
        if {$slack < 0} {
          fail [format "gate %s enable %s slack %.1f ps at %s" $region $side $slack $corner]
        }
      }
    }
    puts $line
  }
}

# lane clocks at the partition pins of the top
if {$mode eq "func"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ct_port"} {
      continue
    }
    foreach pin_name {tx_clk rx0_clk rx1_clk} {
      set line "lanes: [$inst getName]/$pin_name"
      dict for {clock by_corner} [arrivals [$inst getName]/$pin_name] {
        append line " $clock"
        dict for {corner time} $by_corner {
          append line [format " %s %.1f ps" $corner $time]
        }
      }
      puts $line
    }
  }
}

# SRAM clock pins against the registers that launch into them
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "ct_port"} {
    continue
  }
  set name [$inst getName]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend inputs "$name/[[$iterm getMTerm] getName]"
    }
  }
  set launch_pins {}
  foreach start [get_fanin -to [get_pins $inputs] -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      continue
    }
    set launcher [[sta::sta_to_db_inst [$start instance]] getMaster]
    if {[$launcher isSequential] && ![string match ICG* [$launcher getName]]} {
      set clock_pin [lindex [get_pins -quiet [get_full_name [$start instance]]/CLK] 0]
      if {$clock_pin ne ""} {
        lappend launch_pins [get_full_name $clock_pin]
      }
    }
  }
  set launch_pins [lsort -unique $launch_pins]
  set clock_pin [lindex [get_pins -quiet $name/clk] 0]
  if {$clock_pin eq "" || ![llength $launch_pins]} {
    fail "SRAM $name has no clock pin or no launching register"
    continue
  }
  set sram [arrivals $name/clk]
  foreach corner $corners {
    dict for {clock by_corner} $sram {
      set times {}
      foreach pin $launch_pins {
        set launch [arrivals $pin]
        if {[dict exists $launch $clock $corner]} {
          lappend times [dict get $launch $clock $corner]
        }
      }
      if {![llength $times]} {
        fail "SRAM $name: no launching register on $clock"
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "sram: %s %s %s clock pin %.1f ps, %d launching registers %.1f to %.1f ps, offset %+.1f ps from their mean" \
        $name $clock $corner [dict get $by_corner $corner] [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[dict get $by_corner $corner] - $mean}]]
    }
  }
}

# clock-path slew, where the constraints limit it
set channel [open $sdc]
set sdc_text [read $channel]
close $channel
set slew_limit ""
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
    if {![regexp {\s([0-9]+(?:\.[0-9]+)?)(?:\s|$)} $line -> slew_limit]} {
      stop "no literal limit in \"[string trim $line]\""
    }
  }
}
if {$slew_limit eq ""} {
  puts "slew: the constraints set no clock-path limit"
} else {
  set worst 0.0
  set worst_pin ""
  set pins 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq ""} {
        continue
      }
      incr pins
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [$iterm getName]
      }
    }
  }
  if {!$pins} {
    stop "no clock network pin found for the slew limit"
  }
  puts [format "slew: %d clock network pins, worst %.1f ps over the corners at %s, limit %s ps" $pins $worst $worst_pin $slew_limit]
  if {$worst > $slew_limit} {
    fail [format "clock slew %.1f ps at %s, over %s ps" $worst $worst_pin $slew_limit]
  }
}

if {$failures} {
  puts "check_clocks: $failures failures"
  exit 1
}
puts "check_clocks PASS"
