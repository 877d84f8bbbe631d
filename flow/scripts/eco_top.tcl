# Timing and routing ECO on the routed top. It starts from the final
# database of the base run and writes 6_1_fill.odb of its own variant, from
# which the flow's final report and GDS steps continue.
source $::env(SCRIPTS_DIR)/load.tcl
set start ../[file tail $::env(DCMP_ECO_START)]
load_design $start/6_final.odb $start/6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(DCMP_ECO_START)/6_final.spef
}

# PORT BUDGETS
# The budgets count from the register nearest the mean clock arrival, which
# the base run chose before its tree was routed. The constraints are read
# again on the extraction, as sign-off reads them, and the extraction once
# more, because a load set after it is timed wrongly until it is read
# again. With the base run's choice the session read scan_out[13] at least 27 ps
# better than sign-off did, and a scan input's hold 5 ps better.
set ::clock_tree_built 1
source $::env(DCMP_FLOW_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(DCMP_ECO_START)/6_final.spef
}
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
if { [env_var_exists_and_non_empty FASTROUTE_TCL] } {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]

proc dcmp_eco_summary { label } {
  set slews [sta::max_slew_violation_count]
  utl::info FLW 980 [format "eco %s: setup %.1f ps, hold %.1f ps, %d slew violations" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $slews]
}
dcmp_eco_summary start

# Every cell as it stands, so that the nets of changed cells can be found.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# PARTITION CLOCK PINS
# The routed clock tree of the top came out faster than the tree builder's
# estimate, while the partitions' insertion is fixed by their interface
# figures (DCMP_CLOCK_FIGURES, cts_post.tcl), so the partitions now stand
# late against the top's registers. Each partition is brought within the
# target at both corners, since a wire-heavy clock path stands later at FF
# than at SS: balanced at SS alone, u_compressor_0 stood +16.9 ps at SS and
# +30.4 ps at FF. A delay buffer other than the last, which drives the wire
# to the pin, is taken out, which saves exactly its own delay, since all of
# them stand together. A removal that would put either corner more than the
# target early is skipped. The buffers left are then made SLVT. A stronger
# buffer was slower, since its input loads the tree's leaf.
proc dcmp_insertion_figure { master corner } {
  set stream [open $::env(DCMP_CLOCK_FIGURES)]
  set lines [split [read $stream] "\n"]
  close $stream
  foreach line $lines {
    if { [lindex $line 0] == $master && [lindex $line 1] == $corner } {
      return [lindex $line 2]
    }
  }
  utl::error FLW 981 "eco: no $corner insertion figure for $master in $::env(DCMP_CLOCK_FIGURES)"
}

proc dcmp_arrival { pin_name corner } {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrival clk $corner]]
}

proc dcmp_skew { inst corner } {
  sta::worst_slack_cmd max
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend values [sta::time_sta_ui [dict get $corners $corner]]
  }
  set top [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  return [expr { [dcmp_arrival [$inst getName]/clk $corner] - $top + \
    [dcmp_insertion_figure [[$inst getMaster] getName] $corner] }]
}

proc dcmp_skews { inst } {
  return [dict create slow [dcmp_skew $inst slow] fast [dcmp_skew $inst fast]]
}

proc dcmp_latest { skews } {
  return [tcl::mathfunc::max {*}[dict values $skews]]
}

set changed_nets {}
set removed_cells {}
set skew_target 20.0
foreach inst [$block getInsts] {
  if { ![$inst isBlock] || [string match fakeram_* [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  set skews [dcmp_skews $inst]
  set chain [lsort [lmap buffer [$block getInsts] {
    expr { [string match "${name}_clock_delay_*" [$buffer getName]] ? [$buffer getName] : [continue] }
  }]]
  foreach buffer_name [lrange $chain 0 end-1] {
    if { [dcmp_latest $skews] <= $skew_target } {
      break
    }
    set after {}
    foreach corner {slow fast} {
      set saving [expr { [dcmp_arrival $buffer_name/Y $corner] - [dcmp_arrival $buffer_name/A $corner] }]
      dict set after $corner [expr { [dict get $skews $corner] - $saving }]
    }
    if { [tcl::mathfunc::min {*}[dict values $after]] < -$skew_target } {
      continue
    }
    set buffer [$block findInst $buffer_name]
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    lappend removed_cells $buffer_name
    lappend changed_nets [$input_net getName]
    set skews $after
    utl::info FLW 982 [format "eco: %s removed, skew %+.1f ps at SS and %+.1f ps at FF" $buffer_name \
      [dict get $skews slow] [dict get $skews fast]]
  }
  foreach buffer_name [lreverse $chain] {
    if { [dcmp_latest $skews] <= $skew_target || $buffer_name in $removed_cells } {
      continue
    }
    set buffer [$block findInst $buffer_name]
    $buffer swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
    set skews [dcmp_skews $inst]
    utl::info FLW 987 [format "eco: %s made SLVT, skew %+.1f ps at SS and %+.1f ps at FF" $buffer_name \
      [dict get $skews slow] [dict get $skews fast]]
  }
  foreach corner {slow fast} {
    utl::info FLW 983 [format "eco: %s registers %+.1f ps against the top's at the %s corner" \
      $name [dict get $skews $corner] $corner]
  }
}

# SLEW AND HOLD
# Detailed routing put the scan enable tree of the output buffer on resistive
# wires that global routing had not foreseen, so its slew is repaired on the
# extracted parasitics. Hold is repaired with the flow's margin, since the
# routed clock arrivals moved the input ports' hold checks. A round that
# read new nets without parasitics read a port path 20 ps better than
# sign-off did after its hold buffer (m_axis_tready); new nets now carry a
# placement estimate, and hold buffers still leave 25 ps of setup slack.
# The first slew pass reads the nets that it creates only once they exist,
# so a second pass checks them on their estimates.
# From here on, each net that a repair creates or changes gets a placement
# estimate, while the others keep their extraction. Without it new nets had
# no parasitics at all: a slew buffer then drove 114 um of new route at
# 363 ps against the limit of 320, and another slowed a scan input path
# 7.6 ps past its budget in flat timing. The source is set after the clock
# edits above: set before them, the repair stopped on their nets
# (EST-0104, inconsistent parasitics state).
est::set_parasitics_src placement

# PARTITION INPUTS
# Each partition was signed off with a BUFx4 driving its inputs, and its
# views carry no transition limit, so neither the flow nor sign-off at the
# top sees the transition at a partition pin. Routed, the top reached
# 620 ps at a compressor's scan input. An input over 100 ps at the slow
# corner gets a BUFx4 just outside the partition's edge in front of its
# pin, and the slew repair below then takes care of the wire before it.
sta::worst_slack_cmd max
set partition_input_limit 100
set partition_input_buffers 0
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { ![$inst isBlock] || [string match fakeram_* [[$inst getMaster] getName]] } {
    continue
  }
  set outline [$inst getBBox]
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    if { [[$iterm getMTerm] getName] in {clk pclk} || [$iterm getNet] == "NULL" } {
      continue
    }
    set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    if { $slew <= $partition_input_limit } {
      continue
    }
    set shape [$iterm getBBox]
    set x [expr { ([$shape xMin] + [$shape xMax]) / 2 }]
    set y [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
    set gaps [list [expr { $x - [$outline xMin] }] [expr { [$outline xMax] - $x }] \
      [expr { $y - [$outline yMin] }] [expr { [$outline yMax] - $y }]]
    set edge [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
    set offset [expr { 1.5 * $micron }]
    switch $edge {
      0 { set x [expr { [$outline xMin] - $offset }] }
      1 { set x [expr { [$outline xMax] + $offset }] }
      2 { set y [expr { [$outline yMin] - $offset }] }
      3 { set y [expr { [$outline yMax] + $offset }] }
    }
    insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_L -buffer_name partition_input \
      -location [list [expr { double($x) / $micron }] [expr { double($y) / $micron }]]
    incr partition_input_buffers
  }
}
utl::info FLW 990 "eco: $partition_input_buffers partition inputs over $partition_input_limit ps buffered"

# ENGINE OUTPUTS
# The engine's Liberty views time an output along its driver's table at the
# load, without the resistance of the wire to the pin, so an output driven
# from afar read up to 13.9 ps early at FF against flat timing
# (m_axis_tdata[48], 2.8 kohm of M2 from a port buffer 85 um away). Every
# functional output whose driver stands more than 60 um from its pin gets a
# BUFx2 3 um inside the die, so that the long wire lies inside the view's
# own arcs. Scan outputs keep their budget and are left alone.
set die [$block getDieArea]
set output_reach [expr { 60 * $micron }]
set inset [expr { 3 * $micron }]
set output_buffers 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "OUTPUT" || [string match scan_* [$bterm getName]] } {
    continue
  }
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getBBox]
    }
  }
  if { $driver == "" } {
    continue
  }
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set distance [expr { abs($x - ([$driver xMin] + [$driver xMax]) / 2) + abs($y - ([$driver yMin] + [$driver yMax]) / 2) }]
  if { $distance <= $output_reach } {
    continue
  }
  set x [expr { min(max($x, [$die xMin] + $inset), [$die xMax] - $inset) }]
  set y [expr { min(max($y, [$die yMin] + $inset), [$die yMax] - $inset) }]
  insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name engine_output \
    -location [list [expr { double($x) / $micron }] [expr { double($y) / $micron }]]
  incr output_buffers
}
utl::info FLW 1022 "eco: $output_buffers engine outputs over 60 um from their driver buffered at the pin"

# A placement estimate read a new net's transition over 10% low against
# its routed extraction (partition_input9903/A, 324.8 ps at sign-off after
# a repair with a 10% margin), so the repair keeps 25%. A wire over 250 um
# gets repeaters: u_compressor_3's scan output reached the scan_out[12]
# port over 320 um from one buffer, 229 ps, and setup at that port read
# -22.7 ps, which the setup repair below left at -22.5 ps.
repair_design -slew_margin 25 -cap_margin 10 -max_wire_length 250 -verbose
dcmp_eco_summary slew
repair_design -slew_margin 25 -cap_margin 10 -max_wire_length 250 -verbose
dcmp_eco_summary "slew again"

# PARTITION BOUNDARY
# The plan keeps 15 ps of hold on every path out of a compressor. The
# compressor's fast view has one delay per output arc, the late one without
# derate, and the top derates it by 0.95 for hold; the partition's own early
# analysis gives 6 to 16 ps less on its 149 outputs. With 10 ps of extra
# margin here, flat timing still read 13.9 ps on two such paths, and with
# 20 ps 12.6 ps (u_compressor_2/collect_data[23]). The stream partition's
# view reads its outputs early in the same way: repaired with the level's
# own margin, its outputs into the output stage read -9.1 ps in flat timing
# once its clock pin had landed 13 ps earlier against the top's registers
# than in release 1.1's first clean build. The top's registers that capture
# a partition's outputs get 25 ps more hold uncertainty for the repair only;
# those paths have over 300 ps of setup slack.
# Every path across a partition's edge is repaired to the boundary margin
# (DCMP_BOUNDARY_HOLD_MARGIN), above the margin of paths inside the level,
# because revision B's compressor tree may land up to 10 ps off revision A's
# under the frozen top.
set boundary_hold_extra [expr { $::env(DCMP_BOUNDARY_HOLD_MARGIN) - $::env(HOLD_SLACK_MARGIN) }]
set pending {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in {dcmp_compressor dcmp_stream} } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        lappend pending [$iterm getNet]
      }
    }
  }
}
set seen {}
set boundary_clock_pins {}
set boundary_scan_clock_pins {}
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set cell [$load getInst]
    if { [$cell isBlock] } {
      continue
    }
    if { [$cell findITerm CLK] != "NULL" } {
      if { [[$load getMTerm] getName] == "SI" } {
        lappend boundary_scan_clock_pins [get_pins [$cell getName]/CLK]
      } else {
        lappend boundary_clock_pins [get_pins [$cell getName]/CLK]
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
set boundary_clock_pins [lsort -unique $boundary_clock_pins]
set boundary_scan_clock_pins [lsort -unique $boundary_scan_clock_pins]
set_clock_uncertainty -hold [expr { 10 + $boundary_hold_extra }] $boundary_scan_clock_pins
set_clock_uncertainty -hold [expr { 10 + 25 + $boundary_hold_extra }] $boundary_clock_pins
utl::info FLW 988 "eco: [llength $boundary_clock_pins] registers capture partition outputs,\
  [llength $boundary_scan_clock_pins] a partition's scan output"

# The uncertainty at a capturing register's clock pin reaches its scan input
# too, where the link comes from the register before it on the chain. In
# release 1.1's first clean build the scan pass repaired 971 scan inputs,
# led by the collect registers, and put 972 buffers on 490 links inside a
# leaf, where the routed clock had left every link at least 9 ps of hold
# (median 15.9 ps) before this stage. Once the
# functional paths are repaired, those registers go back to the
# specification's uncertainty for the scan pass, and a register whose scan
# input a partition drives keeps the boundary margin.
proc dcmp_boundary_hold { functional scan extra args } {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$args -verbose
  set_clock_uncertainty -hold 10 $functional
  set_clock_uncertainty -hold [expr { 10 + $extra }] $scan
}

# PARTITION SCAN INPUTS
# Flat timing read the path from scan_in[12] into a compressor's scan input
# 60 ps worse than the views did, since a view's setup arc at that pin
# holds one value, taken with an ideal input transition, ahead of the
# partition's own hold buffers. The partitions' clock pins get 70 ps more
# setup uncertainty for the repair only. Every other path into a
# partition has over 400 ps of setup slack in flat timing. Their hold
# uncertainty carries the boundary margin.
set partition_clock_pins {}
foreach inst [$block getInsts] {
  if { [$inst isBlock] && ![string match fakeram_* [[$inst getMaster] getName]] } {
    lappend partition_clock_pins [get_pins [$inst getName]/clk]
  }
}
set_clock_uncertainty -setup [expr { 30 + 70 }] $partition_clock_pins
set_clock_uncertainty -hold [expr { 10 + $boundary_hold_extra }] $partition_clock_pins

# The base run's last setup repair was at global routing, and the session
# reads up to 7 ps of setup misses on the extracted routes: those are
# repaired first with 10 ps to spare, then hold, which must leave 25 ps of
# setup slack. A repair to 5 ps left scan_out[13] at -0.4 ps at sign-off.
# Buffer removal is left out: it merges the routes of two nets, and with a
# net that this session created, incremental global routing stopped on it
# (GRT-0703, no segment connects to the pin position).
repair_timing -setup -setup_margin 10 -skip_buffer_removal -verbose
source $::env(DCMP_SCRIPTS)/hold_repair.tcl
dcmp_hold_passes [list dcmp_boundary_hold $boundary_clock_pins $boundary_scan_clock_pins $boundary_hold_extra] \
  -setup_margin 25
dcmp_eco_summary repaired

# LEGALIZATION
# Only new and resized cells move, so the rest of the routing stays valid.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] == [list [$inst getLocation] [[$inst getMaster] getName]] \
    && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO REROUTE
# Every net on a new, moved or resized cell, and the stream's collect nets
# whose wire ends met the partition's own wires at its pins.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] == [list [$inst getLocation] [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      lappend changed_nets [[$iterm getNet] getName]
    }
  }
}
foreach name $::env(DCMP_ECO_REROUTE) {
  lappend changed_nets $name
}
set rerouted 0
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if { $net == "NULL" } {
    utl::error FLW 984 "eco: net $name is not in the design"
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 985 "eco: [llength $removed_cells] clock delay buffers removed, $rerouted nets to reroute"
global_route -end_incremental

# ROUTING
# Every signal net is routed again on the kept global routes. An incremental
# routing of the 1,021 changed nets stopped in its third iteration on a pin
# of an untouched net with no new cell near it,
# u_apb_regs/event_ack$_SDFFE_PP0P_/SI (DRT-1231: no access point), and a
# second detailed_route in the same session then stalled at 202 violations.
# The clock nets keep their wires unless an edit above touched them, since
# the partitions were balanced on those wires. Routed again, they left
# u_compressor_0 11 ps later at SS and 8 ps at FF than it was balanced.
# Nets that no edit touched and that lie on a path with less than 40 ps of
# setup slack keep their wires too. Routed again, the four nets from
# u_compressor_3/scan_out[1] to scan_out[13] came out 25.6 ps slower than
# the base run had routed them, and sign-off read that budget at -2.4 ps
# (release 1.1's working build of the top). Changed nets have no wire at
# this point, so every net with a wire that lies on such a path is kept.
set keep_wires {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 40] {
  foreach pin [[$path_end path] pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if { $db_pin != "NULL" && [$db_pin getNet] != "NULL" } {
      dict set keep_wires [[$db_pin getNet] getName] 1
    }
  }
}
set destroyed 0
set kept 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] != "NULL" } {
    if { [dict exists $keep_wires [$net getName]] } {
      incr kept
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 989 "eco: $destroyed nets to route on their global routes, $kept nets on paths\
  under 40 ps of setup slack keep their wires"
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if { ![design_is_routed] } {
  utl::error FLW 986 "eco: the design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
