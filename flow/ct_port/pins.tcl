# lane side faces the partition's outer edge, the north edge of the master
set lane_ports [get_ports {tx_clk rx0_clk rx1_clk tx_rst_n rx0_rst_n rx1_rst_n tx0_data* tx1_data* rx0_data* rx1_data*}]
set_io_pin_constraint -pin_names $lane_ports -region top:*

# core side faces the array, the south edge of the master
set core_ports [get_ports {core_clk core_rst_n txw_* rxw_* cfg_* frame_* status_* scan_*}]
set_io_pin_constraint -pin_names $core_ports -region bottom:*

# core_clk at the middle of the core edge, on the nearest M5 track
# The top's gate cluster sits at the die center, so the pin lies equally far
# from it in each of the four placements, mirrored or not.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $::env(CLOCK_PIN_LAYER)]] getGridX]
set clock_x [lindex $tracks 0]
foreach track $tracks {
  if {abs($track - $middle) < abs($clock_x - $middle)} {
    set clock_x $track
  }
}
place_pin -pin_name core_clk -layer $::env(CLOCK_PIN_LAYER) -force_to_die_boundary \
  -location [list [expr {double($clock_x) / $micron}] [expr {double([$die yMin]) / $micron}]] \
  -pin_size {0.024 0.084}
puts [format "pins: core_clk at x = %.3f um" [expr {double($clock_x) / $micron}]]

# every signal port must be in one group
set grouped [lmap port [concat $lane_ports $core_ports] {get_full_name $port}]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact $grouped $name] < 0 && [sta::port_direction $port] ni {power ground}} {
    error "pins: port $name is in no edge group"
  }
}
puts "pins: [llength $lane_ports] lane ports on the north edge, [llength $core_ports] core ports on the south edge"
