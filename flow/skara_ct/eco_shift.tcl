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
#
# Two more sessions then read the result with the fast corner alone, as
# sign-off does: function mode (fast_choose) lists swaps for the endpoints
# under ECO_HOLD_MARGIN, and shift mode (fast_apply) keeps each listed swap
# only if shift hold stays as good as before or above the margin, then
# mends shift hold the same way, and writes 5_5_fast.odb. The port budgets
# count from the register nearest the mean arrival at every corner loaded
# (at_mean_arrival in sign-off's sdc.tcl). With both corners loaded that
# register sat off the fast corner's mean, and on the clean-checkout run r9
# the sessions above read the input path ingest_data[20] to
# u_ingest/word_data[20] at FF as +5.0 ps (function) and at least +8.3 ps
# (shift), where sign-off, which loads one corner a run and took
# u_memory/u_pair_port0/chain_data[91] as its reference at FF, read -1.3
# and -1.8 ps.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
# Shift mode holds scan_enable at 1, and with the kit's clock-gate arcs as
# they are, OpenSTA then times only the registers outside the clock gates;
# sign-off times them all. The run-time copies of the sequential Liberty
# that the hand-off reports read (icg_liberty.tcl) time them here too.
source [file join [file dirname [info script]] .. handoff icg_liberty.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_clock_swaps.tcl]
set step $::env(ECO_SHIFT_STEP)
if {$step ni {choose apply fast_choose fast_apply}} {
  error "eco shift: unknown step $step"
}
read_db $::env(RESULTS_DIR)/[expr {$step in {choose apply} ? "5_4_eco" : "5_5_shift"}].odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set ::db [ord::get_db]
set list_file $::env(RESULTS_DIR)/[expr {$step in {choose apply} ? "5_5_shift_swaps" : "5_5_fast_swaps"}].txt

# each mode as sign-off reads it, scan_enable held by case analysis
set ::clock_tree_built 1
set ::timing_mode [expr {$step in {choose fast_apply} ? "shift" : "func"}]
set ::env(SIGNOFF_MODE) $::timing_mode
source /opt/signoff/sdc.tcl
source $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
foreach corner [eco_scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_shift.spef
}
set margin [expr {double($step in {choose apply} ? $::env(ECO_SHIFT_HOLD_MARGIN) : $::env(ECO_HOLD_MARGIN))}]
proc report_mode {label} {
  set holds {}
  foreach scene [eco_scenes] {
    lappend holds [format "%.1f ps at %s" [worst_slack -min -scene $scene] $scene]
  }
  puts [format "eco shift: %s, %s mode: setup %.1f ps at %s, hold %s, %d hold endpoints failing" \
    $label $::timing_mode [worst_slack -max -scene [setup_scene]] [setup_scene] [join $holds " and "] \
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

# each listed buffer to the faster flavour, kept only if setup and hold of
# this session's mode stay as good as before or met (hold: above the margin)
proc apply_list {names margin} {
  set kept 0
  foreach name $names {
    if {$name eq ""} {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "eco shift: no cell $name"
    }
    set old [$inst getMaster]
    set master [faster $inst]
    if {$master eq "NULL"} {
      continue
    }
    set setup [worst_slack -max -scene [setup_scene]]
    set hold [worst_hold_slack]
    $inst swapMaster $master
    if {[worst_slack -max -scene [setup_scene]] < min($setup, 0.0) || [worst_hold_slack] < min($hold, $margin)} {
      $inst swapMaster $old
      puts "eco shift: $name kept as it was, for $::timing_mode timing"
    } else {
      puts "eco shift: $name to [$master getName]"
      incr kept
    }
  }
  return $kept
}
proc read_list {file} {
  set channel [open $file]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  return $names
}

if {$step in {choose fast_choose}} {
  set swaps [clock_swaps $margin]
  set channel [open $list_file w]
  foreach name $swaps {
    puts $channel $name
  }
  close $channel
  report_mode "after [llength $swaps] swaps"
  puts "eco shift: [llength $swaps] clock buffers listed in $list_file"
} elseif {$step eq "apply"} {
  set kept [apply_list [read_list $list_file] $margin]
  report_mode "after $kept swaps"
  write_db $::env(RESULTS_DIR)/5_5_shift.odb
} else {
  set kept [apply_list [read_list $list_file] $margin]
  report_mode "after $kept swaps listed in function mode"
  set own [llength [clock_swaps $margin]]
  report_mode "after $own more swaps for shift hold"
  write_db $::env(RESULTS_DIR)/5_5_fast.odb
}
