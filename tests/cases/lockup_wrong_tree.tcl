# The first lockup latch of chain 1 clocked from the core tree's root in
# place of the tx tree that shifts the flop before it, which check_floorplan
# must refuse.
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set latch [$block findInst scan_lockup_1_1]
set core_net [$block findNet core_clk]
if {$latch eq "NULL" || $core_net eq "NULL"} {
  error "lockup_wrong_tree: no scan_lockup_1_1 or no net core_clk in $::env(CASE_SOURCE)"
}
set clock_pin [$latch findITerm CLK]
$clock_pin disconnect
$clock_pin connect $core_net

file mkdir [file dirname $::env(CASE_ODB)]
write_db $::env(CASE_ODB)
puts "lockup_wrong_tree: scan_lockup_1_1 clocked from core_clk in $::env(CASE_ODB)"
