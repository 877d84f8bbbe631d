# Extraction of revision B's routed top for its transition repair
# (revb_eco.tcl), with the rules of the flow's final step, in a session of
# its own. Two repair runs of the build of commit d3b6238 that extracted in
# the session that then routed again both ended the router's first
# iteration near 66,000 violations with clock nets broken (DRT-0206, 49 in
# the first), where revb_top.tcl's route, in a session with no extraction,
# ended it at 26,906; the extraction writes its parasitics into the
# database, so the repair session now only reads them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_revb.odb 6_1_fill.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_revb.spef
