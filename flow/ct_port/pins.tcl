# lane side faces the partition's outer edge, the north edge of the master
set lane_ports [get_ports {tx_clk rx0_clk rx1_clk tx_rst_n rx0_rst_n rx1_rst_n tx0_data* tx1_data* rx0_data* rx1_data*}]
set_io_pin_constraint -pin_names $lane_ports -region top:*

# core side faces the array, the south edge of the master
set core_ports [get_ports {core_rst_n txw_* rxw_* cfg_* frame_* status_* scan_*}]
set_io_pin_constraint -pin_names $core_ports -region bottom:*

# core_clk near the middle of the core edge
# The top's gate cluster sits at the die center, so the pin lies equally far
# from it in each of the four placements, mirrored or not. The pin placer
# picks the track inside the window, so that the pin keeps its spacing to
# its neighbours.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {double([$die xMin] + [$die xMax]) / 2 / $micron}]
set window $::env(CLOCK_PIN_WINDOW)
set_io_pin_constraint -pin_names [get_ports core_clk] \
  -region [format "bottom:%.3f-%.3f" [expr {$middle - $window / 2.0}] [expr {$middle + $window / 2.0}]]
puts [format "pins: core_clk within %.1f um of x = %.3f um" [expr {$window / 2.0}] $middle]

# every signal port must be in one group
set grouped [lmap port [concat $lane_ports $core_ports [get_ports core_clk]] {get_full_name $port}]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact $grouped $name] < 0 && [sta::port_direction $port] ni {power ground}} {
    error "pins: port $name is in no edge group"
  }
}
puts "pins: [llength $lane_ports] lane ports on the north edge, [llength $core_ports] core ports and core_clk on the south edge"

# frozen pin plan
# The top routes to the partition's pins in four placements, so once the top
# is built on the partition's views the pins stay where the plan puts them.
# The plan holds every signal port, or the run stops.
if {[info exists ::env(PORT_PIN_PLAN)] && $::env(PORT_PIN_PLAN) ne ""} {
  source $::env(PORT_PIN_PLAN)
  foreach name $grouped {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      error "pins: port $name is not in the pin plan $::env(PORT_PIN_PLAN)"
    }
  }
  puts "pins: [llength $grouped] ports placed from [file tail $::env(PORT_PIN_PLAN)]"
}
