# port buffers for inputs that the flow holds by case analysis
# buffer_ports passes over scan_mode, which the flow's SDC holds at 0 in
# function, and repair_design then leaves a net driven by a port as it is: in
# the second routed run scan_mode reached seven loads across the die straight
# from its pin, with 464 ps of slew at SS (limit 320). The buffer stands by
# the pin; post_resize.tcl repairs the net behind it.
set block [ord::get_db_block]
foreach name $::env(CASE_HELD_INPUTS) {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "resize: no port $name"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set micron [$block getDbUnitsPerMicron]
  # the point of the core nearest the pin
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($micron)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($micron)}]
  insert_buffer -buffer_cell $::env(CASE_HELD_BUFFER) -net [get_nets $name] \
    -location [list $x $y] -buffer_name ${name}_port_buffer
  puts "resize: port buffer on $name at $x $y"
}
