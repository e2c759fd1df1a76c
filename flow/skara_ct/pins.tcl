set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $micron}]
set core [$block getCoreArea]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $micron}]
set placed {}
set tracks {}

# lowest and highest y of the macros of one master, in um
proc macro_span {master_name} {
  set block [ord::get_db_block]
  set bottom {}
  set top {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend bottom [[$inst getBBox] yMin]
      lappend top [[$inst getBBox] yMax]
    }
  }
  set micron [$block getDbUnitsPerMicron]
  return [list [expr {[tcl::mathfunc::min {*}$bottom] / double($micron)}] [expr {[tcl::mathfunc::max {*}$top] / double($micron)}]]
}

# lowest y of the north partitions and highest y of the south ones, in um
proc partition_edges {centre_y} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set north {}
  set south {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ct_port"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] / double($micron) > $centre_y} {
      lappend north [expr {[$box yMin] / double($micron)}]
    } else {
      lappend south [expr {[$box yMax] / double($micron)}]
    }
  }
  return [list [tcl::mathfunc::min {*}$north] [tcl::mathfunc::max {*}$south]]
}

# ports in bit order, lowest first
proc bus_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : 0}]
        lappend found [list $bit $name]
      }
    }
    if {![llength $found]} {
      error "pins: no port matches $pattern"
    }
    foreach pair [lsort -integer -index 0 $found] {
      lappend names [lindex $pair 1]
    }
  }
  return $names
}

# a column of pins on a side edge, a number of M4 tracks apart, centred on y
proc edge_column {names side centre_y {spacing 2}} {
  upvar placed placed
  upvar tracks tracks
  set pitch [expr {0.048 * $spacing}]
  set start [expr {$centre_y - $pitch * ([llength $names] - 1) / 2.0}]
  set first_track [expr {round(($start - 0.012) / 0.048)}]
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set x [expr {$side eq "west" ? 0.0 : double([[$block getDieArea] xMax]) / $micron}]
  set index 0
  foreach name $names {
    set track [expr {$first_track + $spacing * $index}]
    foreach near [list [expr {$track - 1}] $track [expr {$track + 1}]] {
      if {[dict exists $tracks $side $near]} {
        error "pins: $name would crowd [dict get $tracks $side $near] on the $side edge"
      }
    }
    dict set tracks $side $track $name
    place_pin -pin_name $name -layer M4 -location [list $x [expr {0.012 + $track * 0.048}]] \
      -pin_size {0.192 0.024} -force_to_die_boundary
    lappend placed $name
    incr index
  }
}

lassign [macro_span fakeram7_64x256] array_bottom array_top
lassign [partition_edges $centre_y] north_edge south_edge
set ping_centre [expr {($centre_y + $array_top) / 2}]
set pong_centre [expr {($centre_y + $array_bottom) / 2}]
set north_corridor [expr {($array_top + $north_edge) / 2}]
set south_corridor [expr {($array_bottom + $south_edge) / 2}]

# west edge: clock entry at the mid-channel, ingest over the pong row, scan
# over the ping row
edge_column [bus_ports {scan_clk core_clk core_rst_n config_error*}] west $centre_y
# The ingest pins stand three tracks apart, so that the input buffers and any
# hold buffers of its 259 bits spread over 37 um of the edge.
edge_column [bus_ports {frame_pulse ingest_valid ingest_config ingest_data*}] west $pong_centre 3
edge_column [bus_ports {scan_mode scan_enable scan_in* scan_out*}] west $ping_centre

# east edge: beam output over the pong row
edge_column [bus_ports {beam_data* beam_error* beam_valid beam_sof beam_eof}] east $pong_centre

# weight bus
# It crosses the die in the two corridors, half in each, because its repeaters
# need rows along the whole route, and leaves at the height that it arrived.
set weight_in [bus_ports {weight_in_data*}]
set weight_out [bus_ports {weight_out_data*}]
set half [expr {[llength $weight_in] / 2}]
edge_column [concat [lrange $weight_in 0 [expr {$half - 1}]] weight_in_valid] west $north_corridor
edge_column [lrange $weight_in $half end] west $south_corridor
edge_column [concat [lrange $weight_out 0 [expr {$half - 1}]] weight_out_valid] east $north_corridor
edge_column [lrange $weight_out $half end] east $south_corridor

# lane ports straight over the partition pins that they drive or read
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $placed || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set partition_pin {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "ct_port"} {
      set partition_pin $iterm
      break
    }
  }
  if {$partition_pin eq {}} {
    error "pins: port $name has no planned edge"
  }
  set box [$partition_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {[$box yMin] > ([$die yMin] + [$die yMax]) / 2 ? $die_top : 0.0}]
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
  lappend placed $name
}
puts "pins: [llength $placed] ports placed"

# weight stages within reach of their pins
# Stage 1 is every flop that a weight_in port reaches through a few gates (the
# valid bit passes its reset gate), stage 2 every flop that drives a
# weight_out port through buffers.
proc single_path {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    incr inputs [$iterm isInputSignal]
    incr outputs [$iterm isOutputSignal]
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# the cells of a list once each, in the order of their names
# A list of odb handles sorted as it stands is in the order of their memory
# addresses, which differs from run to run: the weight stage groups held
# their flops in another order in each run, and from that the detailed
# placement of the whole top differed (21,088 of 47,927 cells in r7 against
# r6), while every stage reads the same from the same database.
proc insts_by_name {insts} {
  set named {}
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

proc stage_flops {pattern direction} {
  set flops {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set nets [list [$bterm getNet]]
    for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        if {$direction eq "in"} {
          set iterms [$net getITerms]
        } else {
          set iterms [list [$net getFirstOutput]]
        }
        foreach iterm $iterms {
          if {$iterm eq "NULL" || ($direction eq "in" && ![$iterm isInputSignal])} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$inst getMaster] isSequential]} {
            lappend flops $inst
          } elseif {[single_path $inst] || ($direction eq "in" && ![[$inst getMaster] isBlock])} {
            foreach other [$inst getITerms] {
              if {($direction eq "in" && [$other isOutputSignal]) || ($direction eq "out" && [$other isInputSignal])} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [insts_by_name $flops]
}

# y spans of the groups of pins that match, split where pins are 5 um apart or more
proc port_groups {pattern} {
  set block [ord::get_db_block]
  set ys {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  set gap [expr {5 * [$block getDbUnitsPerMicron]}]
  set groups {}
  set ys [lsort -integer $ys]
  set low [lindex $ys 0]
  set high $low
  foreach y $ys {
    if {$y - $high > $gap} {
      lappend groups [list $low $high]
      set low $y
    }
    set high $y
  }
  lappend groups [list $low $high]
  return $groups
}

# The region boxes keep to whole rows and sites, so that no row is split by
# their edge.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {round(26.0 * $micron / $site) * $site}]
set margin [expr {round(6.0 * $micron)}]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
foreach {name pattern direction left right} [list \
  weight_stage1 weight_in_* in $core_left [expr {$core_left + $reach}] \
  weight_stage2 weight_out_* out [expr {$core_right - $reach}] $core_right] {
  set flops [stage_flops $pattern $direction]
  if {[llength $flops] != 513} {
    error "pins: $name has [llength $flops] flops, not the 513 of the weight bus"
  }
  set region [odb::dbRegion_create $block $name]
  foreach span [port_groups $pattern] {
    lassign $span low high
    set low [expr {$core_bottom + int(floor(double($low - $margin - $core_bottom) / $row_height)) * $row_height}]
    set high [expr {$core_bottom + int(ceil(double($high + $margin - $core_bottom) / $row_height)) * $row_height}]
    odb::dbBox_create $region $left $low $right $high
  }
  set group [odb::dbGroup_create $region $name]
  foreach flop $flops {
    $group addInst $flop
  }
  puts "pins: $name holds [llength $flops] flops within [expr {$reach / double($micron)}] um of the edge"
}
