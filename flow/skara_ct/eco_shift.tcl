# Shift-mode hold after the repair round, by clock buffer swaps
# The repair round times the function mode only. On the third routed run its
# result missed shift hold at FF by 0.006 ps on one input path in sign-off
# (ingest_data[24] to u_ingest/word_data[24]). This stage reads the repaired
# layout with its own extraction in two sessions: in shift mode
# (ECO_SHIFT_STEP = choose) it picks delay buffers on the clock path of each
# register that captures too late, as the round does, and lists them; in
# function mode (apply) it swaps each listed buffer to the faster flavour
# only if function setup and hold stay as good as before or met, and writes
# the database. Every wire stays as routed.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
# Shift mode holds scan_enable at 1, and with the kit's clock-gate arcs as
# they are, OpenSTA then times only the registers outside the clock gates;
# sign-off times them all. The run-time copies of the sequential Liberty
# that the hand-off reports read (icg_liberty.tcl) time them here too.
source [file join [file dirname [info script]] .. handoff icg_liberty.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set ::db [ord::get_db]
set step $::env(ECO_SHIFT_STEP)
set list_file $::env(RESULTS_DIR)/5_5_shift_swaps.txt

# each mode as sign-off reads it, scan_enable held by case analysis
set ::clock_tree_built 1
set ::timing_mode [expr {$step eq "choose" ? "shift" : "func"}]
set ::env(SIGNOFF_MODE) $::timing_mode
source /opt/signoff/sdc.tcl
source $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_shift.spef
}
set margin [expr {double($::env(ECO_SHIFT_HOLD_MARGIN))}]
proc report_mode {label} {
  puts [format "eco shift: %s, %s mode: setup %.1f ps at slow, hold %.1f ps at slow and %.1f ps at fast, %d hold endpoints failing" \
    $label $::timing_mode [worst_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast] \
    [sta::endpoint_violation_count min]]
}
report_mode "before"

proc faster {inst} {
  set name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
    return NULL
  }
  return [$::db findMaster $faster]
}

if {$step eq "choose"} {
  source [file join [file dirname [info script]] eco_clock_swaps.tcl]
  set swaps [clock_swaps $margin]
  set channel [open $list_file w]
  foreach name $swaps {
    puts $channel $name
  }
  close $channel
  report_mode "after [llength $swaps] swaps"
  puts "eco shift: [llength $swaps] clock buffers listed in $list_file"
} elseif {$step eq "apply"} {
  set channel [open $list_file]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  set kept 0
  foreach name $names {
    if {$name eq ""} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco shift: no cell $name"
    }
    set old [$inst getMaster]
    set master [faster $inst]
    if {$master eq "NULL"} {
      continue
    }
    set setup [worst_slack -max -scene slow]
    set hold [expr {min([worst_slack -min -scene slow], [worst_slack -min -scene fast])}]
    $inst swapMaster $master
    set new_hold [expr {min([worst_slack -min -scene slow], [worst_slack -min -scene fast])}]
    if {[worst_slack -max -scene slow] < min($setup, 0.0) || $new_hold < min($hold, $margin)} {
      $inst swapMaster $old
      puts "eco shift: $name kept as it was, for function timing"
    } else {
      puts "eco shift: $name to [$master getName]"
      incr kept
    }
  }
  report_mode "after $kept swaps"
  write_db $::env(RESULTS_DIR)/5_5_shift.odb
} else {
  error "eco shift: unknown step $step"
}
