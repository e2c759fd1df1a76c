# A lane pin moved from the north edge to the south edge of a placed ct_port,
# which check_floorplan must refuse.
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm {rx0_data[0]}]
if {$bterm eq "NULL"} {
  error "moved_pin: no port rx0_data\[0\] in $::env(CASE_SOURCE)"
}

set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBPin_destroy $pin

set moved [odb::dbBPin_create $bterm]
odb::dbBox_create $moved $layer $x0 [$die yMin] $x1 [expr {[$die yMin] + $height}]
$moved setPlacementStatus PLACED

file mkdir [file dirname $::env(CASE_ODB)]
write_db $::env(CASE_ODB)
puts "moved_pin: rx0_data\[0\] moved to the south edge in $::env(CASE_ODB)"
