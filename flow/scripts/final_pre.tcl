# Sourced by the flow before its final report (PRE_FINAL_REPORT_TCL).

# The platform gives M8 and M9 no resistance, which stops the flow's drop
# analysis on the top's mesh. These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# PORT NET NAMES
# An output port moved to its buffer leaves its old net under the port's own
# name, which the netlist would write as that port's bit, on both sides of
# the buffer. Every port's net takes the port's name, and the old net a name
# of its own.
set block [ord::get_db_block]
set renamed 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  set name [$port getName]
  if { $net == "NULL" || [$net getName] == $name } {
    continue
  }
  set other [$block findNet $name]
  if { $other != "NULL" } {
    $other rename "[regsub -all {[^A-Za-z0-9_]} $name _]internal"
  }
  $net rename $name
  incr renamed
}
utl::info FLW 977 "final_pre: $renamed port nets given their port's name"

# PIN STRIPS
# The routing obstructions that grt_pre.tcl put along the pin edges only
# steered the router. A wire that the router still had to pass through one
# would be read as a short against it, so they are removed before the
# final database is written.
set strip_depth [ord::microns_to_dbu 0.2]
set die [$block getDieArea]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set on_edge [expr { [$box xMin] == [$die xMin] || [$box xMax] == [$die xMax] ||
    [$box yMin] == [$die yMin] || [$box yMax] == [$die yMax] }]
  if { $on_edge && ([$box getDX] == $strip_depth || [$box getDY] == $strip_depth) } {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
utl::info FLW 978 "final_pre: $removed pin strip obstructions removed"
