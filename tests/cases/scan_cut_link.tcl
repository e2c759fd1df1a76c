# a netlist copy whose middle flop of one chain takes its scan input from a
# constant, which cuts the chain there
lassign $argv netlist report chain output

set channel [open $report]
set members {}
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq $chain} {
    lappend members [string map {\\ {}} [lindex $line 3]]
  }
}
close $channel
if {[llength $members] < 3} {
  puts stderr "scan_cut_link: chain $chain of $report has [llength $members] flops"
  exit 1
}
set instance [lindex $members [expr {[llength $members] / 2}]]

set channel [open $netlist]
set text [read $channel]
close $channel
set start [string first " \\$instance " $text]
if {$start < 0} {
  set start [string first " $instance " $text]
}
set end [string first ";" $text $start]
if {$start < 0 || $end < 0} {
  puts stderr "scan_cut_link: no instance $instance in $netlist"
  exit 1
}
set cell [string range $text $start $end]
if {![regsub {\.SI\([^()]*\)} $cell {.SI(1'b0)} cut]} {
  puts stderr "scan_cut_link: $instance has no SI pin"
  exit 1
}

file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel [string replace $text $start $end $cut]
close $channel
puts "scan_cut_link: chain $chain cut at $instance in $output"
