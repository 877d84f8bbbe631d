set limit $::env(SLVT_LIMIT)   ;# percent of logic cells
set report [open $::env(CHECK_REPORT) w]
set misses 0
set summary {}

proc note {text} {
  puts $text
  puts $::report $text
}

proc counted {count one many} {
  return "$count [expr { $count == 1 ? $one : $many }]"
}

proc miss {text} {
  incr ::misses
  note "miss: $text"
}

# LOGIC CELLS
# The share counts standard cells of LEF class CORE and the tie cells.
# Taps, fill and decap cells, end caps, antenna cells, macros and partitions
# are left out.
set logic_types {CORE CORE_TIEHIGH CORE_TIELOW}

foreach {level file} $::env(SLVT_CASES) {
  if { ![file exists $file] } {
    miss "$level: $file does not exist"
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  if { [$block getName] ne $level } {
    miss "$level: $file holds [$block getName]"
    odb::dbDatabase_destroy $db
    continue
  }

  set cells 0
  set vt_counts [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] ni $logic_types } {
      continue
    }
    incr cells
    if { [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] } {
      dict incr vt_counts $vt
    }
  }
  odb::dbDatabase_destroy $db

  set slvt [dict get $vt_counts SL]
  if { $cells == 0 } {
    miss "$level: no logic cells in $file"
    continue
  }
  set share [expr { 100.0 * $slvt / $cells }]
  note [format "%s: %d logic cells, %d LVT, %d RVT, %d SLVT, SLVT share %.2f%% (limit %.1f%%) %s" \
    $level $cells [dict get $vt_counts L] [dict get $vt_counts R] $slvt $share $limit $file]
  if { $share > $limit } {
    miss [format "%s: SLVT share %.2f%% is over %.1f%%" $level $share $limit]
  }
  lappend summary [format "%s %.1f%%" $level $share]
}

# VERDICT
if { $misses } {
  note "check-slvt: FAIL, [counted $misses miss misses]; [join $summary {, }] (limit $limit%)"
  close $report
  exit 1
}
note "check-slvt: PASS [join $summary {, }] (limit $limit%)"
close $report
exit 0
