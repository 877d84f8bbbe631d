set out_dir [lindex $argv 0]
set bound [lindex $argv 1]
set corners [lrange $argv 2 end]
set prefixes [dict keys $::env(ENGINE_GROUPS)]

set failures {}
proc fail {text} {
  lappend ::failures $text
}

# SESSION FIGURES
# Each session's file is renamed into place by its last line, so a session
# that stopped leaves none.
set ports {}
set figures {}
set conditions {}
foreach corner $corners {
  foreach side {flat view} {
    dict set ports $corner $side {}
    dict set figures $corner $side {}
    set file $out_dir/${side}_$corner.tcl
    if {![file readable $file]} {
      fail "the $side session at $corner left no figures (see $out_dir/${side}_$corner.log)"
      continue
    }
    set stream [open $file]
    foreach line [split [string trim [read $stream]] "\n"] {
      set values [lassign $line kind]
      switch $kind {
        port {
          dict set ports $corner $side [lindex $values 0] [lindex $values 1]
        }
        conditions {
          set conditions $values
        }
        figure {
          lassign $values group port figure clock rf value
          dict set figures $corner $side [list $group $port $figure $clock $rf] $value
        }
      }
    }
    close $stream
  }
}

# PORTS
foreach corner $corners {
  set flat [dict get $ports $corner flat]
  set view [dict get $ports $corner view]
  if {![dict size $flat] || ![dict size $view]} {
    continue
  }
  dict for {port direction} $flat {
    if {![dict exists $view $port]} {
      fail "$port is missing from the $corner view"
    } elseif {[dict get $view $port] ne $direction} {
      fail "$port is $direction in the flat netlist and [dict get $view $port] in the $corner view"
    }
  }
  dict for {port direction} $view {
    if {![dict exists $flat $port]} {
      fail "$port of the $corner view is missing from the flat netlist"
    }
  }
}

# DIFFERENCES
# View less flat, in ps. Every figure must exist on both sides.
set worst {}
set counts {}
set compared {}
foreach corner $corners {
  set flat [dict get $figures $corner flat]
  set view [dict get $figures $corner view]
  foreach key [lsort -unique [concat [dict keys $flat] [dict keys $view]]] {
    lassign $key group port figure clock rf
    set class [expr {[string match to:* $figure] ? "through" : $figure}]
    set text "$port $figure $clock $rf"
    if {![dict exists $flat $key]} {
      fail "$corner: the view has $text and flat timing has no such path"
      continue
    }
    if {![dict exists $view $key]} {
      fail "$corner: flat timing has $text and the view has no such arc"
      continue
    }
    set difference [expr {[dict get $view $key] - [dict get $flat $key]}]
    set row [list $corner $group $class]
    dict incr counts $row
    dict set compared $corner $port 1
    if {![dict exists $worst $row] || abs($difference) > abs([lindex [dict get $worst $row] 0])} {
      dict set worst $row [list $difference $text [dict get $flat $key] [dict get $view $key]]
    }
    if {abs($difference) > $bound} {
      fail "$corner: $text differs by [format %+.1f $difference] ps"
    }
  }
}

# REPORT
set report [open $out_dir/report.txt w]
proc line {text} {
  puts $::report $text
}

line "Liberty views of [expr {[info exists ::env(VIEW_LEVEL)] ? $::env(VIEW_LEVEL) : "the engine"}] against flat timing of the routed level"
line ""
if {[llength $conditions]} {
  lassign $conditions transition load
  line "Input transition $transition ps, output load $load fF, zero external delay, no derate and no clock uncertainty."
}
line ""
line [format "%-6s %-7s %-8s %8s %11s   %s" corner group figure count "worst (ps)" "port, flat and view (ps)"]
dict for {row value} $worst {
  lassign $row corner group class
  lassign $value difference text flat view
  line [format "%-6s %-7s %-8s %8d %+11.1f   %s, %.1f and %.1f" $corner $group $class \
    [dict get $counts $row] $difference $text $flat $view]
}
line "setup and hold: constraint of an input to its capture clock; output: clock to output;\
  through: input to output without a register. View less flat."
line ""

foreach corner $corners {
  set flat [dict get $ports $corner flat]
  set unused {}
  dict for {port direction} $flat {
    foreach prefix $prefixes {
      if {[string match $prefix* $port] && ![dict exists $compared $corner $port]} {
        lappend unused $port
      }
    }
  }
  if {[llength $unused]} {
    line "$corner: no path on either side from or to [join $unused {, }]"
  }
}

# VERDICT
set largest 0.0
dict for {row value} $worst {
  set largest [expr {max($largest, abs([lindex $value 0]))}]
}
set summary "largest difference [format %.1f $largest] ps against a bound of $bound ps at [join $corners { and }]"
foreach text $failures {
  line "fail: $text"
}
if {[llength $failures]} {
  line "engine_lib: FAIL [llength $failures] failure[expr {[llength $failures] == 1 ? "" : "s"}], $summary"
} else {
  line "engine_lib: PASS $summary"
}
close $report

set stream [open $out_dir/report.txt]
puts -nonewline [read $stream]
close $stream
exit [expr {[llength $failures] > 0}]
