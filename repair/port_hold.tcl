source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_slew.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set db [ord::get_db]

# shift mode at the slow corner, where sign-off reads the worst hold of the
# scan inputs, with the slew step's extraction
set ::clock_tree_built 1
set ::timing_mode shift
source $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/5_4_slew.spef

proc hold_endpoints {} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $::env(PORT_HOLD_MARGIN) -group_path_count 100 -endpoint_path_count 1 -scene slow] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  return [lsort -unique $pins]
}

# A scan input that reaches the first flop of its chain straight from the
# pin can miss hold by a few ps. Each such flop input gets a buffer of its
# own in front of it, placed beside it.
set pins [hold_endpoints]
puts [format "port hold: %d endpoints under %.3f ps in shift at slow, worst %.1f ps: %s" \
  [llength $pins] $::env(PORT_HOLD_MARGIN) [worst_slack -min -scene slow] [lrange $pins 0 4]]
if {![llength $pins]} {
  write_db $::env(RESULTS_DIR)/5_4_hold.odb
  exit
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set index 0
foreach pin $pins {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set box [[$iterm getInst] getBBox]
  set micron [$block getDbUnitsPerMicron]
  set x [expr {double([$box xMin]) / $micron}]
  set y [expr {double([$box yMin]) / $micron}]
  insert_buffer -buffer_cell $::env(PORT_HOLD_BUFFER) -load_pins [get_pins $pin] \
    -location [list $x $y] -buffer_name port_hold_buffer_$index -net_name port_hold_net_$index
  incr index
}
estimate_parasitics -placement
puts [format "port hold: %d buffers, worst shift hold %.1f ps at slow on the placement estimate" \
  $index [worst_slack -min -scene slow]]
set changed_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend changed_cells [$inst getName]
  }
}
set_placement_padding -instances [get_cells $changed_cells] -left 2 -right 2
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $changed_cells $name] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets of new or moved cells and of the cells beside them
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
set micron [$block getDbUnitsPerMicron]
set reach_x [expr {round(0.5 * $micron)}]
set reach_y [expr {round(0.3 * $micron)}]
foreach inst [$block getInsts] {
  if {![llength [$inst getITerms]] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {[$box xMin] <= $ox1 + $reach_x && [$box xMax] >= $ox0 - $reach_x && [$box yMin] <= $oy1 + $reach_y && [$box yMax] >= $oy0 - $reach_y} {
      add_nets $inst
      break
    }
  }
}
foreach net [dict keys $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "port hold: [llength $boxes] new, resized or moved cells, [dict size $changed] nets routed again"

global_route -end_incremental

# The router can stop on a pin beside the new cells that has lost its access
# point (DRT-1231). That pin's cell has its nets' wires taken off too, and the
# route runs again.
set attempt 0
while {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_hold_drc.rpt -verbose 1} message]} {
  incr attempt
  if {$attempt > 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
    error "port hold: detailed route failed: $message"
  }
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "port hold: no cell for $pin_name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "port hold: route attempt $attempt stopped at $pin_name, its cell's wires taken off"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# no extraction here, which would drop the router's patches; sign-off times
# the result
write_db $::env(RESULTS_DIR)/5_4_hold.odb
