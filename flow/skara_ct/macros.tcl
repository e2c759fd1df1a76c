set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set centre_x [expr {($core_left + $core_right) / 2}]
set centre_y [expr {($core_bottom + $core_top) / 2}]

# partitions and SRAMs by master
set ports {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    ct_port {
      if {![regexp {u_port([0-3])$} [$inst getName] -> index]} {
        error "macros: partition [$inst getName] is not one of u_port0 to u_port3"
      }
      dict set ports $index $inst
    }
    fakeram7_64x256 {
      lappend srams $inst
    }
  }
}
if {[dict size $ports] != 4 || [llength $srams] != 10} {
  error "macros: found [dict size $ports] partitions and [llength $srams] SRAMs, not 4 and 10"
}

# each SRAM's source and bank from its place in the hierarchy
# The read chain runs west to east through local, port 0, port 2, port 1 and port 3.
set columns {local port0 port2 port1 port3}
set pairs {}
foreach inst $srams {
  set name [$inst getName]
  if {![regexp {u_pair_(local|port[0-3])[./\\]+u_(ping|pong)[./\\]} $name -> source bank]} {
    error "macros: SRAM $name is in no pair"
  }
  dict set pairs $source [expr {$bank eq "ping" ? 0 : 1}] $inst
}
foreach source $columns {
  foreach bank {0 1} {
    if {![dict exists $pairs $source $bank]} {
      error "macros: no SRAM for $source bank $bank"
    }
  }
}

set port_master [[dict get $ports 0] getMaster]
set port_width [expr {double([$port_master getWidth]) / $micron}]
set port_height [expr {double([$port_master getHeight]) / $micron}]
set sram_master [[dict get $pairs local 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $micron}]
set sram_height [expr {double([$sram_master getHeight]) / $micron}]

# partitions in the corners, lane pins outward
# The master has its lane pins on its north edge, so the south pair is mirrored.
# A band of rows between each partition and the die edge holds the lane port
# buffers. Each macro keeps a halo as wide as the row cut around it, which must
# stay inside the core.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set edge_gap $::env(PORT_EDGE_GAP)
set west_x [expr {$core_left + $halo_x}]
set east_x [expr {$core_right - $halo_x - $port_width}]
set north_y [expr {$core_top - $edge_gap - $port_height}]
set south_y [expr {$core_bottom + $edge_gap}]
place_macro -macro_name [[dict get $ports 0] getName] -orientation R0 -location [list $west_x $north_y]
place_macro -macro_name [[dict get $ports 1] getName] -orientation R0 -location [list $east_x $north_y]
place_macro -macro_name [[dict get $ports 2] getName] -orientation MX -location [list $west_x $south_y]
place_macro -macro_name [[dict get $ports 3] getName] -orientation MX -location [list $east_x $south_y]

# SRAM array about the die centre
# Each column is a pin channel followed by its pair, ping over pong. Ping is
# mirrored so that the clock and address pins of both banks face the
# mid-channel, where the trunk runs.
set channel $::env(SRAM_CHANNEL_WIDTH)
set middle $::env(SRAM_MID_CHANNEL)
set pitch [expr {$channel + $sram_width}]
set array_left [expr {$centre_x - 2.5 * $pitch}]
set ping_bottom [expr {$centre_y + $middle / 2}]
set pong_bottom [expr {$centre_y - $middle / 2 - $sram_height}]
set column 0
foreach source $columns {
  set x [expr {$array_left + $column * $pitch + $channel}]
  place_macro -macro_name [[dict get $pairs $source 0] getName] -orientation MX -location [list $x $ping_bottom]
  place_macro -macro_name [[dict get $pairs $source 1] getName] -orientation R0 -location [list $x $pong_bottom]
  incr column
}

# keep-out around every macro
foreach inst [concat [dict values $ports] $srams] {
  odb::dbBox_create $inst [expr {round($halo_x * $micron)}] [expr {round($halo_y * $micron)}] \
    [expr {round($halo_x * $micron)}] [expr {round($halo_y * $micron)}]
}

# the band between the partitions must leave both corridors open
set corridor [expr {min($north_y - $ping_bottom - $sram_height, $pong_bottom - $south_y - $port_height)}]
if {$corridor < 5.0} {
  error [format "macros: corridors between the array and the partitions are %.2f um" $corridor]
}
puts [format "macros: array from x %.2f to %.2f, column pitch %.2f, corridors %.2f um" \
  $array_left [expr {$array_left + 5 * $pitch}] $pitch $corridor]
