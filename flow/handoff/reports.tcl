source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
# registers behind clock gates are timed in shift mode too (icg_liberty.tcl)
source [file dirname [info script]]/icg_liberty.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(RESULTS_DIR)/6_final.odb
if {[file type $database] eq "link"} {
  set database [file readlink $database]
}
read_db $database
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef
set block [ord::get_db_block]
set name $::env(DESIGN_NAME)
set folder $::env(HANDOFF_VIEWS)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "handoff: report one corner per session, not $corner"
}
set mode $::env(HANDOFF_MODE)
file mkdir $folder/reports

# constraints of the mode as sign-off reads them
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
if {$corner eq "slow"} {
  write_sdc $folder/${name}_$mode.sdc
}

# worst paths and their summary, at the slow and fast corners
set timing_report $folder/reports/timing_${mode}_$corner.rpt
proc report_timing {label} {
  global corner timing_report
  if {$corner eq "typical"} {
    return
  }
  set channel [open $timing_report a]
  puts $channel "timing: $label"
  foreach side {max min} check {setup hold} {
    set failing [llength [find_timing_paths -path_delay $side -group_path_count 1000000 -slack_max 0]]
    puts $channel [format "summary: %s %s %s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $label $corner $check \
      [worst_slack -$side] [total_negative_slack -$side] $failing]
  }
  close $channel
  foreach side {max min} {
    report_checks -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
      -fields {fanout cap slew} -digits 1 >> $timing_report
  }
}

# register clock latency: the registers of this level, and for the top
# the partitions' registers from each clock pin plus the tree of its view
proc tree_latency {corner pin side} {
  foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    if {![regexp {ct_port_[a-z]+\.lib$} $lib_file]} {
      continue
    }
    if {![info exists ::view_text($lib_file)]} {
      set channel [open $lib_file]
      set ::view_text($lib_file) [read $channel]
      close $channel
    }
    set text $::view_text($lib_file)
    set start [string first "pin(\"$pin\")" $text]
    set end [string first "pin(" $text [expr {$start + 1}]]
    set arc {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"}
    if {$start >= 0 && [regexp "${side}$arc" [string range $text $start $end] -> latency]} {
      return $latency
    }
    error "handoff: no $side tree latency of $pin in $lib_file"
  }
  error "handoff: no partition view at $corner"
}

# the clock pins below one regional gate, through the tree's buffers,
# inverters and clock gates, as {registers partition_pins macro_pins}
proc region_sinks {root} {
  set registers {}
  set partitions {}
  set macros {}
  set nets {}
  set seen {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] eq "ct_port"} {
        lappend partitions [$iterm getName]
      } elseif {[$master isBlock]} {
        lappend macros [$iterm getName]
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend registers [string map {\\ {}} [$iterm getName]]
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $registers $partitions $macros]
}

# arrival of the first clock that reaches a pin, {clock ps}
proc arrival {pin_name} {
  global corner
  dict for {clock by_corner} [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise] {
    if {[dict exists $by_corner $corner]} {
      return [list $clock [sta::time_sta_ui [dict get $by_corner $corner]]]
    }
  }
  return {}
}

proc report_latencies {channel label} {
  global corner block
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  set total 0
  set by_name {}
  dict for {clock pins} $registers {
    set times {}
    dict for {pin by_corner} $pins {
      set time [sta::time_sta_ui [dict get $by_corner $corner]]
      lappend times $time
      # names are compared without escapes, which the timer and the database
      # place differently
      dict set by_name [string map {\\ {}} [get_full_name $pin]] $time
    }
    incr total [llength $times]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $channel [format "clock: %s %-14s %-8s %6d registers, insertion %6.1f to %6.1f ps, mean %6.1f ps, skew %5.1f ps" \
      $label $clock $corner [llength $times] $low $high $mean [expr {$high - $low}]]
  }
  puts $channel "clock: $label $total clocked registers in all"

  set partition_range {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ct_port"} {
      continue
    }
    foreach pin {core_clk tx_clk rx0_clk rx1_clk} {
      set vertex [lindex [[get_pins [$inst getName]/$pin] vertices] 0]
      dict for {clock by_corner} [::clock_arrival::at_vertex $vertex rise] {
        set time [sta::time_sta_ui [dict get $by_corner $corner]]
        set low [expr {$time + [tree_latency $corner $pin min]}]
        set high [expr {$time + [tree_latency $corner $pin max]}]
        dict set partition_range [$inst getName]/$pin [list $low $high]
        puts $channel [format "partition: %s %-14s %-8s %s/%s at %6.1f ps, its registers %6.1f to %6.1f ps" \
          $label $clock $corner [$inst getName] $pin $time $low $high]
      }
    }
  }

  # regions of the top's trunk
  set roots {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_clock_reset[./]u_gate_([a-z0-9]+)[./]} [$inst getName] -> region]
        && [string match ICG* [[$inst getMaster] getName]]} {
      dict set roots $region $inst
    }
  }
  # ungated branch, inferred gates and port taps
  foreach inst [$block getInsts] {
    if {[regexp {^trunk_(ungated|inferred)$} [$inst getName] -> region]} {
      dict set roots $region $inst
    } elseif {[regexp {^port_tap_[a-z]+_[0-9]+$} [$inst getName]]} {
      dict set roots [$inst getName] $inst
    }
  }
  dict for {region root} $roots {
    set gated [string match ICG* [[$root getMaster] getName]]
    set input [expr {$gated ? "CLK" : "A"}]
    lassign [arrival [$root getName]/$input] clock gate_time
    lassign [region_sinks $root] pins partitions macros
    set times {}
    foreach pin $pins {
      if {[dict exists $by_name $pin]} {
        lappend times [dict get $by_name $pin]
      }
    }
    set ranges $times
    foreach pin $partitions {
      if {[dict exists $partition_range $pin]} {
        lappend ranges {*}[dict get $partition_range $pin]
      }
    }
    if {![llength $ranges] || $gate_time eq ""} {
      puts $channel "region: $label $region $corner no clocked sinks"
      continue
    }
    set line [format "region: %s %-15s %-8s trunk %6.1f ps, %5d registers" $label $region $corner $gate_time [llength $times]]
    if {[llength $times]} {
      append line [format " %6.1f to %6.1f ps" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    if {[llength $partitions]} {
      append line ", with [join $partitions { }]"
    }
    append line [format ", insertion %6.1f ps, skew %5.1f ps" [tcl::mathfunc::max {*}$ranges] \
      [expr {[tcl::mathfunc::max {*}$ranges] - [tcl::mathfunc::min {*}$ranges]}]]
    puts $channel $line
    if {[llength $macros] && [llength $times]} {
      set sram {}
      foreach pin $macros {
        lassign [arrival $pin] sram_clock time
        if {$sram_clock eq $clock} {
          lappend sram $time
        }
      }
      if {![llength $sram]} {
        error "handoff: no clock reaches the SRAMs of region $region"
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $channel [format "region: %s %-8s %-8s %d SRAM clock pins %6.1f to %6.1f ps, %.1f to %.1f ps ahead of the region's mean register" \
        $label $region $corner [llength $sram] [tcl::mathfunc::min {*}$sram] [tcl::mathfunc::max {*}$sram] \
        [expr {$mean - [tcl::mathfunc::max {*}$sram]}] [expr {$mean - [tcl::mathfunc::min {*}$sram]}]]
    }
    if {$gated} {
      set slacks {}
      foreach side {max min} {
        set ends [find_timing_paths -to [get_pins [$root getName]/ENA] -path_delay $side]
        lappend slacks [expr {[llength $ends] ? [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]] : "untimed"}]
      }
      puts $channel "region: $label $region $corner enable setup slack [lindex $slacks 0] ps, hold slack [lindex $slacks 1] ps"
    }
  }
}

set report $folder/reports/clocks_${mode}_$corner.rpt
foreach file [expr {$corner eq "typical" ? [list $report] : [list $timing_report $report]}] {
  set channel [open $file w]
  puts $channel "$name, $mode mode, $corner corner, from $database"
  close $channel
}
report_timing $mode
set channel [open $report a]
report_latencies $channel $mode
close $channel

# enable paths of the regional gates
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_reset[./]u_gate_[a-z0-9]+[./]} [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    foreach side {max min} {
      report_checks -to [get_pins [$inst getName]/ENA] -path_delay $side -fields {fanout cap slew} -digits 1 >> $report
    }
  }
}

puts "handoff: [expr {$corner eq "typical" ? "" : "$timing_report and "}]$report"
