# Setup after the ECO's repair round and shift-mode steps, by flavour swaps
# The repair round repairs setup on the global route's estimate for the nets
# that it routes again. On the ECO's run its own incremental route then read
# -21.8 ps at SS in the shift-mode step's extraction (-6.4 ps after that
# step's clock swaps), on the configuration decoder's map_count registers,
# whose D now passes the select cell and whose clock comes through a buffer
# in place of the removed gate. This step reads 5_5_fast.odb with that
# extraction (the swaps since keep every wire) in function mode, both
# corners loaded, and for each endpoint under ECO_SETUP_MARGIN at SS swaps
# the slowest cells of its worst path to the faster flavour, one at a time.
# The SL cell has the L cell's outline and pins, so every wire stays as
# routed. A swap stays only if that endpoint gains 0.1 ps or more, the worst setup slack
# of the design gets no worse, and the worst hold slack at
# either corner stays at or above the lower of its value before and
# ECO_HOLD_MARGIN; otherwise the cell goes back. Writes 5_5_setup.odb and
# the swaps in 5_5_setup_swaps.txt.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_5_fast.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
set ::timing_mode func
set ::env(SIGNOFF_MODE) func
source /opt/signoff/sdc.tcl
source $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_shift.spef
}

set margin [expr {double($::env(ECO_SETUP_MARGIN))}]
set hold_margin [expr {double($::env(ECO_HOLD_MARGIN))}]

proc worst_hold {} {
  return [expr {min([worst_slack -min -scene slow], [worst_slack -min -scene fast])}]
}
proc report_state {label} {
  puts [format "eco setup: %s, func mode: setup %.1f ps at slow, %d endpoints under %.1f ps, hold %.1f ps at slow and %.1f ps at fast" \
    $label [worst_slack -max -scene slow] [llength [setup_endpoints $::margin]] $::margin \
    [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
}
# endpoints under the margin at SS, worst first, as pin objects, which a
# swap keeps: a path end does not outlive the next swap (reading one after a
# swap stopped the session in OpenSTA's property lookup)
proc setup_endpoints {margin} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -scene slow -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [get_property $path_end endpoint]
  }
  return $ends
}
proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
    return NULL
  }
  return [$::db findMaster $faster]
}
# the cells of a path's data part with the delay that each adds, slowest
# first; the launching register counts with its clock-to-output delay
proc path_cells {path_end} {
  set cells {}
  set last {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin ne "NULL" && $last ne {} && [$db_pin isOutputSignal]} {
      set inst [$db_pin getInst]
      dict set cells [$inst getName] [expr {$arrival - $last}]
    }
    set last $arrival
  }
  set ordered {}
  foreach {name delay} [lsort -stride 2 -index 1 -real -decreasing $cells] {
    lappend ordered $name
  }
  return $ordered
}

report_state before
set kept {}
set tried {}
for {set pass 0} {$pass < 4} {incr pass} {
  set ends [setup_endpoints $margin]
  if {![llength $ends]} {
    break
  }
  set gained 0
  foreach pin $ends {
    set name [get_full_name $pin]
    set slack [get_property $pin slack_max]
    if {$slack >= $margin} {
      continue
    }
    foreach cell [path_cells [lindex [find_timing_paths -path_delay max -scene slow -to $pin -group_path_count 1] 0]] {
      if {[dict exists $tried $cell]} {
        continue
      }
      dict set tried $cell 1
      set inst [$block findInst $cell]
      if {$inst eq "NULL"} {
        continue
      }
      set master [faster_master $inst]
      if {$master eq "NULL"} {
        continue
      }
      set old_master [$inst getMaster]
      set worst_before [worst_slack -max -scene slow]
      set hold_before [worst_hold]
      $inst swapMaster $master
      set after [get_property $pin slack_max]
      set worst_after [worst_slack -max -scene slow]
      set hold_after [worst_hold]
      if {$after > $slack + 0.1 && $worst_after >= $worst_before - 0.01 &&
          $hold_after >= min($hold_before, $hold_margin)} {
        puts [format "eco setup: %s to %s for %s, %.1f to %.1f ps" $cell [$master getName] $name $slack $after]
        lappend kept "$cell [$master getName]"
        set slack $after
        incr gained
      } else {
        $inst swapMaster $old_master
      }
      if {$slack >= $margin} {
        break
      }
    }
  }
  if {!$gained} {
    break
  }
}
report_state [format "after %d swaps" [llength $kept]]
set list [open $::env(RESULTS_DIR)/5_5_setup_swaps.txt w]
puts $list [join $kept "\n"]
close $list
puts "eco setup: [llength $kept] cells listed in $::env(RESULTS_DIR)/5_5_setup_swaps.txt"
write_db $::env(RESULTS_DIR)/5_5_setup.odb
