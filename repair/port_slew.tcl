source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set db [ord::get_db]

# function mode at the slow corner, with the extraction of the routed layout
set ::clock_tree_built 1
set ::timing_mode func
source $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/5_4_slew.spef

proc slew_violators {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc faster_flavour {inst} {
  set name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
    return NULL
  }
  return [$::db findMaster $faster]
}

# Each driver of a pin over the limit takes the faster flavour of its cell,
# which has the same outline and pins, so that every wire stays as routed.
set pins [slew_violators]
puts "port slew: [llength $pins] pins over the slew limit at slow: [lrange $pins 0 4]"
set setup_before [worst_slack -max -scene slow]
set swapped {}
foreach pin $pins {
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[lsearch -exact $swapped [$inst getName]] >= 0} {
    continue
  }
  set master [faster_flavour $inst]
  if {$master eq "NULL"} {
    puts "port slew: [$inst getName] ([[$inst getMaster] getName]) has no faster flavour"
    continue
  }
  puts "port slew: [$inst getName] [[$inst getMaster] getName] to [$master getName], [llength [$net getITerms]] pins on [$net getName]"
  $inst swapMaster $master
  lappend swapped [$inst getName]
}

set left [slew_violators]
puts [format "port slew: %d cells swapped, %d pins left over the limit, setup %.1f ps before and %.1f ps after at slow" \
  [llength $swapped] [llength $left] $setup_before [worst_slack -max -scene slow]]
if {![llength $left]} {
  write_db $::env(RESULTS_DIR)/5_4_slew.odb
  exit
}

# What the swaps leave is load-bound: repair_design buffers those nets, new
# and resized cells are legalized with every other cell locked, and only the
# nets on or beside them are routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design
puts "port slew: [llength [slew_violators]] pins over the slew limit after repair_design"

set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed_cells $name
  }
}
if {[llength $changed_cells]} {
  set_placement_padding -instances [get_cells $changed_cells] -left 2 -right 2
}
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

# nets of new, resized or moved cells and of the cells beside them
# A new cell beside a routed one can cover the access point of that cell's
# pin, which the router then cannot reach unless its net is routed again.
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
puts "port slew: [llength $boxes] new, resized or moved cells, [dict size $changed] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_slew_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# no extraction here, which would drop the router's patches; sign-off times
# the result
write_db $::env(RESULTS_DIR)/5_4_slew.odb
