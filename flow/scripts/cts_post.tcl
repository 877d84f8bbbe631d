# Sourced by the flow after clock_tree_synthesis (POST_CTS_TCL), with
# SKIP_CTS_REPAIR_TIMING set, so that timing repair sees the port budgets that
# follow the built tree.

set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM clock pin joins the leaf net of the register tree whose driver is
# nearest to it, among the leaves that descend from the SRAM's own clock net
# before the tree.
proc dcmp_leaf_nets { root } {
  set leaves {}
  set pending [list $root]
  set seen {}
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set has_register 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if { [regexp {^(BUF|CLKBUF|INV)} $name] } {
        foreach out [[$iterm getInst] getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend pending [$out getNet]
          }
        }
      } elseif { [regexp {^(SDF|DFF)} $name] } {
        set has_register 1
      }
    }
    if { $has_register } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc dcmp_driver_xy { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}

foreach entry $::dcmp_sram_clocks {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  if { $root == "NULL" } {
    utl::error FLW 963 "cts_post: clock net $net_name of $inst_name is gone"
  }
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set best ""
  set best_distance 0
  foreach leaf [dcmp_leaf_nets $root] {
    set xy [dcmp_driver_xy $leaf]
    if { $xy == "" } {
      continue
    }
    set distance [expr { abs([lindex $xy 0] - $pin_x) + abs([lindex $xy 1] - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 964 "cts_post: no register leaf under $net_name for $inst_name"
  }
  [$inst findITerm clk] connect $best
  utl::info FLW 965 [format "cts_post: %s clock on %s, driver %.1f um away" $inst_name \
    [$best getName] [ord::dbu_to_microns $best_distance]]
}

# TIMING REPAIR
# The SDC sets propagated clocks once ::clock_tree_built is set. SDC_FILE is
# unset at this stage, so the path comes under a name of the project's own.
set ::clock_tree_built 1
source $::env(DCMP_FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

set ::dcmp_stage 4_cts
source $::env(DCMP_SCRIPTS)/stage_report.tcl
