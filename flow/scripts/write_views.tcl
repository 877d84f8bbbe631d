source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# DRIVERS
# write_timing_model adds the SDC's input driving cell to every arc, which
# the top's own drivers already account for, so inputs are driven ideally.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

# VIEWS
# One corner is loaded per session, since a session with both writes the
# slow clock-to-output into the fast view as well.
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 951 "write_views: one corner per session, got {$corner}"
}
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
