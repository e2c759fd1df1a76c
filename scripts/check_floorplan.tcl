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
  }
  skara_ct {
    utilization 52
    top_layer M7
    supply_pin_layer {}
    edges {
      north {p0_* p1_*}
      south {p2_* p3_*}
      west {core_clk core_rst_n scan_* ingest_* frame_pulse weight_in_*}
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
set target [dict get $plan utilization]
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
set scan_flops 0
set allowed 0
foreach inst [$placed getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    if {[string match DFFASRHQN* $master] && [regexp {(^|[./])(meta|sync)(\$|$)} [$inst getName]]} {
      incr allowed
    } else {
      fail "flop [$inst getName] ($master) is not a scan flop"
    }
  }
}
puts "scan: $scan_flops scan flops, $allowed reset synchronizer stages"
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

if {[llength $failures]} {
  error "check_floorplan: [llength $failures] failures"
}
puts "check_floorplan: passed"
