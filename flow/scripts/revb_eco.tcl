# Slew ECO on revision B's routed top. revb_top.tcl routes every signal net
# of the top again, and the new routes are not revision A's: in the build of
# commit d3b6238, place3454 (BUFx3) drove 153 um of M2 to M4 with 40 vias to
# g_spine_deal[2] and [3], and g_spine_deal[3].u_spine_deal/_696_/A2 read
# 332 ps at SS against the limit of 320 ps on the routed extraction, where
# the global route's estimate read 225 ps. No margin on that estimate would
# have caught it, so transition and load are repaired here on the routed
# extraction (revb_extract.tcl), and the top is routed again. It reads
# 6_1_revb.odb, which revb_top.tcl wrote, and writes 6_1_fill.odb, from
# which the flow's final report and GDS steps continue.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_revb.odb 6_1_fill.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(DCMP_FLOW_SDC)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
if { [env_var_exists_and_non_empty FASTROUTE_TCL] } {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# EXTRACTION
# revb_extract.tcl extracted 6_1_revb.odb with the rules of the flow's final
# step, so this session reads the parasitics that the final report and
# sign-off would read of it.
set spef $::env(RESULTS_DIR)/6_1_revb.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
proc dcmp_revb_eco_summary { label } {
  utl::info FLW 1030 [format "revb_eco %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
dcmp_revb_eco_summary start

# REPAIR
# Only the nets with an input over 90% of the libraries' limit of 320 ps on
# the extraction are repaired: no other net is changed, and every cell of
# the start keeps its place (sign-off holds revision A's placement
# and clock tree frozen). New nets get a placement estimate, the others keep
# their extraction, and the margin is that of revision A's ECO stage, whose
# slew repair reads its routed extraction in the same way.
set slew_limit 320
set targets {}
foreach inst [$block getInsts] {
  if { [$inst isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    if { $slew > 0.9 * $slew_limit } {
      dict set targets [[$iterm getNet] getName] 1
      utl::info FLW 1034 [format "revb_eco: %s %.1f ps" [get_full_name $pin] $slew]
    }
  }
}

# A clock net whose sink reads over 150 ps on the extraction is routed
# again on M6 and M7. On revision B's routed top, whose clock wires are
# those of the build of commit d3b6238, only net4447 did (187.8 ps at SS;
# the next clock sink read 113.0 ps): 150 um, mostly on M3 and M4, from
# wire4453 to u_compressor_3_clock_delay_14461, the one delay buffer that
# revision A's ECO left on u_compressor_3's branch. Its wire took 60 ps at
# FF, and u_compressor_3's registers stood +31.9 ps against the top's at
# FF, over the project's 30 ps bound. Its cells, places and sinks stay as
# they are, as sign-off's frozen clock tree requires.
set clock_slew_bound 150
set clock_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] ne "INPUT" } {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    if { $slew > $clock_slew_bound } {
      lappend clock_nets $net
      utl::info FLW 1036 [format "revb_eco: clock net %s routed again on M6 and M7, %s %.1f ps" \
        [$net getName] [get_full_name $pin] $slew]
      break
    }
  }
}

foreach net [$block getNets] {
  $net setDoNotTouch [expr { ![dict exists $targets [$net getName]] }]
}
utl::info FLW 1035 "revb_eco: [dict size $targets] nets to repair"
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
est::set_parasitics_src placement
repair_design -slew_margin 25 -cap_margin 10 -max_wire_length 250 -verbose
dcmp_revb_eco_summary repaired
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Cells of the start that the repair resized keep their place, and only new
# cells are legalized.
set unchanged {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    if { [dict get $before $name] != [list [$inst getLocation] [[$inst getMaster] getName]] } {
      utl::info FLW 1031 "revb_eco: $name resized to [[$inst getMaster] getName]"
      lappend changed $inst
    }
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
utl::info FLW 1032 "revb_eco: [llength $changed] cells added or resized"

# ROUTING
# Every signal net is routed again on a new global route, in the order of
# revb_top.tcl: the fillers are placed and the top is routed globally before
# the signal wires are removed, and the other clock nets keep their wires. An
# extraction writes the wires again without their patches, so none may run
# in this session before the database is written. Four runs of the build of
# commit d3b6238 that extracted here first saw every dropped patch as a
# violation: 283,867 a fifth of the way through the first iteration when
# only the changed nets were routed again, and 49 clock nets broken when
# every signal net was. A run that extracted after routing wrote a database
# without patches, and sign-off's routing check failed on 15,014 minimum
# areas on M2 alone. Routing only the changed nets on the patched wires
# stopped in its first iteration on a pin of an untouched net,
# u_spine_collect/lane_data_q[3][85]$_DFF_P_/SE (DRT-1231: no access
# point), as in revb_top.tcl's own attempt.
# The global route routes only nets without guides: the repair's new nets
# and the clock nets above, whose guides and wires are removed here.
foreach net $clock_nets {
  $net clearGuides
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
global_route -congestion_report_file $::env(REPORTS_DIR)/6_revb_eco_congestion.rpt -verbose
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_revb_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_placement
if { ![design_is_routed] } {
  utl::error FLW 1033 "revb_eco: the design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
