# Revision B of the top, on revision A's routed top. The compressors take
# revision B's abstract and views, the die gives up the strip along its
# south edge and the grid is built again on the shorter die. The stream
# partition and every cell, wire and tree of the top stay where revision A
# put them.
source $::env(SCRIPTS_DIR)/load.tcl
set start $::env(DCMP_REVB_START)
load_design ../[file tail $start]/6_final.odb ../[file tail $start]/6_final.sdc

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# OUTLINE
# Only the lower edge moves. The top's rows all lie above the compressors,
# so none is lost, and the core stays the die.
lassign [lmap value $::env(DIE_AREA) { expr { round($value * $micron) } }] left bottom right top
set old_die [$block getDieArea]
if { [$old_die xMin] != $left || [$old_die xMax] != $right || [$old_die yMax] != $top } {
  utl::error FLW 1001 "revb_top: the new die moves an edge other than the south one"
}
set outline [odb::Rect]
$outline init $left $bottom $right $top
$block setDieArea $outline
$block setCoreArea $outline
foreach row [$block getRows] {
  if { [[$row getBBox] yMin] < $bottom } {
    utl::error FLW 1002 "revb_top: row [$row getName] lies in the strip"
  }
}

# COMPRESSORS
# Revision B's abstract has revision A's name, so it is read into a library
# of its own, every compressor takes its master, and revision A's library is
# dropped. The abstract keeps the compressor's own coordinates with its
# ORIGIN at its die's lower-left corner, so each instance keeps its origin,
# its pins and its GDS where they were, and its outline now starts at the
# engine's new lower edge.
set abstract [lsearch -inline $::env(ADDITIONAL_LEFS) */dcmp_compressor.lef]
file copy -force $abstract $::env(OBJECTS_DIR)/dcmp_compressor_revb.lef
read_lef -library $::env(OBJECTS_DIR)/dcmp_compressor_revb.lef
set old_master [[ord::get_db] findMaster dcmp_compressor]
set new_master [[[ord::get_db] findLib dcmp_compressor_revb] findMaster dcmp_compressor]
foreach inst [$block getInsts] {
  if { [$inst getMaster] != $old_master } {
    continue
  }
  if { ![$inst swapMaster $new_master] } {
    utl::error FLW 1006 "revb_top: [$inst getName] does not take revision B's abstract"
  }
  set box [$inst getBBox]
  if { [$box yMin] != $bottom } {
    utl::error FLW 1007 "revb_top: [$inst getName] starts at y [$box yMin], not on the die's lower edge"
  }
  utl::info FLW 1003 [format "revb_top: %s at origin %s, outline y %.3f to %.3f um" [$inst getName] \
    [$inst getOrigin] [expr { double([$box yMin]) / $micron }] [expr { double([$box yMax]) / $micron }]]
}
odb::dbLib_destroy [$old_master getLib]

# TRACKS
# The tracks keep their positions and lose those in the strip.
source $::env(DCMP_SCRIPTS)/tracks.tcl
align_tracks 0

# POWER GRID
# The grid is built again on the shorter die. pdngen measures each strap's
# offset from the core's lower edge, which has moved up with the die. The
# horizontal straps on the layers that the top's signals use get their
# offset from the new edge, so that each stays where revision A has it among
# the routed wires. The M8 straps carry no signal near them and follow the
# new edge, which keeps a full pair of them at the bottom of the die. Vertical
# straps are unchanged.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
set strip [expr { double($bottom - [$old_die yMin]) / $micron }]
rename add_pdn_stripe dcmp_add_pdn_stripe
proc add_pdn_stripe { args } {
  set layer [[ord::get_db_tech] findLayer [lindex $args [lsearch -exact $args -layer]+1]]
  set signal_levels [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set at [lsearch -exact $args -offset]
  if { $at >= 0 && [$layer getDirection] == "HORIZONTAL" && [$layer getRoutingLevel] <= $signal_levels } {
    set pitch [lindex $args [lsearch -exact $args -pitch]+1]
    set offset [expr { fmod([lindex $args $at+1] - $::strip, $pitch) }]
    lset args $at+1 [expr { $offset < 0 ? $offset + $pitch : $offset }]
  }
  dcmp_add_pdn_stripe {*}$args
}
source $::env(PDN_TCL)
rename add_pdn_stripe {}
rename dcmp_add_pdn_stripe add_pdn_stripe

# With revision A's M8 pitch the top's VSS drop reached 2.56% of its 2%
# share over u_compressor_0, since the strip took the lowest row of feed
# points. A second set of M8 straps halves their pitch, on a layer that
# carries no signal.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 14.8
pdngen
source $::env(DCMP_SCRIPTS)/grid_clip.tcl
global_connect

# TIMING
# The top's nets keep their routes, so revision A's extraction holds for
# them, and the compressors' arcs come from revision B's views.
set ::clock_tree_built 1
source $::env(DCMP_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $start/6_final.spef
}
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
proc dcmp_revb_summary { label } {
  utl::info FLW 1004 [format "revb_top %s: setup %.1f ps, hold %.1f ps, %d slew violations" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count]]
}
dcmp_revb_summary start

# BOUNDARY HOLD
# A first revision B top read -2 ps of hold at FF at sign-off, from
# u_compressor_1/collect_data[118] into u_spine_collect, where this session
# read +1.2 ps. As in revision A's ECO stage, the top's registers that capture
# partition outputs get 25 ps more hold uncertainty for the repair only,
# since the compressor's fast view reads its outputs early, and hold is
# repaired with the flow's margin, leaving 25 ps of setup slack. New nets get
# a placement estimate, while the others keep their extraction. Paths across
# a partition's edge keep the boundary margin, as in revision A's ECO stage.
set boundary_hold_extra [expr { $::env(DCMP_BOUNDARY_HOLD_MARGIN) - $::env(HOLD_SLACK_MARGIN) }]
est::set_parasitics_src placement
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pending {}
foreach inst [$block getInsts] {
  if { [$inst getMaster] == $new_master || [[$inst getMaster] getName] == "dcmp_stream" } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        lappend pending [$iterm getNet]
      }
    }
  }
}
set seen {}
set captures {}
set scan_captures {}
while { [llength $pending] > 0 } {
  set pending [lassign $pending net]
  if { [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  foreach load [$net getITerms] {
    set cell [$load getInst]
    if { ![$load isInputSignal] || [$cell isBlock] } {
      continue
    }
    if { [$cell findITerm CLK] != "NULL" } {
      if { [[$load getMTerm] getName] == "SI" } {
        lappend scan_captures [get_pins [$cell getName]/CLK]
      } else {
        lappend captures [get_pins [$cell getName]/CLK]
      }
      continue
    }
    foreach output [$cell getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend pending [$output getNet]
      }
    }
  }
}
set captures [lsort -unique $captures]
set scan_captures [lsort -unique $scan_captures]
set_clock_uncertainty -hold [expr { 10 + $boundary_hold_extra }] $scan_captures
set_clock_uncertainty -hold [expr { 10 + 25 + $boundary_hold_extra }] $captures
utl::info FLW 1011 "revb_top: [llength $captures] registers capture partition outputs,\
  [llength $scan_captures] a partition's scan output"
set partition_clock_pins {}
foreach inst [$block getInsts] {
  if { [$inst isBlock] && ![string match fakeram_* [[$inst getMaster] getName]] } {
    lappend partition_clock_pins [get_pins [$inst getName]/clk]
  }
}
set_clock_uncertainty -hold [expr { 10 + $boundary_hold_extra }] $partition_clock_pins
# As in revision A's ECO stage, the capturing registers' scan inputs are
# repaired with the specification's uncertainty, except where a partition
# drives them.
proc dcmp_boundary_hold { functional scan extra args } {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$args -verbose
  set_clock_uncertainty -hold 10 $functional
  set_clock_uncertainty -hold [expr { 10 + $extra }] $scan
}
source $::env(DCMP_SCRIPTS)/hold_repair.tcl
dcmp_hold_passes [list dcmp_boundary_hold $captures $scan_captures $boundary_hold_extra] \
  -setup_margin 25 -skip_buffer_removal
dcmp_revb_summary repaired

# Only new and resized cells move, so the rest of the routing stays valid.
set changed {}
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] == [list [$inst getLocation] \
      [[$inst getMaster] getName]] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      lappend rerouted [[$iterm getNet] getName]
    }
  }
}
utl::info FLW 1012 "revb_top: [llength $changed] cells added or resized"

# PARTITION PIN WIRES
# Revision B's abstract holds the compressor's own wires near each pin,
# which differ from revision A's, so the router's checker is run along each
# compressor's north edge, and every net of the top in its markers is routed
# again with the nets of the new cells. The rest of the routing stays.
foreach inst [$block getInsts] {
  if { [$inst getMaster] != $new_master } {
    continue
  }
  set box [$inst getBBox]
  set report $::env(REPORTS_DIR)/6_revb_[$inst getName]_pins.rpt
  drt::check_drc -box [list [$box xMin] [expr { [$box yMax] - 2 * $micron }] [$box xMax] \
    [expr { [$box yMax] + 2 * $micron }]] -output_file $report -marker_name revb_pins
  set stream [open $report]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    lappend rerouted $name
  }
  close $stream
}
set rerouted [lsort -unique $rerouted]
utl::info FLW 1009 "revb_top: [llength $rerouted] nets to route again"

# The final database keeps no global routes, so the top is routed globally
# again to guide every net.
if { [llength $rerouted] > 0 } {
  if { [env_var_exists_and_non_empty FASTROUTE_TCL] } {
    source $::env(FASTROUTE_TCL)
  } else {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      $::env(ROUTING_LAYER_ADJUSTMENT)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  foreach name $rerouted {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 1010 "revb_top: no net $name in the design"
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/6_revb_congestion.rpt -verbose
  foreach name $rerouted {
    if { [llength [[$block findNet $name] getGuides]] == 0 } {
      utl::error FLW 1008 "revb_top: net $name has no global route to follow"
    }
  }
  # An incremental route of those nets alone stopped in its first iteration
  # on a pin of an untouched net, u_spine_collect/lane_data_q[0][35]$_DFF_P_/SE
  # (DRT-1231: no access point among the kept wires), in release 1.1's
  # first clean build. As in the top's ECO stage, every signal net is now
  # routed again on its global route. The clock nets keep revision A's
  # wires unless they are in the list above, whose wires are gone already.
  # Routed again, they put u_compressor_0's pin 25 ps earlier at FF than in
  # revision A.
  set destroyed 0
  set unguided 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    if { [llength [$net getGuides]] == 0 } {
      incr unguided
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 1020 "revb_top: $destroyed nets to route on their global routes, $unguided signal nets without one"
  detailed_route -output_drc $::env(REPORTS_DIR)/6_revb_drc.rpt -droute_end_iter 64 -verbose 1
}

check_placement
if { ![design_is_routed] } {
  utl::error FLW 1005 "revb_top: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
