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

# ABSTRACT
# The blanket obstruction of -bloat_occupied_layers covers the pins too, so
# the strips along the pin edges are replaced by the partition's own shapes.
set abstract $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $abstract.blanket
exec python3 $::env(DCMP_SCRIPTS)/abstract_pins.py --lef $abstract.blanket --def $::env(RESULTS_DIR)/6_final.def \
  --tech-lef $::env(TECH_LEF) --out $abstract >@ stdout
