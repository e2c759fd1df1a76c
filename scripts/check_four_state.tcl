lassign $argv work
set replacements [lrange $argv 1 end]
if {$work eq ""} {
  puts stderr "usage: check_four_state.tcl WORK_DIR ?REPLACEMENT.sv...?"
  exit 2
}

proc fail {message} {
  puts "four_state FAIL: $message"
  exit 1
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

# design files
if {![file readable design.json]} {
  fail "no design.json in [pwd]"
}
set channel [open design.json]
set design [read $channel]
close $channel
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> list]} {
  fail "design.json has no file list"
}
set files [regexp -all -inline {[^"\s,]+\.s?v} $list]

# a replacement takes the place of the design file of its name
foreach replacement $replacements {
  set name [file tail $replacement]
  set index [lsearch -glob $files */$name]
  if {$index < 0 || ![file readable $replacement]} {
    fail "no design file or no readable copy for $replacement"
  }
  puts "four_state: [lindex $files $index] replaced by $replacement"
  lset files $index $replacement
}
lappend files tb/models/fakeram7_64x256.sv
foreach file $files {
  if {![file readable $file]} {
    fail "can't read $file"
  }
}
puts "four_state: [llength $files] source files from design.json and the SRAM model"

# kit cells instantiated by the wrapper library
set cells {}
foreach file [glob rtl/lib/*.sv] {
  set channel [open $file]
  foreach cell [regexp -all -inline {\m[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\M} [read $channel]] {
    if {$cell ni $cells} {
      lappend cells $cell
    }
  }
  close $channel
}
if {![llength $cells]} {
  fail "no kit cell found in rtl/lib"
}
file mkdir $work
set channel [open $work/cells.txt w]
puts $channel [join $cells \n]
close $channel
puts "four_state: kit cells [join $cells {, }]"

set libraries [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,SL,R}VT_TT_nldm_2*.lib*]
if {![llength $libraries]} {
  fail "no Liberty under $::env(FLOW_HOME)/platforms/asap7/lib/NLDM"
}
puts [run tclsh [file dirname [info script]]/liberty_models.tcl $work/cells.v $work/cells.txt {*}$libraries]

# simulation
puts [run iverilog -g2012 -o $work/four_state.vvp -s four_state_tb {*}$files $work/cells.v tests/four_state_tb.sv]
set output [run timeout 600 vvp -n $work/four_state.vvp]
puts $output
if {![regexp -line {^four_state PASS$} $output]} {
  fail "the simulation did not pass"
}
