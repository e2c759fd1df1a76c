set block [ord::get_db_block]
set db [ord::get_db]

# clock gates and lane clock muxes in SLVT, like the tree's buffers
# The partition's tree must stay near 170 ps at the slow corner, which LVT
# clock cells miss by about 40 ps.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9]+|AO22x2)_ASAP7_75t_L$} $name -> cell]} {
    continue
  }
  if {$cell ne "AO22x2" || [string match u_*_clock_mux.u_mux [$inst getName]]} {
    $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_SL]
    incr swapped
  }
}
puts "pre cts: $swapped clock gates and clock muxes in SLVT"

# lane clock muxes leave core_clk while the trees are built
# post_cts.tcl joins them to the root again, so that the core tree has no
# branch to the lane side.
foreach lane {tx rx0 rx1} {
  set mux [$block findInst u_${lane}_clock_mux.u_mux]
  if {$mux eq "NULL"} {
    error "pre cts: no clock mux u_${lane}_clock_mux.u_mux"
  }
  [$mux findITerm B1] disconnect
}
