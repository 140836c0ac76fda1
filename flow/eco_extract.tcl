# Extraction of the routed database for the ECO

# Load the database named by ECO_IN
set eco_in [expr {[info exists ::env(ECO_IN)] && $::env(ECO_IN) ne "" ? $::env(ECO_IN) : "5_route_noeco"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $eco_in.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Write the SPEF alone
# Extraction drops the detailed router's patch wires from the database in
# memory, so it runs in a session of its own. flow/eco.tcl then reads the SPEF
# into the unchanged database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$eco_in.spef
puts "eco_extract: wrote $::env(RESULTS_DIR)/$eco_in.spef"
