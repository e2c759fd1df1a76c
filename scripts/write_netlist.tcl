set database $::env(NETLIST_ODB)
if {![file readable $database]} {
  puts "write_netlist FAIL: can't read $database"
  exit 1
}
read_db $database
file mkdir [file dirname $::env(NETLIST_FILE)]
write_verilog $::env(NETLIST_FILE)
puts "write_netlist: $::env(NETLIST_FILE) from $database"
