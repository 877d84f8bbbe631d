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
set view_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $view_file

# CLOCK TREE PATHS
# The placed partition has no clock tree, so the arcs that give the delay
# from its clock pin to its registers describe one unbuffered net of
# thousands of sinks (2.1 ns in the stream partition), and the top would
# shift every boundary check by it. They are removed, and the top times the
# partition with an ideal clock until the views come from a built tree.
set stream [open $view_file]
set lines [split [read $stream] "\n"]
close $stream
set kept {}
set removed 0
set depth 0
foreach line $lines {
  if { $depth == 0 && ![regexp {^\s*timing\(\) \{$} $line] } {
    lappend kept $line
    continue
  }
  if { $depth == 0 } {
    set group {}
  }
  lappend group $line
  incr depth [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
  if { $depth == 0 } {
    if { [regexp {timing_type : (min|max)_clock_tree_path;} [join $group "\n"]] } {
      incr removed
    } else {
      lappend kept {*}$group
    }
  }
}
if { $removed == 0 } {
  utl::error FLW 953 "write_views: no clock tree path arc found in [file tail $view_file]"
}
set stream [open $view_file w]
puts -nonewline $stream [join $kept "\n"]
close $stream
utl::info FLW 952 "write_views: $removed clock tree path arcs removed from [file tail $view_file]"

write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
