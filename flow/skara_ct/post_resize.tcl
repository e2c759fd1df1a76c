# nets behind the inputs held by case analysis
# repair_design passes over a constant net, so the case analysis is lifted
# for a second repair and set again; the first repair has already mended
# every other net.
set held [get_ports $::env(CASE_HELD_INPUTS)]
unset_case_analysis $held
repair_design_helper
set_case_analysis 0 $held
source [file join [file dirname [info script]] .. common connect_supplies.tcl]
