source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(REPORT_ODB)
if {![file exists $database]} {
  error "report: no database $database"
}
read_db $database
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set stage [file rootname [file tail $database]]
set mode $::env(REPORT_MODE)
puts "report: $stage in $mode mode"

# constraints of the mode, with propagated clocks once the tree is built
set ::timing_mode $mode
set ::clock_tree_built [expr {![regexp {^[123]_} $stage]}]
source $::env(CONSTRAINTS_FILE)

# parasitics: extracted once routed, else from the guides or the placement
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
  set spef $::env(OBJECTS_DIR)/${stage}_$mode.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set parasitics extracted
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics placement
}
puts "report: parasitics from $parasitics"

# cells by kind
set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 clock_buffers 0 buffers 0 inverters 0 \
  slvt 0 taps 0 fill 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    dict incr counts fill
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  dict incr counts cells
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
  set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
  if {[string match ICG* $name]} {
    dict incr counts clock_gates
  } elseif {[$master isSequential]} {
    dict incr counts flops
    if {[string match SDF* $name]} {
      dict incr counts scan_flops
    }
  } elseif {[string match clkbuf* [$inst getName]] || [string match clkinv* [$inst getName]]} {
    dict incr counts clock_buffers
  } elseif {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
    dict incr counts buffers
  } elseif {$lib_cell ne "" && [get_property $lib_cell is_inverter]} {
    dict incr counts inverters
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
puts "cells: [dict get $counts cells] standard cells, [dict get $counts taps] taps, [dict get $counts fill] fill and decap"
puts "cells: [dict get $counts flops] flops ([dict get $counts scan_flops] scan), [dict get $counts clock_gates] clock gates"
puts "cells: [dict get $counts clock_buffers] clock tree cells, [dict get $counts buffers] other buffers, [dict get $counts inverters] other inverters"
puts [format "cells: %d SLVT, %.1f%% of the cells" [dict get $counts slvt] \
  [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
puts [format "area: %.1f um2 of cells and taps, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area [expr {[$core dx] / double($micron)}] [expr {[$core dy] / double($micron)}] \
  [expr {100.0 * $cell_area / $core_area}]]

# slack: setup at the slow corner, hold at both
foreach corner {slow fast} {
  puts [format "slack: %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_checks -scenes slow -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -scenes fast -path_delay min -group_path_count 1 -fields {fanout cap slew} -digits 1
foreach {scene side} {slow max fast min} {
  set failing 0
  foreach path_end [find_timing_paths -scenes $scene -path_delay $side -group_path_count 100000 -slack_max 0] {
    incr failing
  }
  puts "slack: $failing failing $side endpoints at $scene"
}

# logic depth of the worst setup paths, from the launching register or input
foreach path_end [find_timing_paths -scenes slow -path_delay max -group_path_count 5 -sort_by_slack] {
  set pins [lreverse [[$path_end path] pins]]
  set first 0
  foreach pin $pins {
    if {[sta::is_clock $pin]} {
      set first [lsearch -exact $pins $pin]
    }
  }
  set start [lindex $pins $first]
  set start_cell [expr {[get_property $start is_port] ? "" : [get_full_name [$start instance]]}]
  set depth 0
  foreach pin [lrange $pins $first end] {
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"
        && [get_full_name [$pin instance]] ne $start_cell} {
      incr depth
    }
  }
  puts [format "depth: %2d cells, slack %7.1f ps, %s -> %s" $depth \
    [sta::time_sta_ui [$path_end slack]] [get_full_name $start] [get_full_name [$path_end pin]]]
}

# clock latency at the register clock pins, as sign-off measures it
if {$::clock_tree_built} {
  dict for {clock pins} [::clock_arrival::latencies] {
    foreach corner {slow fast} {
      set times {}
      dict for {pin corners} $pins {
        if {[dict exists $corners $corner]} {
          lappend times [sta::time_sta_ui [dict get $corners $corner]]
        }
      }
      if {![llength $times]} {
        continue
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "clock: %-9s %s %5d registers, latency %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
        $clock $corner [llength $times] $low $high $mean [expr {$high - $low}]]
    }
  }
}
