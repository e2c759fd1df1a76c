source $::env(SCRIPTS_DIR)/util.tcl

set plans {
  ct_port {
    utilization 58
    top_layer M6
    supply_pin_layer M6
    edges {
      north {tx_clk rx0_clk rx1_clk tx_rst_n rx0_rst_n rx1_rst_n tx0_data* tx1_data* rx0_data* rx1_data*}
      south {core_clk core_rst_n txw_* rxw_* cfg_* frame_* status_* scan_*}
    }
    orientations {}
    chains {0 core 1 tx 2 rx0 3 rx1}
  }
  skara_ct {
    utilization 52
    top_layer M7
    supply_pin_layer {}
    edges {
      north {p0_* p1_*}
      south {p2_* p3_*}
      west {core_clk core_rst_n config_error* scan_* ingest_* frame_pulse weight_in_*}
      east {beam_* weight_out_*}
    }
    orientations {
      u_port0 R0
      u_port1 R0
      u_port2 MX
      u_port3 MX
      fakeram7_64x256 {R0 MX}
    }
  }
}

set design $::env(DESIGN_NAME)
if {![dict exists $plans $design]} {
  error "check_floorplan: no plan for $design"
}
set plan [dict get $plans $design]
set placed_file $::env(CHECK_ODB)
set floorplan_file $::env(RESULTS_DIR)/2_floorplan.odb
if {[info exists ::env(CHECK_FLOORPLAN_ODB)]} {
  set floorplan_file $::env(CHECK_FLOORPLAN_ODB)
}
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "check_floorplan FAIL: $message"
}

proc read_database {file} {
  if {![file exists $file]} {
    error "check_floorplan: no database $file"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "check_floorplan: $file holds no design"
  }
  return [$chip getBlock]
}

# standard cells, taps and macros over the core
proc utilization {block} {
  set micron [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

set placed [read_database $placed_file]
set floorplan [read_database $floorplan_file]
set micron [$placed getDbUnitsPerMicron]
puts "check_floorplan: $design, placed $placed_file, floorplan $floorplan_file"

# utilization
# A level laid out again inside a released outline plans its own figure
# (CHECK_UTILIZATION), since its cells no longer set the outline.
set target [dict get $plan utilization]
if {[info exists ::env(CHECK_UTILIZATION)]} {
  set target $::env(CHECK_UTILIZATION)
}
set at_floorplan [utilization $floorplan]
puts [format "utilization: %.1f%% at floorplan, %.1f%% placed, planned %d%%" \
  $at_floorplan [utilization $placed] $target]
if {abs($at_floorplan - $target) > 2.0} {
  fail [format "utilization at floorplan is %.1f%%, planned %d%% within 2 points" $at_floorplan $target]
}

# pin sides
set die [$placed getDieArea]
set edges [dict get $plan edges]
set pins 0
foreach bterm [$placed getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set planned ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {$planned eq "" && [string match $pattern $name]} {
        set planned $edge
      }
    }
  }
  if {$planned eq ""} {
    fail "port $name has no planned edge"
    continue
  }
  set shapes [$bterm getBPins]
  if {[llength $shapes] == 0} {
    fail "port $name has no pin shape"
    continue
  }
  foreach shape $shapes {
    set box [$shape getBBox]
    set sides {}
    if {[$box yMax] == [$die yMax]} { lappend sides north }
    if {[$box yMin] == [$die yMin]} { lappend sides south }
    if {[$box xMin] == [$die xMin]} { lappend sides west }
    if {[$box xMax] == [$die xMax]} { lappend sides east }
    if {$planned ni $sides} {
      set found [expr {[llength $sides] ? [join $sides " and "] : "inside the die"}]
      fail "port $name is on the $found edge, planned $planned"
    }
  }
  incr pins
}
puts "pins: $pins signal ports against [dict size $edges] planned edges"

# macros: orientation and keep-out
set macros {}
foreach inst [$placed getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set default_halo [expr {round([lindex [env_var_or_empty MACRO_PLACE_HALO] 0] * $micron)}]
foreach macro $macros {
  set name [$macro getName]
  set master [[$macro getMaster] getName]
  set allowed ""
  dict for {pattern orients} [dict get $plan orientations] {
    if {$allowed eq "" && ([string match $pattern $name] || [string match $pattern $master])} {
      set allowed $orients
    }
  }
  if {$allowed eq ""} {
    fail "macro $name ($master) has no planned orientation"
  } elseif {[$macro getOrient] ni $allowed} {
    fail "macro $name ($master) is [$macro getOrient], planned [join $allowed { or }]"
  }
  set halo [$macro getHalo]
  set box [$macro getBBox]
  if {$halo ne "NULL"} {
    set keep_out [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  } else {
    set keep_out [list [expr {[$box xMin] - $default_halo}] [expr {[$box yMin] - $default_halo}] \
      [expr {[$box xMax] + $default_halo}] [expr {[$box yMax] + $default_halo}]]
  }
  lassign $keep_out x0 y0 x1 y1
  set inside 0
  foreach inst [$placed getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      incr inside
    }
  }
  if {$inside} {
    fail "$inside standard cells lie inside the keep-out of macro $name"
  }
}
puts "macros: [llength $macros] checked for orientation and keep-out"

# routing layers
set top_layer [dict get $plan top_layer]
set tech [$placed getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
puts "layers: flow routes to $::env(MAX_ROUTING_LAYER), planned $top_layer"
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fail "the flow routes to $::env(MAX_ROUTING_LAYER), planned $top_layer"
}
set supply_pin_layer [dict get $plan supply_pin_layer]
foreach bterm [$placed getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach shape [$bterm getBPins] {
    foreach box [$shape getBoxes] {
      set layer [$box getTechLayer]
      if {!$supply && [$layer getRoutingLevel] > $top_level} {
        fail "port [$bterm getName] has a pin on [$layer getName], above $top_layer"
      }
      if {$supply && $supply_pin_layer ne "" && [$layer getName] ne $supply_pin_layer} {
        fail "supply port [$bterm getName] has a pin on [$layer getName], planned $supply_pin_layer"
      }
    }
  }
}
foreach net [$placed getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {$supply_pin_layer ne "" && [$layer getRoutingLevel] > $top_level} {
        fail "supply net [$net getName] has a wire on [$layer getName], above $top_layer"
        break
      }
    }
  }
}

# scan swap
# Only the two stages of ct_reset_sync, the one register with an asynchronous
# reset, may stay plain flops.
# A layout whose chains change clock tree names its lockup latch cell in
# CHECK_LOCKUP_CELL, and its latches must then sit on the chains.
set lockup_cell [expr {[info exists ::env(CHECK_LOCKUP_CELL)] ? $::env(CHECK_LOCKUP_CELL) : ""}]
set scan_flops 0
set allowed 0
set lockups [dict create]
foreach inst [$placed getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {$lockup_cell ne "" && $master eq $lockup_cell && [string match scan_lockup_* [$inst getName]]} {
    dict set lockups $inst ""
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    if {[string match DFFASRHQN* $master] && [regexp {(^|[./])(meta|sync)(\$|$)} [$inst getName]]} {
      incr allowed
    } else {
      fail "flop [$inst getName] ($master) is not a scan flop"
    }
  }
}
puts "scan: $scan_flops scan flops, $allowed reset synchronizer stages, [dict size $lockups] lockup latches"
set barred 0
foreach pattern $::env(DONT_USE_CELLS) {
  if {[string match $pattern DFFHQx4_ASAP7_75t_L]} {
    set barred 1
  }
}
puts "scan: the flow's DONT_USE_CELLS [expr {$barred ? "bars" : "lets in"}] DFFHQx4, which has no scan twin"
if {!$barred} {
  fail "DONT_USE_CELLS lets synthesis map flops to DFFHQx4, which has no scan twin"
}
if {$scan_flops == 0} {
  fail "no scan flop found"
}

# scan chains
# Each chain runs from scan_in to scan_out of its index through the SI and QN
# pins of one clock domain's flops, with repeaters allowed on every link, and
# passes each synchronizer's first stage straight on to its second.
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
  return [expr {[llength [signal_inputs $inst]] == 1 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}]
}

proc clock_domain {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "core_clk"} {
        return core
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven"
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
      return "driven by [$inst getName]"
    }
    if {$net eq "NULL"} {
      return "unconnected"
    }
  }
  return "a loop"
}

# whether a clock net is the given net or lies behind it, through gates and
# repeaters
proc clock_net_below {net above} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $above} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      return 0
    }
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# loads of a net through repeaters: {pins scan_outputs inverters}, with the
# inverters counted on the way to the last load found
proc loads_through_repeaters {net wanted_pin} {
  set pins {}
  set ports {}
  set inverters 0
  set nets [list $net 0]
  while {[llength $nets]} {
    set nets [lassign $nets net inverted]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
        set inverters $inverted
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq $wanted_pin && [string match SDF* [[$load getMaster] getName]]} {
        lappend pins $iterm
        set inverters $inverted
      } elseif {$wanted_pin eq "SI" && [[$iterm getMTerm] getName] eq "D" && [dict exists $::lockups $load]} {
        lappend pins $iterm
        set inverters $inverted
      } elseif {[is_repeater $load]} {
        set step [string match INV* [[$load getMaster] getName]]
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet] [expr {$inverted + $step}]
          }
        }
      }
    }
  }
  return [list $pins $ports $inverters]
}

if {[dict exists $plan chains]} {
  set chained [dict create]
  dict for {index domain} [dict get $plan chains] {
    set scan_in [$placed findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      fail "chain $index: no port scan_in\[$index\] with a net"
      continue
    }
    set flops {}
    set segments {}
    set inverters 0
    set net [$scan_in getNet]
    set end ""
    while {1} {
      lassign [loads_through_repeaters $net SI] pins ports link_inverters
      incr inverters $link_inverters
      if {[llength $pins] + [llength $ports] != 1} {
        set end "a link that reaches [llength $pins] scan inputs and the ports {$ports}"
        break
      }
      if {[llength $ports]} {
        set end [lindex $ports 0]
        break
      }
      set flop [[lindex $pins 0] getInst]
      if {[dict exists $chained $flop]} {
        set end "[$flop getName], already on chain [dict get $chained $flop]"
        break
      }
      if {[dict exists $lockups $flop]} {
        dict set chained $flop lockup
        dict set lockups $flop [list $index [llength $flops] [lindex $flops end]]
        lappend segments [llength $flops]
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
          set end "[$flop getName] with an open Q"
          break
        }
        continue
      }
      dict set chained $flop $index
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set end "[$flop getName] with an open QN"
        break
      }
    }
    puts "chains: chain $index ($domain) [llength $flops] flops and $inverters inverters on its links, ends at $end"
    if {$end ne "scan_out\[$index\]"} {
      fail "chain $index ends at $end, not at scan_out\[$index\]"
    }
    if {![llength $flops]} {
      fail "chain $index holds no flop"
      continue
    }
    # Each stretch between lockup latches holds one domain's flops, and the
    # first and last stretch the chain's own.
    set strangers 0
    set stretch_domain $domain
    set position 0
    foreach flop $flops {
      set flop_domain [clock_domain [[$flop findITerm CLK] getNet]]
      if {$position > 0 && $position in $segments} {
        set stretch_domain $flop_domain
      }
      if {$position == [llength $flops] - 1 && $stretch_domain ne $domain} {
        fail "chain $index ($domain) ends on a stretch of the $stretch_domain domain"
      }
      if {$flop_domain ne $stretch_domain} {
        incr strangers
        if {$strangers <= 5} {
          fail "chain $index ($domain) holds [$flop getName] of the $flop_domain domain in a stretch of the $stretch_domain domain"
        }
      }
      incr position
    }
    if {[llength $segments]} {
      puts "chains: chain $index has [llength $segments] lockup latches, before flops [join $segments {, }]"
    }
    if {$strangers > 5} {
      fail "chain $index ($domain) holds $strangers flops of other domains"
    }
    foreach flop $flops next [lrange $flops 1 end] {
      if {![string match {*.meta*} [$flop getName]]} {
        continue
      }
      if {$next eq ""} {
        fail "chain $index ends on the synchronizer first stage [$flop getName]"
        continue
      }
      lassign [loads_through_repeaters [[$flop findITerm QN] getNet] D] stages
      set feeds_next 0
      foreach pin $stages {
        if {[$pin getInst] eq $next} {
          set feeds_next 1
        }
      }
      if {!$feeds_next} {
        fail "chain $index passes the synchronizer first stage [$flop getName] to [$next getName], not to its second stage"
      }
    }
  }
  set unchained 0
  foreach inst [$placed getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained $inst]} {
      incr unchained
      if {$unchained <= 5} {
        fail "scan flop [$inst getName] is on no chain"
      }
    }
  }
  if {$unchained > 5} {
    fail "$unchained scan flops are on no chain"
  }
  # A lockup latch sits on the clock tree of the flop before it, at that
  # flop's clock net or above it.
  dict for {latch place} $lockups {
    if {$place eq ""} {
      fail "lockup latch [$latch getName] is on no chain"
      continue
    }
    lassign $place index position source
    set latch_net [[$latch findITerm CLK] getNet]
    if {$source eq ""} {
      fail "lockup latch [$latch getName] begins chain $index"
    } elseif {$latch_net eq "NULL" || ![clock_net_below [[$source findITerm CLK] getNet] $latch_net]} {
      fail "lockup latch [$latch getName] of chain $index is not on the clock tree of [$source getName], the flop before it"
    } else {
      puts "chains: lockup latch [$latch getName] of chain $index before flop $position, on [$latch_net getName], at or above the clock of [$source getName]"
    }
  }

  # chain lengths
  set counts [dict create]
  dict for {flop chain} $chained {
    if {$chain ne "lockup"} {
      dict incr counts $chain
    }
  }
  set lengths {}
  dict for {index domain} [dict get $plan chains] {
    lappend lengths [expr {[dict exists $counts $index] ? [dict get $counts $index] : 0}]
  }
  set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
  puts [format "chains: %s flops, mean %.1f" [join $lengths {, }] $mean]
  foreach length $lengths index [dict keys [dict get $plan chains]] {
    if {[info exists ::env(CHECK_CHAIN_BALANCE_PCT)] && abs($length - $mean) > $mean * $::env(CHECK_CHAIN_BALANCE_PCT) / 100.0} {
      fail [format "chain %s holds %d flops, beyond %s%% of the mean %.1f" $index $length $::env(CHECK_CHAIN_BALANCE_PCT) $mean]
    }
    if {[info exists ::env(CHECK_CHAIN_MAX_FLOPS)] && $length > $::env(CHECK_CHAIN_MAX_FLOPS)} {
      fail "chain $index holds $length flops, over $::env(CHECK_CHAIN_MAX_FLOPS)"
    }
  }
  puts "chains: [expr {[dict size $chained] - [dict size $lockups]}] scan flops on [dict size [dict get $plan chains]] chains"
} else {
  puts "chains: none planned for $design"
}

if {[llength $failures]} {
  error "check_floorplan: [llength $failures] failures"
}
puts "check_floorplan: passed"
