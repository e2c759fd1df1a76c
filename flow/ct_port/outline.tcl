set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# cell area as it will stand after the scan swap
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set cell_area [expr {$cell_area + $area}]
  if {[regsub {^DFF([HL])QN(x[0-9])_} [$master getName] {SDF\1\2_} scan_name]} {
    set scan_master [$db findMaster $scan_name]
    set scan_area [expr {$scan_area + double([$scan_master getWidth]) * [$scan_master getHeight] / $micron / $micron - $area}]
  }
}

# outline at the planned utilization and width
# The width is held, since two partitions share each long edge of the top, so
# the height follows the area, rounded up to an even number of rows.
set width $::env(PORT_CORE_WIDTH)
set margin $::env(PORT_CORE_MARGIN)
set utilization [expr {$::env(PORT_UTILIZATION) / 100.0}]
set row 0
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    set row [expr {double([$site getHeight]) / $micron}]
  }
}
if {$row == 0} {
  error "outline: no site $::env(PLACE_SITE)"
}
set rows [expr {int(ceil(($cell_area + $scan_area) / $utilization / $width / $row / 2.0)) * 2}]
set height [expr {$rows * $row}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]

puts [format "outline: cells %.1f um2, scan swap adds %.1f um2, at %.0f%% and %.2f um wide: %d rows" \
  $cell_area $scan_area [expr {100 * $utilization}] $width $rows]
puts "outline: core $::env(CORE_AREA), die $::env(DIE_AREA)"
