set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# release 1.2's outline
# The top's view of the partition and its routing stand on that outline, so
# the rebuild keeps it, although its cells fill fewer rows at the planned
# utilization.
set width $::env(PORT_CORE_WIDTH)
set height $::env(PORT_CORE_HEIGHT)
set margin $::env(PORT_CORE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
puts [format "outline: cells %.1f um2 before the scan swap, core %.2f x %.2f um (%.1f%%)" \
  $cell_area $width $height [expr {100.0 * $cell_area / $width / $height}]]
puts "outline: core $::env(CORE_AREA), die $::env(DIE_AREA)"
