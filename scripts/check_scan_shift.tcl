lassign $argv level work top_netlist top_chains port_netlist port_chains
if {$level ni {ct_port skara_ct} || $work eq ""} {
  puts stderr "usage: check_scan_shift.tcl ct_port WORK_DIR - - PORT_NETLIST PORT_CHAINS"
  puts stderr "       check_scan_shift.tcl skara_ct WORK_DIR TOP_NETLIST TOP_CHAINS PORT_NETLIST PORT_CHAINS"
  exit 2
}

proc fail {message} {
  puts "scan_shift FAIL: $message"
  exit 1
}

proc read_text {file} {
  if {![file readable $file]} {
    fail "can't read $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# a command's output, or a failure when it exits non-zero
proc run {args} {
  if {[catch {exec {*}$args 2>@1} output options]} {
    set status [lindex [dict get $options -errorcode] 0]
    if {$status eq "CHILDSTATUS" || $status eq "CHILDKILLED"} {
      puts $output
      fail "[lindex $args 0] stopped with [lrange [dict get $options -errorcode] 2 end]"
    }
    if {$status ne "NONE"} {
      fail "[lindex $args 0]: $output"
    }
  }
  return $output
}

# instance to cell of a netlist
proc cells_of {netlist} {
  set cells [dict create]
  foreach {match cell instance} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+\\?(\S+)\s*\(} [read_text $netlist]] {
    dict set cells $instance $cell
  }
  if {![dict size $cells]} {
    fail "no kit cell in $netlist"
  }
  return $cells
}

# Chains of a stitching report, one flop a line: chain, position, domain,
# instance. Each link inverts where the flop has QN alone.
proc chains_of {report cells inverting} {
  set chains [dict create]
  foreach line [split [read_text $report] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> chain position domain instance]} {
      fail "unparsed line in $report: $line"
    }
    set instance [string map {\\ {}} $instance]
    if {![dict exists $cells $instance]} {
      fail "$report names $instance, which is not in the netlist"
    }
    if {![dict exists $chains $chain]} {
      dict set chains $chain {length 0 invert 0 domain ""}
    }
    if {$position != [dict get $chains $chain length]} {
      fail "$report: chain $chain position $position out of order"
    }
    dict set chains $chain domain $domain
    dict set chains $chain length [expr {$position + 1}]
    if {[dict get $cells $instance] in $inverting} {
      dict set chains $chain invert [expr {1 - [dict get $chains $chain invert]}]
    }
  }
  return $chains
}

# every scan flop of a netlist on exactly one chain
proc check_coverage {report cells} {
  set listed [dict create]
  foreach line [split [read_text $report] \n] {
    if {[regexp {^\d+ \d+ \S+ (\S+)$} $line -> instance]} {
      dict incr listed [string map {\\ {}} $instance]
    }
  }
  dict for {instance count} $listed {
    if {$count > 1} {
      fail "$report lists $instance $count times"
    }
  }
  set missing {}
  dict for {instance cell} $cells {
    if {[string match SDF* $cell] && ![dict exists $listed $instance]} {
      lappend missing $instance
    }
  }
  if {[llength $missing]} {
    fail "[llength $missing] scan flops are on no chain of $report, first [lindex $missing 0]"
  }
  puts "scan_shift: every scan flop is on a chain of $report, [dict size $listed] flops"
}

file mkdir $work
set port_cells [cells_of $port_netlist]
set netlists [list $port_netlist]
set all_cells [dict values $port_cells]
if {$level eq "skara_ct"} {
  set top_cells [cells_of $top_netlist]
  lappend netlists $top_netlist
  lappend all_cells {*}[dict values $top_cells]
}
set all_cells [lsort -unique $all_cells]
puts "scan_shift: $level, netlists [join $netlists {, }], [llength $all_cells] kinds of cell"

# cell models from Liberty
set channel [open $work/cells.txt w]
puts $channel [join $all_cells \n]
close $channel
set libraries [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,SL,R}VT_TT_nldm_2*.lib*]
if {![llength $libraries]} {
  fail "no Liberty under $::env(FLOW_HOME)/platforms/asap7/lib/NLDM"
}
puts [run tclsh [file dirname [info script]]/liberty_models.tcl $work/cells.v $work/cells.txt {*}$libraries]

# cells whose only output is QN
set inverting {}
foreach {match cell ports} [regexp -all -inline {module (\S+) \(([^)]*)\);} [read_text $work/cells.v]] {
  set ports [split [string map {" " ""} $ports] ,]
  if {"QN" in $ports && "Q" ni $ports} {
    lappend inverting $cell
  }
}

# expected length and polarity of each chain at the level's pins
set port_chain_list [chains_of $port_chains $port_cells $inverting]
check_coverage $port_chains $port_cells
if {[dict size $port_chain_list] != 4} {
  fail "$port_chains has [dict size $port_chain_list] chains, not 4"
}
set expected {}
if {$level eq "ct_port"} {
  foreach chain {0 1 2 3} {
    lappend expected [dict get $port_chain_list $chain]
  }
} else {
  set top_chain_list [chains_of $top_chains $top_cells $inverting]
  check_coverage $top_chains $top_cells
  if {[dict size $top_chain_list] != 4} {
    fail "$top_chains has [dict size $top_chain_list] chains, not 4"
  }
  foreach chain {0 1 2 3} {
    lappend expected [dict get $top_chain_list $chain]
  }
  foreach copy {0 1 2 3} {
    foreach chain {0 1 2 3} {
      lappend expected [dict get $port_chain_list $chain]
    }
  }
}
set plusargs {}
set index 0
foreach chain $expected {
  puts [format "scan_shift: chain %d (%s) stitched with %d flops, %s" $index [dict get $chain domain] \
    [dict get $chain length] [expr {[dict get $chain invert] ? "inverted" : "not inverted"}]]
  lappend plusargs +length$index=[dict get $chain length] +invert$index=[dict get $chain invert]
  incr index
}

# simulation
set sources [list $work/cells.v {*}$netlists]
if {$level eq "skara_ct"} {
  lappend sources tb/models/fakeram7_64x256.sv
}
lappend sources tests/scan_shift_tb.sv
set top [expr {$level eq "skara_ct" ? 1 : 0}]
run iverilog -g2012 -o $work/scan_shift.vvp -s scan_shift_tb -P scan_shift_tb.TOP=$top {*}$sources
set output [run timeout 3600 vvp -n $work/scan_shift.vvp {*}$plusargs]
puts $output
if {![regexp -line {^scan_shift PASS$} $output]} {
  fail "the shift simulation did not pass"
}

# shift cycles of a pattern against SCAN_MAX_CYCLES, where it is set
if {![regexp -line {^scan_shift: \d+ chains, (\d+) shift cycles on scan_clk$} $output -> cycles]} {
  fail "the shift simulation printed no cycle count"
}
if {[info exists ::env(SCAN_MAX_CYCLES)]} {
  puts "scan_shift: $cycles shift cycles, limit $::env(SCAN_MAX_CYCLES)"
  if {$cycles > $::env(SCAN_MAX_CYCLES)} {
    fail "$cycles shift cycles, over $::env(SCAN_MAX_CYCLES)"
  }
}
