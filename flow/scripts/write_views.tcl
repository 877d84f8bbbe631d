source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
source $::env(DCMP_FLOW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef

# DRIVERS
# write_timing_model adds the SDC's input driving cell to every arc, which
# the top's own drivers already account for, so inputs are driven ideally.
set_drive 0 [all_inputs]

# VIEWS
# One corner is loaded per session, since a session with both writes the
# slow clock-to-output into the fast view as well.
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 951 "write_views: one corner per session, got {$corner}"
}
set view_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $view_file

write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
