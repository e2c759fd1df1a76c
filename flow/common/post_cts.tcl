set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
source /opt/signoff/sdc.tcl

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# lane clock muxes onto the core root
# In shift the lane trees hang on core_clk at its port, through one buffer
# beside the core tree's root, so that both trees start from the same point
# and the port drives no long wire.
set root [$block findNet core_clk]
set pin_box [[$block findBTerm core_clk] getBBox]
set feed [odb::dbInst_create $block [$db findMaster $::env(CTS_SHIFT_FEED_CELL)] shift_clock_feed]
place_at $feed [$pin_box xMin] [[$block getCoreArea] yMin]
set feed_net [odb::dbNet_create $block shift_clock]
$feed_net setSigType CLOCK
[$feed findITerm A] connect $root
[$feed findITerm Y] connect $feed_net
foreach lane {tx rx0 rx1} {
  [[$block findInst u_${lane}_clock_mux.u_mux] findITerm B1] connect $feed_net
}

# lane trees to the core tree's latency
# In shift, paths between the core and lane registers are timed on scan_clk
# through both trees, so each lane tree is delayed at its root until its
# latency through the mux's core input meets the core tree's mean at the slow
# corner. The function latency from the lane pin rises by the same amount.
proc mean_latency {clock} {
  set pins [dict get [::clock_arrival::latencies] $clock]
  set total 0.0
  dict for {pin corners} $pins {
    set total [expr {$total + [dict get $corners slow]}]
  }
  return [sta::time_sta_ui [expr {$total / [dict size $pins]}]]
}
proc arrival {pin_name clock} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] $clock slow]]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_latency [mean_latency core_clk]
set delay_master [$db findMaster $::env(CTS_LANE_DELAY_CELL)]
foreach lane {tx rx0 rx1} {
  set mux [$block findInst u_${lane}_clock_mux.u_mux]
  set offset [expr {[arrival u_${lane}_clock_mux.u_mux/B1 core_clk] - [arrival u_${lane}_clock_mux.u_mux/A1 ${lane}_clk]}]
  set latency [expr {[mean_latency ${lane}_clk] + $offset}]
  set before $latency
  set added 0
  lassign [$mux getLocation] x y
  while {$latency < $core_latency - $::env(CTS_LANE_BALANCE_PS) && $added < 12} {
    set output [$mux findITerm Y]
    set tree_net [$output getNet]
    set delay [odb::dbInst_create $block $delay_master "${lane}_clock_delay_$added"]
    set delay_net [odb::dbNet_create $block "${lane}_clock_delayed_$added"]
    $delay_net setSigType CLOCK
    $output disconnect
    $output connect $delay_net
    [$delay findITerm A] connect $delay_net
    [$delay findITerm Y] connect $tree_net
    place_at $delay [expr {$x + ($added + 1) * round(1.08 * $micron)}] $y
    incr added
    estimate_parasitics -placement
    set latency [expr {[mean_latency ${lane}_clk] + $offset}]
  }
  puts [format "post cts: %s tree %.1f ps in shift, %d delay buffers, now %.1f ps against core_clk %.1f ps" \
    $lane $before $added $latency $core_latency]
}
global_connect
detailed_placement

# Port budgets count from the mean arrival at the registers, which exists only
# once the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
