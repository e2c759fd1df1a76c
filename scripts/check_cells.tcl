set failures 0

proc fail {message} {
  incr ::failures
  puts "check_cells FAIL: $message"
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_cells FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc read_block {file} {
  if {![file readable $file]} {
    puts "check_cells FAIL: can't read $file"
    exit 1
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "check_cells FAIL: $file holds no design"
    exit 1
  }
  return [$chip getBlock]
}

# counts and area of one database
proc measure {block} {
  set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 inverters 0 slvt 0 macros 0 taps 0 fill 0]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP)} $name]} {
      dict incr counts fill
      continue
    }
    set area [expr {$area + $size}]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      dict incr counts taps
      continue
    }
    dict incr counts cells
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
    if {[string match ICG* $name]} {
      dict incr counts clock_gates
    } elseif {[$master isSequential]} {
      dict incr counts flops
    } elseif {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    } elseif {[regexp {^INV} $name]} {
      dict incr counts inverters
    }
  }
  set core [$block getCoreArea]
  dict set counts utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  return $counts
}

set total 0
set total_slvt 0
foreach {level database_name plan_name utilization_name copies} {
  ct_port CELLS_PORT_ODB CELLS_PORT_PLAN PORT_UTILIZATION 4
  skara_ct CELLS_TOP_ODB CELLS_TOP_PLAN TOP_UTILIZATION 1
} {
  set database [setting $database_name]
  set plan [setting $plan_name]
  set planned_utilization [setting $utilization_name]
  set margin [setting UTILIZATION_MARGIN]
  set block [read_block $database]
  if {[$block getName] ne $level} {
    fail "$database holds [$block getName], not $level"
  }
  set counts [measure $block]
  puts "$level: read $database"
  puts [format "%s: %d standard cells (planned %d, %+d), %d flops, %d clock gates, %d buffers, %d inverters" \
    $level [dict get $counts cells] $plan [expr {[dict get $counts cells] - $plan}] \
    [dict get $counts flops] [dict get $counts clock_gates] [dict get $counts buffers] [dict get $counts inverters]]
  puts "$level: [dict get $counts macros] macros, [dict get $counts taps] taps, [dict get $counts fill] fill and decap cells left out"
  set total [expr {$total + $copies * [dict get $counts cells]}]
  set total_slvt [expr {$total_slvt + $copies * [dict get $counts slvt]}]

  # utilization: the stage read, and the start at the floorplan beside it
  set floorplan [file join [file dirname $database] 2_floorplan.odb]
  set start [dict get [measure [read_block $floorplan]] utilization]
  puts [format "%s: utilization %.1f%% here, %.1f%% at the floorplan (%s), planned %s%%" \
    $level [dict get $counts utilization] $start $floorplan $planned_utilization]
  if {abs($start - $planned_utilization) > $margin} {
    fail [format "%s starts at %.1f%% utilization, planned %s%% within %s points" $level $start $planned_utilization $margin]
  }

  # threshold voltage
  set slvt_share [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]
  puts [format "%s: %d SLVT cells, %.1f%% of the standard cells, limit %s%%" \
    $level [dict get $counts slvt] $slvt_share [setting SLVT_LIMIT_PCT]]
  if {$slvt_share > [setting SLVT_LIMIT_PCT]} {
    fail [format "%s has %.1f%% SLVT cells, over %s%%" $level $slvt_share [setting SLVT_LIMIT_PCT]]
  }
}

# the whole block, every partition copy counted
set target [setting CELLS_TOTAL_TARGET]
set difference [expr {100.0 * ($total - $target) / $target}]
puts [format "all levels: %d standard cells (top and 4 x ct_port), target about %d, %+d (%+.1f%%)" \
  $total $target [expr {$total - $target}] $difference]
if {$difference > [setting CELLS_TOTAL_MARGIN_PCT]} {
  fail [format "%d cells are %.1f%% over the target of %d, more than %s%%" $total $difference $target [setting CELLS_TOTAL_MARGIN_PCT]]
}

set slvt_share [expr {100.0 * $total_slvt / max(1, $total)}]
puts [format "all levels: %d SLVT cells, %.1f%% of the standard cells, limit %s%%" $total_slvt $slvt_share [setting SLVT_LIMIT_PCT]]
if {$slvt_share > [setting SLVT_LIMIT_PCT]} {
  fail [format "the block has %.1f%% SLVT cells, over %s%%" $slvt_share [setting SLVT_LIMIT_PCT]]
}

if {$failures} {
  puts "check_cells: $failures failures"
  exit 1
}
puts "check_cells PASS"
