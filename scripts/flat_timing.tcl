set failures 0

proc fail {message} {
  incr ::failures
  puts "flat_timing FAIL: $message"
}

proc stop {message} {
  puts "flat_timing FAIL: $message"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "$name: can't read [expr {[info exists ::env($name)] ? $::env($name) : {an unset path}}]"
  }
  return $::env($name)
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc [input FLAT_SDC]
set top_netlist [input FLAT_TOP_NETLIST]
set port_netlist [input FLAT_PORT_NETLIST]
set top_spef [input FLAT_TOP_SPEF]
set port_spef [input FLAT_PORT_SPEF]
if {$mode ni {func shift}} {
  stop "unknown mode $mode"
}
set corner_tag [dict get {slow SS fast FF} $corner]

# libraries of the corner, every threshold voltage
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {L SL R} {
    lappend libraries {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner_tag}_nldm_$date.lib*]
  }
}
lappend libraries $lib_dir/fakeram7_64x256.lib
if {[llength $libraries] != 16} {
  stop "found [llength $libraries] of 16 Liberty files for $corner under $lib_dir"
}
foreach library $libraries {
  read_liberty $library
}

# both levels, partitions flat inside the top
read_verilog $port_netlist
read_verilog $top_netlist
link_design skara_ct
set copies {}
foreach instance [get_cells -quiet u_port*] {
  if {[get_property $instance ref_name] eq "ct_port"} {
    lappend copies [get_full_name $instance]
  }
}
if {[llength $copies] != 4} {
  stop "found [llength $copies] ct_port copies in $top_netlist, not 4"
}
puts "flat_timing: $mode mode at $corner, top $top_netlist, partition $port_netlist in [join $copies {, }]"

proc read_parasitics {spef args} {
  set channel [open $spef]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}
foreach copy $copies {
  read_parasitics $port_spef -path $copy
}
read_parasitics $top_spef

# Drivers without parasitics are listed by the timer. One with no load needs
# none, such as an open chain port or a dummy clock load.
proc load_count {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq ""} {
    return 0
  }
  set count 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      incr count
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      incr count
    }
  }
  return $count
}
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
  stop "no parasitic annotation summary in \"$annotation\""
}

# A partial annotation across a partition's edge is expected, because each
# level's parasitics end at the partition pin.
proc level_of {name} {
  if {[regexp {^(u_port[0-3])/} $name -> copy]} {
    return $copy
  }
  return top
}
set section ""
set missing {}
set unloaded 0
set boundary 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    if {[load_count $name] == 0} {
      incr unloaded
    } else {
      lappend missing "$name, no parasitics"
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    set driver $name
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
    if {[level_of $load] ne [level_of $driver]} {
      incr boundary
    } else {
      lappend missing "$driver, no parasitics to $load"
    }
  } elseif {[string trim $line] ne ""} {
    stop "unparsed annotation line \"$line\""
  }
}
puts "flat_timing: parasitics $top_spef, and $port_spef in each copy"
puts "flat_timing: [llength $missing] loads without parasitics, $unloaded drivers without a load, $boundary loads across a partition edge"
if {[llength $missing]} {
  puts [join [lrange $missing 0 19] \n]
  fail "[llength $missing] loads without parasitics"
}

# Function takes sign-off's case analysis. Shift leaves scan_enable free as
# the flow does, because OpenSTA passes no edge through an ICG whose SE is
# held at 1, which would leave every gated region and partition untimed.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
if {$mode eq "func"} {
  set ::env(SIGNOFF_MODE) func
} else {
  set ::timing_mode shift
}
source $sdc

# Lane crossings inside the partitions
# The top's constraints have no path between core_clk and a lane clock,
# which meet only inside ct_port. Each crossing goes through the partition's
# dual-clock FIFOs with Gray pointers through ct_sync2, and is bounded as in
# the partition's own constraints: one period without clock latency, and no
# hold check.
if {$mode eq "func"} {
  foreach port {0 1 2 3} {
    foreach lane_clock [list p${port}_tx_clk p${port}_rx0_clk p${port}_rx1_clk] {
      foreach {from to} [list core_clk $lane_clock $lane_clock core_clk] {
        set_max_delay 1000 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
      }
    }
  }
}

# slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "slack: %s %s setup WNS %.1f ps, TNS %.1f ps" $mode $corner $setup [total_negative_slack -max]]
puts [format "slack: %s %s hold WNS %.1f ps, TNS %.1f ps" $mode $corner $hold [total_negative_slack -min]]
foreach side {max min} {
  set worst [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$worst eq ""} {
    stop "no $side path to report"
  }
  sta::report_path_end $worst
}
if {$setup < 0} {
  fail [format "setup slack %.1f ps in %s at %s" $setup $mode $corner]
}
if {$hold < 0} {
  fail [format "hold slack %.1f ps in %s at %s" $hold $mode $corner]
}

# insertion and skew over the register clock pins of both levels
set latencies [::clock_arrival::latencies {fakeram7_64x256}]
if {![dict size $latencies]} {
  stop "no register has a clock latency"
}
dict for {clock pins} $latencies {
  set times {}
  set partition_pins 0
  dict for {pin by_corner} $pins {
    lappend times [expr {[lindex [dict values $by_corner] 0] * 1e12}]
    if {[string match u_port* [get_full_name $pin]]} {
      incr partition_pins
    }
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set skew [expr {$high - $low}]
  set line [format "clock: %-11s %s %6d registers (%d in partitions), insertion %.1f to %.1f ps, skew %.1f ps" \
    $clock $corner [llength $times] $partition_pins $low $high $skew]
  set limits {}
  if {$mode eq "func" && $clock eq "core_clk"} {
    set limits [list $::env(CORE_INSERTION_PS) $::env(CORE_SKEW_PS)]
  } elseif {$mode eq "func"} {
    set limits [list $::env(LANE_INSERTION_PS) $::env(LANE_SKEW_PS)]
  }
  if {[llength $limits]} {
    lassign $limits insertion_limit skew_limit
    append line ", limits $insertion_limit and $skew_limit ps"
    if {$high > $insertion_limit} {
      fail [format "%s insertion %.1f ps at %s, over %s ps" $clock $high $corner $insertion_limit]
    }
    if {$skew > $skew_limit} {
      fail [format "%s skew %.1f ps at %s, over %s ps" $clock $skew $corner $skew_limit]
    }
  }
  puts $line
}
if {$mode eq "func" && ![dict exists $latencies core_clk]} {
  fail "core_clk reaches no register"
}

if {$failures} {
  puts "flat_timing: $failures failures"
  exit 1
}
puts "flat_timing PASS"
