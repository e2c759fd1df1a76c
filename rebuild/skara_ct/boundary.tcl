source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# Shift mode holds scan_enable at 1: the hand-off's run-time copies of the
# sequential Liberty time the registers behind the clock gates there too.
source [file join [file dirname [info script]] .. .. flow handoff icg_liberty.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(LAYER_PARASITICS_FILE)

# the mode as sign-off reads it, one corner a session
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "boundary: one corner a session, not $corner"
}
set mode $::env(BOUNDARY_MODE)
set ::clock_tree_built 1
set ::timing_mode $mode
set ::env(SIGNOFF_MODE) $mode
source /opt/signoff/sdc.tcl
source $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_4_eco.spef

# partition pins by direction
set inputs {}
set outputs {}
foreach pin [get_pins -of_objects [get_cells u_port*]] {
  if {[string match *clk [get_property $pin lib_pin_name]]} {
    continue
  }
  switch [get_property $pin direction] {
    input {lappend inputs $pin}
    output {lappend outputs $pin}
  }
}

set report [open $::env(BOUNDARY_REPORT) w]
puts $report "# worst paths through the partitions' pins, $mode mode, $corner corner, views in $::env(PORT_VIEWS)"
foreach {label check pins option} [list \
    "setup into the partitions" max $inputs -to \
    "hold into the partitions" min $inputs -to \
    "setup from the partitions" max $outputs -through \
    "hold from the partitions" min $outputs -through] {
  set paths [find_timing_paths -path_delay $check $option $pins -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "boundary: no $label path in $mode mode at $corner"
  }
  set paths [lrange [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : [get_property $a slack] > [get_property $b slack]}
  }}} $paths] 0 19]
  puts $report [format "%s: worst %.1f ps, %d paths listed" $label [get_property [lindex $paths 0] slack] [llength $paths]]
  foreach path $paths {
    puts $report [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts [format "boundary: %s mode, %s: %s worst %.1f ps" $mode $corner $label [get_property [lindex $paths 0] slack]]
}
close $report
