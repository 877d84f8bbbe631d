set tolerance $::env(UTILIZATION_TOLERANCE)   ;# percentage points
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

# Cell area and row area of one database. Fill and decap cells (LEF class
# CORE SPACER) are left out and counted apart, taps stay in.
proc measure {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set square [expr { double([$block getDbUnitsPerMicron]) ** 2 }]

  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr { $row_area + double([$box dx]) * [$box dy] / $square }]
  }

  set cell_area 0.0
  set cells 0
  set fill 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    if { [$master getType] eq "CORE_SPACER" } {
      incr fill
      continue
    }
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $square }]
    incr cells
  }

  set name [$block getName]
  odb::dbDatabase_destroy $db
  return [list $name $cell_area $row_area $cells $fill]
}

# LEVELS
# Each entry is a level, its target, the placed database and the final one.
foreach {level target placed final} $::env(UTILIZATION_CASES) {
  set figures {}
  foreach {stage file} [list placed $placed final $final] {
    if { ![file exists $file] } {
      miss "$level $stage: $file does not exist"
      continue
    }
    lassign [measure $file] name cell_area row_area cells fill
    if { $name ne $level } {
      miss "$level $stage: $file holds $name"
      continue
    }
    if { $row_area <= 0.0 } {
      miss "$level $stage: $file has no rows"
      continue
    }
    set utilization [expr { 100.0 * $cell_area / $row_area }]
    note [format "%s %s: %.1f um2 in %d cells over %.1f um2 of rows, %.1f%% (%d fill cells left out) %s" \
      $level $stage $cell_area $cells $row_area $utilization $fill $file]
    lappend figures [format "%s %.1f%%" $stage $utilization]

    # The target holds for the netlist as placed. The final figure is
    # reported only, since the tree and repair add their own cells.
    if { $stage eq "placed" && abs($utilization - $target) > $tolerance } {
      miss [format "%s placed utilization %.1f%% is %.1f points off the target %.1f%%, more than %.1f" \
        $level $utilization [expr { $utilization - $target }] $target $tolerance]
    }
  }
  lappend summary "$level [join $figures {, }] (target $target%)"
}

# VERDICT
if { $misses } {
  note "check-utilization: FAIL, [counted $misses miss misses]; [join $summary {; }]"
  close $report
  exit 1
}
note "check-utilization: PASS [join $summary {; }]"
close $report
exit 0
