source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(REPORT_ODB)
if {![file exists $database]} {
  error "clocks: no database $database"
}
read_db $database
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set stage [file rootname [file tail $database]]
puts "clocks: $stage in func mode"

set ::timing_mode func
set ::clock_tree_built 1
source $::env(CONSTRAINTS_FILE)

# parasitics: extracted once routed, else from the placement
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/${stage}_clocks.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts "clocks: parasitics extracted"
} else {
  estimate_parasitics -placement
  puts "clocks: parasitics from placement"
}
sta::worst_slack_cmd max

# the partition's tree from its pins, from its Liberty views
set tree {}
set arc {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"}
foreach lib_file [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  if {![regexp {ct_port_(slow|fast)\.lib$} $lib_file -> corner]} {
    continue
  }
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  foreach pin {core_clk tx_clk rx0_clk rx1_clk} {
    set start [string first "pin(\"$pin\")" $text]
    set end [string first "pin(" $text [expr {$start + 1}]]
    foreach side {min max} {
      if {$start < 0 || ![regexp "${side}$arc" [string range $text $start $end] -> latency]} {
        error "clocks: no $side tree latency of $pin in $lib_file"
      }
      dict set tree $corner $pin $side $latency
    }
  }
}
foreach corner {slow fast} {
  if {![dict exists $tree $corner]} {
    error "clocks: no partition view at $corner"
  }
}

proc arrival {pin_name clock corner} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    error "clocks: no pin $pin_name"
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    error "clocks: $clock does not reach $pin_name at $corner"
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc spread {label times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "clocks: %-40s %5d pins, %6.1f to %6.1f ps, mean %6.1f, spread %5.1f" $label [llength $times] \
    $low $high $mean [expr {$high - $low}]]
  return [list $low $high]
}

# trunk arrivals at the gate cluster
foreach corner {slow fast} {
  set times {}
  foreach region {port0 port1 port2 port3 memory local} {
    set time [arrival u_clock_reset/u_gate_$region/u_icg/CLK core_clk $corner]
    puts [format "clocks: trunk %s gate %-7s %6.1f ps" $corner $region $time]
    lappend times $time
  }
  set time [arrival trunk_ungated/A core_clk $corner]
  puts [format "clocks: trunk %s ungated driver %6.1f ps" $corner $time]
  lappend times $time
  spread "trunk at the cluster, $corner" $times
}

# core_clk at the registers, top alone and with the partitions
set registers [::clock_arrival::latencies {ct_port fakeram7_64x256}]
foreach corner {slow fast} {
  set top {}
  dict for {pin corners} [dict get $registers core_clk] {
    lappend top [sta::time_sta_ui [dict get $corners $corner]]
  }
  lassign [spread "core_clk top registers, $corner" $top] top_low top_high
  set ports {}
  foreach index {0 1 2 3} {
    set pin_time [arrival u_port$index/core_clk core_clk $corner]
    set low [expr {$pin_time + [dict get $tree $corner core_clk min]}]
    set high [expr {$pin_time + [dict get $tree $corner core_clk max]}]
    puts [format "clocks: core_clk u_port%d pin %6.1f ps, its registers %6.1f to %6.1f ps at %s" $index $pin_time $low $high $corner]
    lappend ports $low $high
  }
  set low [tcl::mathfunc::min $top_low {*}$ports]
  set high [tcl::mathfunc::max $top_high {*}$ports]
  puts [format "clocks: core_clk all registers, %s: insertion %.1f ps, skew %.1f ps" $corner $high [expr {$high - $low}]]
}

# SRAM clocks against the memory registers
foreach corner {slow fast} {
  set times {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
      lappend times [arrival [$inst getName]/clk core_clk $corner]
    }
  }
  lassign [spread "SRAM clock pins, $corner" $times] sram_low sram_high
  set memory {}
  dict for {pin corners} [dict get $registers core_clk] {
    if {[string match u_memory/* [get_full_name $pin]]} {
      lappend memory [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  lassign [spread "memory registers, $corner" $memory] low high
  set middle [expr {($low + $high) / 2}]
  puts [format "clocks: SRAM offset at %s %.1f to %.1f ps ahead of the memory registers' middle" $corner \
    [expr {$middle - $sram_high}] [expr {$middle - $sram_low}]]
}

# lane clocks from their ports to the partitions' registers
foreach corner {slow fast} {
  foreach index {0 1 2 3} {
    foreach {clock pin} [list p${index}_tx_clk tx_clk p${index}_rx0_clk rx0_clk p${index}_rx1_clk rx1_clk] {
      set pin_time [arrival u_port$index/$pin $clock $corner]
      set low [expr {$pin_time + [dict get $tree $corner $pin min]}]
      set high [expr {$pin_time + [dict get $tree $corner $pin max]}]
      puts [format "clocks: %-12s %s pin %5.1f ps, insertion %6.1f ps, skew %5.1f ps" $clock $corner $pin_time $high [expr {$high - $low}]]
    }
  }
}
