source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
source $::env(LAYER_PARASITICS_FILE)

# constraints without port drivers
set ::abstract_view 1
source $::env(CONSTRAINTS_FILE)
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# one corner per session
# With several corners loaded, every view takes the slow corner's clock to
# output, which would hide hold misses at the top.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "abstract: write one corner per session, not $corner"
}
set name $::env(DESIGN_NAME)
set folder $::env(ABSTRACT_DIR)
file mkdir $folder
write_timing_model -scene $corner -library_name ${name}_$corner $folder/${name}_$corner.lib
write_abstract_lef -bloat_occupied_layers $folder/$name.lef
