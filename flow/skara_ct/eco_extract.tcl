source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# the routed layout before the repair round, or ECO_EXTRACT_STEM's
set stem [expr {[info exists ::env(ECO_EXTRACT_STEM)] ? $::env(ECO_EXTRACT_STEM) : "5_3_fillcell"}]
set spef [expr {[info exists ::env(ECO_EXTRACT_SPEF)] ? $::env(ECO_EXTRACT_SPEF) : "5_4_eco"}]
read_db $::env(RESULTS_DIR)/$stem.odb
source $::env(LAYER_PARASITICS_FILE)

# parasitics of the routed layout for the repair round
# The extraction drops the router's patches from the database, so it runs in
# a session of its own that writes only the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$spef.spef
