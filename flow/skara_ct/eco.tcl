source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set ::db [ord::get_db]

# function mode with the routed layout's own parasitics
set ::clock_tree_built 1
set ::timing_mode func
source /opt/signoff/sdc.tcl
source $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]


proc report_slack {label} {
  puts [format "eco: %s setup %.1f ps at slow, hold %.1f ps at slow and %.1f ps at fast, %d setup and %d hold endpoints failing, %d pins over the slew limit, %d over the capacitance limit" $label \
    [worst_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# parasitics from the extraction session before this one
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
report_slack "before repair"

# the tree's delay chains shortened where the routed wires made their
# registers late (clock_rebalance.tcl); their nets are routed again below
source [file join [file dirname [info script]] clock_rebalance.tcl]
set rebalanced [rebalance_tree $block [expr {double($::env(ECO_CLOCK_SKEW_PS))}]]
if {[llength $rebalanced]} {
  rebalance_report $rebalanced
  if {!$::env(ECO_ROUTED_REPAIR)} {
    error "eco: the tree's chains changed, which needs the routed repair (ECO_ROUTED_REPAIR = 0)"
  }
  report_slack "after the tree's chains"
}

# register clock pins on a net that also drives leaf buffers go onto the
# nearest of those leaves
source [file join [file dirname [info script]] leaf_flops.tcl]
set moves [flops_beside_leaves $block]
# and flops far from their leaf whose clock pin reads over the limit at the
# slow corner (the limit holds at TT, which reads less)
foreach move [flops_far_from_leaves $block $::env(CTS_CLUSTER_DIAMETER)] {
  set pin [get_pins "[[[lindex $move 0] getInst] getName]/CLK"]
  set slew [get_property $pin slew_max]
  if {$slew > $::env(ECO_CLOCK_SLEW_PS)} {
    puts [format "eco: %s clock slew %.1f ps at slow, onto %s" [get_full_name $pin] $slew [[lindex $move 2] getName]]
    lappend moves $move
  }
}
puts "eco: [llength $moves] flops to move onto leaves"

# a layout that meets timing and the slew and capacitance limits passes
# through unchanged
if {[worst_slack -max -scene slow] >= 0 && [worst_slack -min -scene slow] >= 0 && [worst_slack -min -scene fast] >= 0 &&
    [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 && ![llength $moves] &&
    ![llength $rebalanced]} {
  puts "eco: timing met, nothing to repair"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
  file mtime $::env(RESULTS_DIR)/5_4_eco.odb [clock seconds]
  exit
}

# pins over the slew limit, with scan_mode free: it is held by case
# analysis, and repair_design passes over a constant net (464 ps of slew at
# SS in the second routed run)
proc slew_violators {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
unset_case_analysis [get_ports scan_mode]

# Slew first by a faster flavour of the driver, which has the same outline
# and pins, so that its wires stay as routed; where the driver is fast
# already, the cells that drive its inputs, for a sharper input edge.
proc faster_flavour {inst} {
  set name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
    return NULL
  }
  return [$::db findMaster $faster]
}
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}
set swapped 0
for {set round 0} {$round < 3} {incr round} {
  set pins [lsort -unique [slew_violators]]
  puts "eco: [llength $pins] pins over the slew limit: [lrange $pins 0 9]"
  foreach pin $pins {
    set inst [driver_of [sta::sta_to_db_pin [get_pins $pin]]]
    if {$inst eq "NULL"} {
      continue
    }
    set candidates [list $inst]
    if {[faster_flavour $inst] eq "NULL"} {
      set candidates {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set upstream [driver_of $iterm]
          if {$upstream ne "NULL"} {
            lappend candidates $upstream
          }
        }
      }
    }
    foreach candidate $candidates {
      set master [faster_flavour $candidate]
      if {$master eq "NULL"} {
        continue
      }
      puts "eco: [$candidate getName] [[$candidate getMaster] getName] to [$master getName] for the slew at $pin"
      $candidate swapMaster $master
      incr swapped
    }
  }
}
puts "eco: $swapped cells swapped to the faster flavour for slew"
if {[worst_slack -max -scene slow] < 0} {
  puts "eco: WARNING the swaps cost setup: [worst_slack -max -scene slow]"
}

# Hold by the clock: a register that captures too late is clocked earlier by
# turning delay buffers on its clock path into the faster flavour, nearest
# the register first. A swap stays only if that endpoint gains, and setup,
# the count of failing hold endpoints and the worst hold slack (down to the
# margin) get no worse (eco_clock_swaps.tcl). Like the swaps above, it
# leaves every wire as routed.
source [file join [file dirname [info script]] eco_clock_swaps.tcl]
set clock_swaps [llength [clock_swaps [expr {double($::env(ECO_HOLD_MARGIN))}]]]
puts "eco: $clock_swaps clock buffers swapped to the faster flavour"
report_slack "after the swaps"

# a layout that the swaps alone mend keeps its wires: no cell moved and no
# pin changed, so the detailed route is not run
# With ECO_ROUTED_REPAIR = 0 the round ends here whatever is left, which it
# reports, since its incremental detailed route cannot finish on the layout.
set mended [expr {[worst_slack -max -scene slow] >= 0 && [worst_slack -min -scene slow] >= 0 &&
  [worst_slack -min -scene fast] >= 0 && [sta::max_slew_violation_count] == 0 &&
  [sta::max_capacitance_violation_count] == 0 && ![llength $moves] && ![llength $rebalanced]}]
if {$mended || !$::env(ECO_ROUTED_REPAIR)} {
  if {!$mended} {
    puts "eco: WARNING left after the swaps, with no routed repair: [slew_violators] over the slew limit, [llength $moves] flops beside leaves"
  }
  set_case_analysis 0 [get_ports scan_mode]
  puts "eco: swaps only, wires as routed"
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair with extracted parasitics
# The estimate that the repair uses for a new or moved net stands until the
# next extraction, so only cells that move or change are routed again.
remove_fillers
global_route -start_incremental
set rehung [hang_on_leaves $moves]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(HOLD_DELAY_CELLS)

# what the swaps left, by buffering
repair_design
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# New and resized cells keep two sites from their neighbours.
# A new cell that abuts a routed cell can cover the access points of a pin
# near that cell's edge: the first repair round on the third routed run
# stopped its detailed route twice on one scan enable pin of a flop beside a
# new buffer (DRT-1231), even with that flop's nets routed again.
set padded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend padded $name
  }
}
if {[llength $padded]} {
  set_placement_padding -instances [get_cells $padded] -left 2 -right 2
}
puts "eco: [llength $padded] new or resized cells padded by two sites"

# only new and changed cells move in legalization
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net on a new, resized or moved cell routed again
proc add_nets {inst} {
  upvar changed changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed $net 1
    }
  }
}
set changed {}
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    add_nets $inst
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# and the nets of the cells beside them
# A new cell in a gap beside a routed cell can take the access point of one
# of that cell's pins, which the router then cannot reach on a net that was
# not routed again: the first repair round on the third routed run stopped
# seven minutes into its detailed route on an untouched scan enable pin
# beside a new buffer (DRT-1231).
set micron [$block getDbUnitsPerMicron]
set reach_x [expr {round(0.5 * $micron)}]
set reach_y [expr {round(0.3 * $micron)}]
set neighbours 0
foreach inst [$block getInsts] {
  if {![llength [$inst getITerms]] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 <= $ox1 + $reach_x && $x1 >= $ox0 - $reach_x && $y0 <= $oy1 + $reach_y && $y1 >= $oy0 - $reach_y} {
      add_nets $inst
      incr neighbours
      break
    }
  }
}
puts "eco: [llength $boxes] new, resized or moved cells, $neighbours cells beside or among them"
# the clock nets whose sinks changed too: the old wire of a net that a flop
# left still reaches its pin
foreach net $rehung {
  dict set changed $net 1
}
# and the nets in front of the removed delay buffers
foreach net $rebalanced {
  dict set changed $net 1
}
foreach net [dict keys $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed] nets routed again"

# cells whose pins the router found no access point for in the round
# They take the faster flavour, which gives them a pin access of their own,
# and their nets are routed again. The list is kept in config.mk, each with
# the run that stopped on it.
foreach name [split [string trim $::env(ECO_ACCESS_CELLS)]] {
  if {$name eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name (ECO_ACCESS_CELLS)"
  }
  set master [faster_flavour $inst]
  if {$master ne "NULL"} {
    $inst swapMaster $master
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "eco: $name to [[$inst getMaster] getName], its nets routed again, for its pin access"
}

# How much of the routed layout is routed again (ECO_REROUTE):
#   changed  only the nets above (the incremental route)
#   signal   every net but the clock nets and the supplies, from the kept
#            global-route guides
#   all      every net but the supplies
# The incremental route can stop with DRT-1231 on a pin that no change
# touched, whose net the router rips up near a change: the clean-checkout
# run r7 stopped so on two different scan pins in two rounds, the second
# after the first pin's cell had taken its own pin access. flow.mk then runs
# the round again with the wider choice, as signoff's notes on this kit
# advise ('signoff help closing'): there a route with every wire destroyed
# and the guides kept finished, with slack within 7 ps.
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "changed"}]
if {$reroute ni {changed signal all}} {
  error "eco: ECO_REROUTE is '$reroute', not changed, signal or all"
}
if {$reroute ne "changed"} {
  set kept {POWER GROUND}
  if {$reroute eq "signal"} {
    lappend kept CLOCK
  }
  set destroyed 0
  set held 0
  foreach net [$block getNets] {
    if {[$net getSigType] in $kept} {
      incr held
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: ECO_REROUTE $reroute, wires of $destroyed more nets destroyed, $held nets kept as routed"
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# no extraction here, which would drop the router's patches; sign-off times
# the result
write_db $::env(RESULTS_DIR)/5_4_eco.odb
