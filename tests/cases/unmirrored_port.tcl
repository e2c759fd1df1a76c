# The partition u_port2 turned from MX to R0 in place on a placed top, which
# check_floorplan must refuse.
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set port [$block findInst u_port2]
if {$port eq "NULL"} {
  error "unmirrored_port: no instance u_port2 in $::env(CASE_SOURCE)"
}
set box [$port getBBox]
set x [$box xMin]
set y [$box yMin]
$port setPlacementStatus PLACED
$port setOrient R0
$port setLocation $x $y
$port setPlacementStatus FIRM

file mkdir [file dirname $::env(CASE_ODB)]
write_db $::env(CASE_ODB)
puts "unmirrored_port: u_port2 turned to [$port getOrient] in $::env(CASE_ODB)"
