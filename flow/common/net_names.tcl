# Nets named like an instance
# A Verilog netlist keeps nets and instances in one name space, so a net that
# shares an instance's name stops Yosys and Icarus on the netlist written
# from the database. The flow's own scripts name their nets with the suffix
# _out; with NET_NAMES_RENAME = 1 each such net is renamed that way, and
# otherwise the stage stops.
set block [ord::get_db_block]
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend clashes $net
  }
}
if {[llength $clashes]} {
  if {[info exists ::env(NET_NAMES_RENAME)] && $::env(NET_NAMES_RENAME)} {
    foreach net $clashes {
      $net rename "[$net getName]_out"
    }
    puts "net names: [llength $clashes] nets renamed with the suffix _out"
  } else {
    error "net names: [llength $clashes] nets share an instance's name, the first [[lindex $clashes 0] getName]"
  }
} else {
  puts "net names: no net shares an instance's name"
}
