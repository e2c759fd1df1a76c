set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_enable] getNet]
if {$scan_enable eq "NULL"} {
  error "scan swap: the port scan_enable has no net"
}

# flops to their scan twins
# The scan cell has two more pins, so swapMaster refuses it and each flop is
# replaced by a new instance of the same name. SI takes the flop's own D net
# until the chains are stitched, so function and timing arcs stay as they are
# and no tie cell is added.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {![regsub {^DFF([HL])QN(x[0-9])_} [$master getName] {SDF\1\2_} scan_name]} {
    lappend kept "[$inst getName] ([$master getName])"
    continue
  }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan swap: no cell $scan_name for [$inst getName]"
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [[$inst findITerm D] getNet]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# clock gates that synthesis tied off
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set tie_net [$test_pin getNet]
  if {$tie_net eq "NULL" || $tie_net eq $scan_enable} {
    continue
  }
  set driver [$tie_net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tie_net
  }
  incr gates
}

puts "scan swap: $swapped flops now scan flops, $gates clock gates on scan_enable"
puts "scan swap: [llength $kept] flops kept"
foreach name $kept {
  puts "  $name"
}
