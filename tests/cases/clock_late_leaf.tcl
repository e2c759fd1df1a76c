# a register of a post-CTS database clocked through ten extra buffers, which
# puts its clock pin about 150 ps behind the rest of its tree
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]

set register ""
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [string match *core* [[[$inst findITerm CLK] getNet] getName]]} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  error "clock_late_leaf: no scan flop on a core clock net in $::env(CASE_SOURCE)"
}

set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$register getLocation] x y
for {set index 0} {$index < 10} {incr index} {
  set delay [odb::dbInst_create $block $buffer "case_clock_delay_$index"]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block "case_clock_delay_${index}_out"]
  $net setSigType CLOCK
  [$delay findITerm Y] connect $net
}
$clock_pin connect $net

file mkdir [file dirname $::env(CASE_ODB)]
write_db $::env(CASE_ODB)
puts "clock_late_leaf: [$register getName] clocked through 10 buffers in $::env(CASE_ODB)"
