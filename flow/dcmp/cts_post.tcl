# Sourced by the flow after clock_tree_synthesis at the top (POST_CTS_TCL).

# STRAY CLOCK SINKS
# The tree builder gave one leaf buffer three registers on both sides of
# the stream partition and put the buffer over it, and the legalizer moved
# it 47 um off (cts_pre.tcl). Those registers were clocked 90 ps after the
# top's mean at SS, and sign-off read 127.5 ps of clock slew at TT on them
# against 60. Each register more than 40 um from its leaf buffer joins the
# nearest leaf of the same tree, and a leaf left with dummy loads alone is
# removed with them.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 40]
set leaves {}
foreach net [$block getNets] {
  if { [string match clknet_leaf_* [$net getName]] } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        dict set leaves [$net getName] [$iterm getInst]
      }
    }
  }
}
set moved 0
set emptied {}
dict for {name driver} $leaves {
  set net [$block findNet $name]
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    if { abs($x - $driver_x) + abs($y - $driver_y) <= $reach } {
      continue
    }
    set suffix [regsub {^clknet_leaf_[0-9]+_} $name {}]
    set best ""
    dict for {other other_driver} $leaves {
      if { $other == $name || [regsub {^clknet_leaf_[0-9]+_} $other {}] != $suffix } {
        continue
      }
      lassign [$other_driver getLocation] other_x other_y
      set distance [expr { abs($x - $other_x) + abs($y - $other_y) }]
      if { $best == "" || $distance < $best_distance } {
        set best $other
        set best_distance $distance
      }
    }
    if { $best == "" || $best_distance > $reach } {
      utl::warn FLW 1013 "cts_post: no leaf within 40 um of [$inst getName]"
      continue
    }
    $iterm disconnect
    $iterm connect [$block findNet $best]
    incr moved
    dict set emptied $name 1
  }
}
foreach name [dict keys $emptied] {
  set net [$block findNet $name]
  set registers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]] } {
      incr registers
    }
  }
  if { $registers > 0 } {
    continue
  }
  set driver [dict get $leaves $name]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
utl::info FLW 1014 "cts_post: $moved registers moved to a nearer leaf"

# SCAN ORDER BY LEAF
# The chains were stitched by location before the tree was built, and the
# serpentine enters each leaf's cluster of registers several times. A scan
# link between two leaves carries their skew and the derate of their
# separate tree paths, and on a trial of this stage (the 9 ps scan margin,
# the stray sinks moved) every one of the 333 scan links that hold repair
# buffered ran between two leaves, 2,519 links did, and none of the 2,205
# links inside a leaf needed a buffer. Each chain keeps its registers, its
# first and its last, and its inner registers are now taken leaf by leaf,
# the leaves in the order in which the chain first reaches them. Each inner
# register's scan output net (with any buffer that placement put on it)
# moves with the register, and the chain list is written again from the
# database.
# Within a leaf the registers go latest clock first at FF, so that no link
# inside a leaf captures later than it launches. On the placement of release
# 1.1's first clean build, the scan pass at global route then repaired 56
# scan inputs instead of 131.
source $::env(DCMP_SCRIPTS)/scan_walk.tcl
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

proc dcmp_leaf { flop } {
  return [[[$flop findITerm CLK] getNet] getName]
}

proc dcmp_fast_clock { flop } {
  set pin [get_pins [$flop getName]/CLK]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  foreach clock [dict keys $arrival] {
    return [sta::time_sta_ui [dict get $arrival $clock fast]]
  }
  utl::error FLW 1021 "cts_post: no clock arrives at [$flop getName]/CLK"
}

proc dcmp_leaf_changes { flops } {
  set changes 0
  foreach flop [lrange $flops 0 end-1] successor [lrange $flops 1 end] {
    if { [dcmp_leaf $flop] ne [dcmp_leaf $successor] } {
      incr changes
    }
  }
  return $changes
}

set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set chain_heads {}
set stream [open $chain_file]
while { [gets $stream line] >= 0 } {
  if { [regexp {^chain ([0-9]+) (\S+) (\S+) (\S+) ([0-9]+)$} $line -> index scan_in scan_out root length] } {
    lappend chain_heads [list $index $scan_in $scan_out $root $length]
  }
}
close $stream
if { $chain_heads == {} } {
  utl::error FLW 1019 "cts_post: no chain in $chain_file"
}

set chain_out [open $chain_file.new w]
puts $chain_out "# Generated by flow/scripts/scan_stitch.tcl for $::env(DESIGN_NAME), and each chain's inner"
puts $chain_out "# flops taken leaf by leaf, latest clock first, by flow/dcmp/cts_post.tcl. Each chain lists its flops from"
puts $chain_out "# scan_in to scan_out. Every SDFH stores the inverse of its input on QN, so a bit"
puts $chain_out "# leaves the chain inverted once per flop."
set changes_before 0
set changes_after 0
foreach head $chain_heads {
  lassign $head index scan_in scan_out root length
  set net [[$block findBTerm $scan_in] getNet]
  set flops {}
  while { ![reaches_port $net $scan_out] } {
    set next [scan_loads $net]
    if { [llength $next] != 1 || [llength $flops] > $length } {
      utl::error FLW 1015 "cts_post: chain $index reaches [llength $next] scan inputs after [llength $flops] flops"
    }
    lappend flops [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  if { [llength $flops] != $length } {
    utl::error FLW 1016 "cts_post: chain $index traced through [llength $flops] flops, not $length"
  }
  set scan_output {}
  foreach flop [lrange $flops 0 end-1] successor [lrange $flops 1 end] {
    dict set scan_output [$flop getName] [[$successor findITerm SI] getNet]
  }
  set leaves {}
  foreach flop [lrange $flops 1 end-1] {
    dict lappend leaves [dcmp_leaf $flop] [list [dcmp_fast_clock $flop] $flop]
  }
  set inner {}
  foreach members [dict values $leaves] {
    foreach member [lsort -real -decreasing -index 0 $members] {
      lappend inner [lindex $member 1]
    }
  }
  set ordered [list [lindex $flops 0] {*}$inner [lindex $flops end]]
  foreach flop [lrange $flops 1 end] {
    [$flop findITerm SI] disconnect
  }
  foreach flop [lrange $ordered 0 end-1] successor [lrange $ordered 1 end] {
    [$successor findITerm SI] connect [dict get $scan_output [$flop getName]]
  }
  incr changes_before [dcmp_leaf_changes $flops]
  incr changes_after [dcmp_leaf_changes $ordered]
  puts $chain_out "chain $index $scan_in $scan_out $root $length"
  foreach flop $ordered {
    puts $chain_out "  [$flop getName]"
  }
}
close $chain_out
file rename -force $chain_file.new $chain_file
utl::info FLW 1018 "cts_post: [llength $chain_heads] chains taken leaf by leaf, links between leaves\
  $changes_before before and $changes_after after"

source $::env(DCMP_SCRIPTS)/cts_post.tcl
