# Extraction of revision B's routed top for its transition repair
# (revb_eco.tcl), with the rules of the flow's final step, in a session of
# its own whose database is not written: the extraction writes every wire
# again without its patches (revb_eco.tcl, ROUTING), so the repair session
# only reads the parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_revb.odb 6_1_fill.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_revb.spef
