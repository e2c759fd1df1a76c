source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stem $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$stem.odb
source $::env(LAYER_PARASITICS_FILE)

# one corner per session
# With several corners loaded, every view takes the slow corner's clock to
# output, which would hide hold misses at the top.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "abstract: write one corner per session, not $corner"
}

# constraints without port drivers, with the built tree from the clock tree on
# The abstract views are written without a driver, which write_timing_model
# would otherwise count into every arc.
set ::abstract_view 1
set ::clock_tree_built [expr {![regexp {^[123]_} $stem]}]
source $::env(CONSTRAINTS_FILE)
set spef $::env(RESULTS_DIR)/$stem.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set name $::env(DESIGN_NAME)
set folder $::env(ABSTRACT_DIR)
file mkdir $folder
write_timing_model -scene $corner -library_name ${name}_$corner $folder/${name}_$corner.lib
write_abstract_lef -bloat_occupied_layers $folder/$name.lef
puts "abstract: $folder/${name}_$corner.lib and $name.lef from $stem"
