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

proc net_type {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return NONE
  }
  return [[$iterm getNet] getSigType]
}

# A buffer or inverter belongs to the clock tree when it drives a clock net,
# or sits on one with its output open (the tree's dummy loads). The other
# buffers are sorted by the names that the flow's steps give them.
proc buffer_kind {inst} {
  set output_type NONE
  set input_type NONE
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output_type [net_type $iterm]
    } elseif {[$iterm isInputSignal]} {
      set input_type [net_type $iterm]
    }
  }
  if {$output_type eq "CLOCK" || ($output_type eq "NONE" && $input_type eq "CLOCK")} {
    return clock_tree
  }
  set name [$inst getName]
  if {[regexp {(^|/)hold\d+$} $name]} {
    return hold
  }
  if {[regexp {(^|/)(input|output)\d+$} $name] || [regexp {^scan_(input|output)_\d+$} $name]} {
    return port
  }
  if {[regexp {(^|/)(place|wire|fanout|load_slew|max_length|max_cap|rebuffer|split|buffer)\d+$} $name]} {
    return repair
  }
  if {[regexp {(^|/)_\d+_$} $name]} {
    return synthesis
  }
  return other
}

# counts and area of one database
proc measure {block} {
  set counts [dict create cells 0 logic 0 flops 0 clock_gates 0 slvt 0 macros 0 taps 0 ties 0 fill 0 \
    clock_tree 0 hold 0 repair 0 port 0 synthesis 0 other 0]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    if {$type in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP)} $name]} {
      dict incr counts fill
      continue
    }
    set area [expr {$area + $size}]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {$type eq "CORE_WELLTAP"} {
      dict incr counts taps
      continue
    }
    dict incr counts cells
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
    if {$type in {CORE_TIEHIGH CORE_TIELOW} || [string match TIE* $name]} {
      dict incr counts ties
      continue
    }
    if {[regexp {^(BUF|HB)} $name]} {
      dict incr counts [buffer_kind $inst]
      continue
    }
    if {[regexp {^(INV|CKINV)} $name] && [buffer_kind $inst] eq "clock_tree"} {
      dict incr counts clock_tree
      continue
    }
    dict incr counts logic
    if {[string match ICG* $name]} {
      dict incr counts clock_gates
    } elseif {[$master isSequential]} {
      dict incr counts flops
    }
  }
  set core [$block getCoreArea]
  dict set counts utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  return $counts
}

set total 0
set total_cells 0
set total_slvt 0
# A level's floorplan is the 2_floorplan.odb beside its database, or
# CELLS_PORT_FLOORPLAN_ODB / CELLS_TOP_FLOORPLAN_ODB where set: the ECO's
# database (FLOW_VARIANT eco) has no floorplan of its own, and keeps the
# release's.
foreach {level database_name plan_name utilization_name copies floorplan_name} {
  ct_port CELLS_PORT_ODB CELLS_PORT_PLAN PORT_UTILIZATION 4 CELLS_PORT_FLOORPLAN_ODB
  skara_ct CELLS_TOP_ODB CELLS_TOP_PLAN TOP_UTILIZATION 1 CELLS_TOP_FLOORPLAN_ODB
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
  puts [format "%s: %d logic cells (planned %d, %+d), of them %d flops and %d clock gates" \
    $level [dict get $counts logic] $plan [expr {[dict get $counts logic] - $plan}] \
    [dict get $counts flops] [dict get $counts clock_gates]]
  puts [format "%s: %d standard cells in all; buffers: %d hold, %d clock tree, %d repair, %d port, %d synthesis, %d other; %d tie cells" \
    $level [dict get $counts cells] [dict get $counts hold] [dict get $counts clock_tree] [dict get $counts repair] \
    [dict get $counts port] [dict get $counts synthesis] [dict get $counts other] [dict get $counts ties]]
  puts "$level: [dict get $counts macros] macros, [dict get $counts taps] taps, [dict get $counts fill] fill and decap cells"
  set total [expr {$total + $copies * [dict get $counts logic]}]
  set total_cells [expr {$total_cells + $copies * [dict get $counts cells]}]
  set total_slvt [expr {$total_slvt + $copies * [dict get $counts slvt]}]

  # utilization: the stage read, and the start at the floorplan beside it
  if {[info exists ::env($floorplan_name)] && $::env($floorplan_name) ne ""} {
    set floorplan $::env($floorplan_name)
  } else {
    set floorplan [file join [file dirname $database] 2_floorplan.odb]
  }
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
set margin [setting CELLS_TOTAL_MARGIN_PCT]
set difference [expr {100.0 * ($total - $target) / $target}]
puts [format "all levels: %d logic cells (top and 4 x ct_port), target about %d within %s%%, %+d (%+.1f%%); %d standard cells in all" \
  $total $target $margin [expr {$total - $target}] $difference $total_cells]
if {$difference > $margin} {
  fail [format "%d logic cells are %.1f%% over the target of %d, more than %s%%" $total $difference $target $margin]
} elseif {$difference < -$margin} {
  fail [format "%d logic cells are %.1f%% under the target of %d, more than %s%%" $total [expr {-$difference}] $target $margin]
}

set slvt_share [expr {100.0 * $total_slvt / max(1, $total_cells)}]
puts [format "all levels: %d SLVT cells, %.1f%% of the standard cells, limit %s%%" $total_slvt $slvt_share [setting SLVT_LIMIT_PCT]]
if {$slvt_share > [setting SLVT_LIMIT_PCT]} {
  fail [format "the block has %.1f%% SLVT cells, over %s%%" $slvt_share [setting SLVT_LIMIT_PCT]]
}

if {$failures} {
  puts "check_cells: $failures failures"
  exit 1
}
puts "check_cells PASS"
