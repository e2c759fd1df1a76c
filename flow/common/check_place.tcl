source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(CHECK_ODB)
if {![file exists $database]} {
  error "check: no database $database"
}
read_db $database
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set failures {}

# constraints that match nothing
# Each object query of the SDC is wrapped, and every pattern that it was given
# is looked up on its own, so one empty pattern among several is still caught.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects -hsc}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $options && "-of_objects" ni $options} {
      foreach pattern $patterns {
        if {[llength [::sdc_COMMAND -quiet {*}$options [list $pattern]]] == 0} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    return [::sdc_COMMAND {*}$args]
  }]
}
source $::env(CONSTRAINTS_FILE)
puts "check: read [llength [all_clocks]] clocks from $::env(CONSTRAINTS_FILE)"
foreach query $::unmatched {
  lappend failures "the constraint query '$query' matches nothing"
}

# unconstrained endpoints, unclocked registers and loops
estimate_parasitics -placement
set timing_errors [sta::check_timing_cmd 0 1 0 1 1 1 0]
puts "check: [llength $timing_errors] timing setup problems"
foreach problem $timing_errors {
  lappend failures "[lindex $problem 0] [lrange $problem 1 5]"
}

# macros: placed, on the grid, inside the core, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "check: [llength $macros] macros"
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![$macro isPlaced]} {
    lappend failures "macro $name is not placed"
    continue
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name at $x $y is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$other getName] > $name
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# supply pins
set supply_pins 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
    }
  }
}
puts "check: $supply_pins supply pins"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0} {
    lappend failures "supply net [$net getName] has no grid"
  }
}

foreach failure $failures {
  puts "check failed: $failure"
}
if {[llength $failures]} {
  error "check: [llength $failures] problems in $database"
}
puts "check: $database passed"
