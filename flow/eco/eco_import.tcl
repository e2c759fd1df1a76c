source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set ::db [ord::get_db]

# names as the netlists print them, without the escapes that the database keeps
set ::insts {}
foreach inst [$block getInsts] {
  dict set ::insts [string map {\\ {}} [$inst getName]] $inst
}
proc find_inst {name} {
  if {![dict exists $::insts $name]} {
    error "eco_import: no cell $name in the released database"
  }
  return [dict get $::insts $name]
}
proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_import: no pin $pin on $name"
  }
  return $iterm
}

# pins of every net as released
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# a net named by the edit list: a new one, a released cell's output, or an
# input port through its port buffer
set ::new_nets {}
proc edit_net {kind args} {
  global block
  switch $kind {
    new {
      return [dict get $::new_nets [lindex $args 0]]
    }
    pin {
      set iterm [find_iterm {*}$args]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco1_[incr ::open_outputs]_[string map {/ _} [lindex $args 0]]"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} {
        error "eco_import: no port [lindex $args 0]"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
  }
  error "eco_import: unknown net kind $kind"
}
set ::open_outputs 0

# new cells, kept in a list for placement and routing
proc eco_cell {master_name name} {
  global block new_cells
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_import: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  dict set ::insts $name $inst
  return $inst
}

# the edit list of flow/eco/eco_cones.py
# A register that loses its gate takes the gate's enable on D: the released
# next state when the enable is high, else its own value (QN inverted).
set new_cells {}
set enable_low {}
set made 0
set enables 0
set sweep_seeds {}
set gates {}
set inputs 0
set file [open $::env(ECO_EDITS)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  set words $line
  switch [lindex $words 0] {
    cell {
      lassign $words - name master_name
      eco_cell $master_name $name
    }
    net {
      lassign $words - name cell pin
      set net [odb::dbNet_create $block $name]
      dict set ::new_nets $name $net
      [find_iterm $cell $pin] connect $net
    }
    connect {
      lassign $words - cell pin
      [find_iterm $cell $pin] connect [edit_net {*}[lrange $words 3 end]]
    }
    input {
      lassign $words - register pin
      set iterm [find_iterm $register $pin]
      set old [$iterm getNet]
      $iterm disconnect
      if {$old ne "NULL"} {
        lappend sweep_seeds $old
      }
      $iterm connect [edit_net {*}[lrange $words 3 end]]
      incr inputs
    }
    enable {
      lassign $words - register gate_name
      set gate [find_inst $gate_name]
      set enable [[$gate findITerm ENA] getNet]
      if {![dict exists $enable_low $gate_name]} {
        set inverter [eco_cell $::env(ECO_INVERTER_CELL) "eco1_enable_low_[incr made]"]
        set low [odb::dbNet_create $block "eco1_enable_low_net_$made"]
        [$inverter findITerm A] connect $enable
        [$inverter findITerm Y] connect $low
        dict set enable_low $gate_name $low
      }
      set flop [find_inst $register]
      set data [$flop findITerm D]
      set next [$data getNet]
      $data disconnect
      set value [eco_cell $::env(ECO_INVERTER_CELL) "eco1_value_[incr made]"]
      set value_net [odb::dbNet_create $block "eco1_value_net_$made"]
      [$value findITerm A] connect [[$flop findITerm QN] getNet]
      [$value findITerm Y] connect $value_net
      set select [eco_cell $::env(ECO_SELECT_CELL) "eco1_enable_[incr made]"]
      set selected [odb::dbNet_create $block "eco1_enable_net_$made"]
      [$select findITerm A1] connect $enable
      [$select findITerm A2] connect $next
      [$select findITerm B1] connect [dict get $enable_low $gate_name]
      [$select findITerm B2] connect $value_net
      [$select findITerm Y] connect $selected
      $data connect $selected
      incr enables
    }
    gate {
      lassign $words - name registers
      lappend gates $name $registers
    }
    default {
      error "eco_import: unparsed edit line: $line"
    }
  }
}
close $file
puts "eco_import: [llength $new_cells] cells added, $inputs register inputs on new cones, $enables on the enable of their removed gate"

# Each inferred gate that the changed netlist no longer holds becomes a
# clock buffer of the gate's flavour in its place, driving the same subtree,
# so that its registers keep their clock tree on an ungated branch.
foreach {name registers} $gates {
  set gate [find_inst $name]
  if {![regexp {_ASAP7_75t_[A-Z]+$} [[$gate getMaster] getName] flavour]} {
    error "eco_import: gate $name has no cell flavour in [[$gate getMaster] getName]"
  }
  set gate_master [[$gate getMaster] getName]
  set buffer_master [$::db findMaster $::env(ECO_GATE_BUFFER)$flavour]
  if {$buffer_master eq "NULL"} {
    error "eco_import: no master $::env(ECO_GATE_BUFFER)$flavour"
  }
  set location [$gate getLocation]
  set clock [[$gate findITerm CLK] getNet]
  set gated [[$gate findITerm GCLK] getNet]
  set enable [[$gate findITerm ENA] getNet]
  set buffer [odb::dbInst_create $block $buffer_master "eco1_ungated_[incr ungated]"]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  foreach iterm [$gate getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $gate
  [$buffer findITerm A] connect $clock
  [$buffer findITerm Y] connect $gated
  $gated setSigType CLOCK
  lappend sweep_seeds $enable
  puts "eco_import: gate $name ($gate_master, [llength [$gated getITerms]] loads, $registers registers) replaced by [$buffer getName] ([$buffer_master getName])"
}

# cells that the changes left without loads, from the nets that lost them
set swept 0
while {[llength $sweep_seeds]} {
  set net [lindex $sweep_seeds end]
  set sweep_seeds [lrange $sweep_seeds 0 end-1]
  if {[catch {$net getName}] || [llength [$net getBTerms]]} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set other_load 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isOutputSignal]} {
          set other_load 1
        }
      }
      if {[llength [[$iterm getNet] getBTerms]]} {
        set other_load 1
      }
    }
  }
  if {$other_load} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
      $iterm disconnect
      if {$input ne $net} {
        lappend sweep_seeds $input
      }
    }
  }
  puts "eco_import: swept [$driver getName] ([[$driver getMaster] getName])"
  dict unset ::insts [string map {\\ {}} [$driver getName]]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr swept
}
puts "eco_import: $swept cells swept"

# new cells start at the middle of the cells they connect to
proc pin_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set unplaced {}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend unplaced $inst
  }
}
for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
  set left {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
          lassign [pin_centre $other_inst] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {![llength $xs]} {
      lappend left $inst
      continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced]} {
  error "eco_import: [llength $unplaced] new cells connect to no placed cell"
}

# only new cells move in legalization, two sites clear of their neighbours,
# as in the repair round (flow/skara_ct/eco.tcl)
set names {}
foreach inst $new_cells {
  lappend names [$inst getName]
}
if {[llength $names]} {
  set_placement_padding -instances [get_cells $names] -left 2 -right 2
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins changed, and of the cells beside the new ones
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    dict set changed $net 1
  }
}
set micron [$block getDbUnitsPerMicron]
set reach_x [expr {round(0.5 * $micron)}]
set reach_y [expr {round(0.3 * $micron)}]
set boxes {}
foreach inst $new_cells {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set neighbours 0
foreach inst [$block getInsts] {
  if {![llength [$inst getITerms]] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {[$box xMin] <= $ox1 + $reach_x && [$box xMax] >= $ox0 - $reach_x &&
        [$box yMin] <= $oy1 + $reach_y && [$box yMax] >= $oy0 - $reach_y} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set changed $net 1
        }
      }
      incr neighbours
      break
    }
  }
}
foreach net [dict keys $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_import: [dict size $changed] nets routed again, $neighbours cells beside the new ones"

# as in the repair round, a route that stops on a pin without access point
# (DRT-1231) is run again with more of the layout routed again
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "changed"}]
if {$reroute ni {changed signal all}} {
  error "eco_import: ECO_REROUTE is '$reroute', not changed, signal or all"
}
if {$reroute ne "changed"} {
  set kept {POWER GROUND}
  if {$reroute eq "signal"} {
    lappend kept CLOCK
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni $kept && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco_import: ECO_REROUTE $reroute"
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_import_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
