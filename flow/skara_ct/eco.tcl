source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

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

# register clock pins on a net that also drives leaf buffers go onto the
# nearest of those leaves
source [file join [file dirname [info script]] leaf_flops.tcl]
set moves [flops_beside_leaves $block]
puts "eco: [llength $moves] flops to move onto leaves"

# a layout that meets timing and the slew and capacitance limits passes
# through unchanged
if {[worst_slack -max -scene slow] >= 0 && [worst_slack -min -scene slow] >= 0 && [worst_slack -min -scene fast] >= 0 &&
    [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 && ![llength $moves]} {
  puts "eco: timing met, nothing to repair"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
  file mtime $::env(RESULTS_DIR)/5_4_eco.odb [clock seconds]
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
# scan_mode is held by case analysis, and repair_design passes over a
# constant net, which then kept 464 ps of slew at SS
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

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
foreach net [dict keys $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# no extraction here, which would drop the router's patches; sign-off times
# the result
write_db $::env(RESULTS_DIR)/5_4_eco.odb
