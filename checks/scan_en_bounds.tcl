set report [open $::env(CHECK_REPORT) w]
set misses 0

proc note {text} {
  puts $text
  puts $::report $text
}

proc miss {text} {
  incr ::misses
  note "miss: $text"
}

# INPUTS
foreach file [concat $::env(BOUNDS_LIBS) $::env(BOUNDS_DB) $::env(BOUNDS_SDC) $::env(BOUNDS_SPEF)] {
  if { ![file exists $file] } {
    miss "$file does not exist"
  }
}
if { $misses == 0 } {
  foreach library $::env(BOUNDS_LIBS) {
    read_liberty $library
  }
  read_db $::env(BOUNDS_DB)
  read_spef $::env(BOUNDS_SPEF)
  set ::clock_tree_built 1
  source $::env(BOUNDS_SDC)

  # CROSS PAIRS OF SCAN ENABLE
  # Each pair must have paths, and its worst one must be required by the
  # 10 ns bound of the shift SDC, not by the 1 ns crossing bound.
  foreach {from to} {clk pclk pclk clk} {
    set paths [find_timing_paths -from [get_clocks $from] -through [get_ports scan_en] -to [get_clocks $to] \
      -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    if { [llength $paths] == 0 } {
      miss "scan_en from $from to $to: no path"
      continue
    }
    set worst [lindex $paths 0]
    set required [sta::time_sta_ui [$worst data_required_time]]
    set slack [sta::time_sta_ui [$worst slack]]
    set pin [get_full_name [$worst pin]]
    note [format "scan_en from %s to %s: %d endpoints, worst %s required at %.1f ps, slack %.1f ps" \
      $from $to [llength $paths] $pin $required $slack]
    if { $required < 5000.0 } {
      miss "scan_en from $from to $to is held to the crossing bound at $pin"
    }
    if { $slack < 0.0 } {
      miss "scan_en from $from to $to misses its bound by [format %.1f [expr { -$slack }]] ps at $pin"
    }
  }
}

if { $misses == 0 } {
  note "check-scan-en-bounds: PASS"
} else {
  note "check-scan-en-bounds: FAIL, $misses misses"
}
close $report
