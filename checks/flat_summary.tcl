set out_dir [lindex $argv 0]
set sessions [lrange $argv 1 end]
set margin $::env(FLAT_MARGIN_PS)
set margin_check $::env(FLAT_MARGIN_CHECK)

set failures {}
proc fail {text} {
  lappend ::failures $text
}

# Sessions give slack to 0.1 fs, so that a slack just under zero still fails.
# Tables show 0.1 ps, and 1 fs where that would hide the sign.
proc shown {value} {
  if {![string is double -strict $value]} {
    return $value
  }
  if {$value < 0 && $value > -0.05} {
    return [format %.3f $value]
  }
  return [format %.1f $value]
}

# SESSION RESULTS
set slack {}
set worst {}
set under {}
set unloaded {}
set sources {}
set parasitics {}
set clocks {}
set transition {}
set estimate 0
foreach session $sessions {
  set file $out_dir/$session/results.tcl
  if {![file readable $file]} {
    fail "session $session left no results (see $out_dir/$session/sta.log)"
    continue
  }
  set stream [open $file]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set finished 0
  foreach line $lines {
    set values [lassign $line kind]
    switch $kind {
      error {
        fail "session $session: [lindex $values 0]"
      }
      sources {
        set sources $values
      }
      parasitics {
        if {$values eq "none"} {
          set estimate 1
        } else {
          dict set parasitics [lindex $values 0] $session [lrange $values 1 end]
        }
      }
      clocks {
        set clocks [lindex $values 0]
      }
      annotation {
        dict set unloaded $session [lindex $values 2]
      }
      transition {
        dict set transition $session $values
      }
      slack {
        lassign $values check wns tns
        dict set slack $session $check [list $wns $tns]
      }
      boundary {
        lassign $values level inst direction check value start end
        set key [list $level $inst $direction $check]
        if {$value eq "none"} {
          if {![dict exists $worst $key]} {
            dict set worst $key [list none $session {} {}]
          }
        } elseif {![dict exists $worst $key] || [lindex [dict get $worst $key] 0] eq "none"
                  || $value < [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $value $session $start $end]
        }
      }
      under {
        lassign $values level inst direction check count
        dict set under [list $level $inst $direction $check] $session $count
      }
      done {
        set finished 1
      }
    }
  }
  if {!$finished && ![llength [lsearch -all -inline $lines {error *}]]} {
    fail "session $session stopped early (see $out_dir/$session/sta.log)"
  }
}

# REPORT
set report [open $out_dir/report.txt w]
proc line {text} {
  puts $::report $text
}

line "Flat timing of dcmp with its partitions linked in"
line ""
line [format "%-16s %-8s %s" level source parasitics]
dict for {level source} $sources {
  set files {}
  if {[dict exists $parasitics $level]} {
    set files [lsort -unique [concat {*}[dict values [dict get $parasitics $level]]]]
  }
  line [format "%-16s %-8s %s" $level $source [expr {[llength $files] ? [join $files {, }] : "none"}]]
}
if {$clocks eq "ideal"} {
  line "Clocks are ideal."
} elseif {$clocks eq "propagated"} {
  line "Clocks are propagated through the built trees."
}
if {[dict size $unloaded]} {
  line "Every driver with a load has parasitics in each session\
    ([lindex [dict values $unloaded] 0] drivers without a load are left out)."
}
if {$estimate} {
  line "No parasitics are read, so the figures are a wire-load-free estimate."
}
line "Paths through fakeram_256x128 rest on its typical view, derated by 10%, and are estimates."
line ""

line [format "%-12s %10s %12s %10s %12s" session "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
set setup_wns {}
set hold_wns {}
dict for {session checks} $slack {
  if {![dict exists $checks hold]} {
    continue
  }
  lassign [dict get $checks setup] setup setup_tns
  lassign [dict get $checks hold] hold hold_tns
  line [format "%-12s %10s %12s %10s %12s" $session [shown $setup] [shown $setup_tns] [shown $hold] [shown $hold_tns]]
  lappend setup_wns $setup
  lappend hold_wns $hold
  if {$setup < 0} {
    fail "setup slack is [format %.3f $setup] ps in $session"
  }
  if {$hold < 0} {
    fail "hold slack is [format %.3f $hold] ps in $session"
  }
}
line "Slack in ps, over the whole flat design."
line ""

# TRANSITIONS
line [format "%-12s %10s %16s" session "pins over" "worst slack"]
foreach session $sessions {
  if {![dict exists $slack $session]} {
    continue
  }
  if {![dict exists $transition $session]} {
    fail "session $session gave no transition figures"
    continue
  }
  lassign [dict get $transition $session] pins_over transition_slack
  line [format "%-12s %10s %16s" $session $pins_over [shown $transition_slack]]
  if {$pins_over > 0} {
    fail "$pins_over pins over their transition limit in $session, the worst by\
      [shown [expr {-$transition_slack}]] ps (see $session/transitions.txt)"
  }
}
line "Transition against the kit's limits at every pin, in ps, the partitions' own cells included."
line ""

# BOUNDARIES
# The compressor paths are held to the margin that keeps room for a rebuilt
# compressor tree, when the margin check is on. The stream partition's are
# reported only.
line [format "%-16s %-9s %-6s %9s %-12s %-6s %s" instance direction check slack session under "worst path"]
set compressor_worst {}
dict for {key value} $worst {
  lassign $key level inst direction check
  lassign $value figure session start end
  set count 0
  if {[dict exists $under $key]} {
    set count [tcl::mathop::+ {*}[dict values [dict get $under $key]]]
  }
  set way [expr {$direction eq "input" ? "into" : "out of"}]
  line [format "%-16s %-9s %-6s %9s %-12s %-6s %s" $inst $way $check [shown $figure] $session $count "$start -> $end"]
  if {$level ne "dcmp_compressor"} {
    continue
  }
  if {$figure eq "none"} {
    fail "no constrained $check path runs $way $inst"
    continue
  }
  lappend compressor_worst $figure
  if {$margin_check && $figure < $margin} {
    fail "$check slack $way $inst is [format %.3f $figure] ps, under the $margin ps margin"
  }
}
line "Worst slack in ps over all sessions, and the endpoints under $margin ps summed over the sessions,\
  each of which counts up to 1,000. The paths themselves are in each session's paths.txt."
if {!$margin_check} {
  line "The $margin ps margin on the compressor paths is reported and not judged."
}
line ""

# VERDICT
set count [llength $sessions]
set over "over $count session[expr {$count == 1 ? "" : "s"}]"
set summary $over
if {[llength $setup_wns] && [llength $hold_wns]} {
  set summary "setup WNS [shown [tcl::mathfunc::min {*}$setup_wns]] ps,\
    hold WNS [shown [tcl::mathfunc::min {*}$hold_wns]] ps"
  if {[llength $compressor_worst]} {
    append summary ", compressor paths at least [shown [tcl::mathfunc::min {*}$compressor_worst]] ps"
  }
  append summary " $over"
}
if {"placed" in [dict values $sources]} {
  append summary " (placed estimate)"
}
foreach text $failures {
  line "fail: $text"
}
if {[llength $failures]} {
  set count [llength $failures]
  set verdict "flat_timing: FAIL $count failure[expr {$count == 1 ? "" : "s"}], $summary"
} else {
  set verdict "flat_timing: PASS $summary"
}
line $verdict
close $report

set stream [open $out_dir/report.txt]
puts -nonewline [read $stream]
close $stream
exit [expr {[llength $failures] > 0}]
