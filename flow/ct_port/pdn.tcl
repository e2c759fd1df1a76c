# The partition has no macros and no ring: the core grid is the whole grid,
# and its M6 straps are the pins that the top's M7 straps land on.
source [file join [file dirname [info script]] .. common pdn_grid.tcl]
