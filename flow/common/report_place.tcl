source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# cells by kind
set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 inverters 0 taps 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
  if {[string match ICG* $name]} {
    dict incr counts clock_gates
  } elseif {[$master isSequential]} {
    dict incr counts flops
    if {[string match SDF* $name]} {
      dict incr counts scan_flops
    }
  } elseif {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
    dict incr counts buffers
  } elseif {$lib_cell ne "" && [get_property $lib_cell is_inverter]} {
    dict incr counts inverters
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]

puts "placed: [dict get $counts cells] standard cells, [dict get $counts taps] taps"
puts "placed: [dict get $counts flops] flops ([dict get $counts scan_flops] scan), [dict get $counts clock_gates] clock gates"
puts "placed: [dict get $counts buffers] buffers, [dict get $counts inverters] inverters"
puts [format "placed: cell area %.1f um2 with taps, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area [expr {[$core dx] / double($micron)}] [expr {[$core dy] / double($micron)}] \
  [expr {100.0 * $cell_area / $core_area}]]

# setup at the slow corner
puts [format "placed: slow corner WNS %.1f ps, TNS %.1f ps" \
  [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
report_checks -scenes slow -path_delay max -group_path_count 10 -format end
report_checks -scenes slow -path_delay max -fields {fanout cap slew} -digits 1

# logic depth of the worst paths, from the launching register or input
foreach path_end [find_timing_paths -scenes slow -path_delay max -group_path_count 10 -sort_by_slack] {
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
