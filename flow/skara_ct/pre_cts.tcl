set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster $::env(CTS_TRUNK_CELL)]
if {$trunk_master eq "NULL"} {
  error "pre cts: no master $::env(CTS_TRUNK_CELL)"
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# regional gates, the entry mux and the synthesized gates in SLVT
# The trunk and gates must reach the cluster in about 150 ps at the slow
# corner, which the LVT cells miss.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9]+|AO22x2|INVx2)_ASAP7_75t_L$} $name -> cell]} {
    continue
  }
  if {[string match ICG* $cell] || [string match u_clock_reset/u_entry_mux/* [$inst getName]]} {
    set master [$db findMaster ${cell}_ASAP7_75t_SL]
    if {$master eq "NULL"} {
      error "pre cts: no master ${cell}_ASAP7_75t_SL"
    }
    $inst swapMaster $master
    incr swapped
  }
}
puts "pre cts: $swapped clock gates and entry mux cells in SLVT"

# the regional gates and the loads of the entry mux
set mux [$block findInst u_clock_reset/u_entry_mux/u_mux]
if {$mux eq "NULL"} {
  error "pre cts: no entry mux u_clock_reset/u_entry_mux/u_mux"
}
set root [[$mux findITerm Y] getNet]
set gate_pins {}
set ungated_pins {}
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[string match u_clock_reset/u_gate_*/u_icg [[$iterm getInst] getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend ungated_pins $iterm
  }
}
if {[llength $gate_pins] != 6} {
  error "pre cts: [llength $gate_pins] regional gates on [$root getName], not 6"
}
set lefts {}
foreach iterm $gate_pins {
  lappend lefts [[[$iterm getInst] getBBox] xMin]
}
set cluster_x [tcl::mathfunc::min {*}$lefts]
set cluster_y [[[[lindex $gate_pins 0] getInst] getBBox] yMin]

# trunk buffers along the mid-channel, one about every 50 um
# Each drives the next one alone, so the trunk keeps the same delay in both
# modes and the tree builder leaves it alone.
set mux_box [$mux getBBox]
set span [expr {$cluster_x - [$mux_box xMax]}]
set stages [expr {max(1, int(ceil($span / (50.0 * $micron))))}]
$root setSigType CLOCK
set net $root
set trunk {}
for {set stage 0} {$stage < $stages} {incr stage} {
  set buffer [odb::dbInst_create $block $trunk_master trunk_$stage]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block [expr {$stage == $stages - 1 ? "trunk_cluster" : "trunk_${stage}_out"}]]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set x [expr {[$mux_box xMax] + round(($stage + 1) * double($span) / $stages) - [$trunk_master getWidth] * 2}]
  place_near $buffer $x $cluster_y
  lappend trunk $buffer
}

# gate cluster: the six gates and the ungated driver on the last trunk net
set cluster $net
foreach iterm $gate_pins {
  $iterm disconnect
  $iterm connect $cluster
}
set ungated_driver [odb::dbInst_create $block $trunk_master trunk_ungated]
[$ungated_driver findITerm A] connect $cluster
place_near $ungated_driver [expr {$cluster_x - [$trunk_master getWidth]}] [expr {$cluster_y + [$trunk_master getHeight]}]
set ungated [odb::dbNet_create $block ungated_clk]
$ungated setSigType CLOCK
[$ungated_driver findITerm Y] connect $ungated
foreach iterm $ungated_pins {
  $iterm disconnect
  $iterm connect $ungated
}
puts "pre cts: trunk of $stages buffers from the entry mux to the gate cluster, [llength $ungated_pins] ungated loads"

# core reset synchronizer beside the ungated driver
# Placed by its reset pin near the west entry, it was clustered into a far
# leaf of the ungated tree and arrived 50 ps after every other register. Its
# output feeds the reset pipelines, which fan out from the die centre anyway.
set synchronizer 0
foreach inst [$block getInsts] {
  if {[string match u_clock_reset/u_reset_sync/* [$inst getName]] && [[$inst getMaster] isSequential]} {
    place_near $inst [expr {$cluster_x + $synchronizer * 2 * [[$inst getMaster] getWidth]}] \
      [expr {$cluster_y + 2 * [$trunk_master getHeight]}]
    incr synchronizer
  }
}
if {$synchronizer != 2} {
  error "pre cts: found $synchronizer core reset synchronizer stages, not 2"
}

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own. They are
# hung on the register tree after it is built, at an offset sized for hold.
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    error "pre cts: SRAM [$inst getName] has no clock"
  }
  odb::dbStringProperty_create $inst sram_clock_net [$net getName]
  $clock_pin disconnect
  incr srams
}
puts "pre cts: $srams SRAM clock pins taken off the tree"

# trunk cells legalized and on the supplies, then held
# A cell marked do not touch is skipped by later global connections, so its
# supply pins are joined here first.
detailed_placement
global_connect
foreach inst [concat $trunk [list $ungated_driver]] {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
foreach iterm $gate_pins {
  [$iterm getInst] setDoNotTouch 1
}
foreach name {u_clock_reset/u_entry_mux/u_mux u_clock_reset/u_entry_mux/u_select_inv} {
  [$block findInst $name] setDoNotTouch 1
}
foreach inst [concat $trunk [list $ungated_driver]] {
  lassign [$inst getLocation] x y
  puts [format "pre cts: %s at %.2f %.2f um" [$inst getName] [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}

# trees below the ungated driver and below every clock gate
set tree_nets [list [$ungated getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "] -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_BUF_LIST)]
puts "pre cts: trees on [llength $tree_nets] nets"
