source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set failures 0
proc fail { message } {
  global failures
  incr failures
  utl::warn FLW 1001 "ci_check: $message"
}

# Warnings of a constraint that matches nothing, as OpenSTA words them.
proc unmatched_constraints { text } {
  set found {}
  foreach line [split $text "\n"] {
    if { [regexp {\[(WARNING|ERROR) STA-[0-9]+\] ([a-z_]+ '[^']*' not found\.|no valid objects specified)} $line] } {
      lappend found [string trim $line]
    }
  }
  return $found
}

# DATABASE
set database $::env(RESULTS_DIR)/3_place.odb
if { [info exists ::env(CI_CHECK_DB)] && $::env(CI_CHECK_DB) != "" } {
  set database $::env(CI_CHECK_DB)
}
if { ![file exists $database] } {
  utl::error FLW 1002 "ci_check: no database $database"
}
read_db {*}[hier_options] $database
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
utl::info FLW 1003 "ci_check: $database"

# CONSTRAINTS IN THE FLOW LOGS
# Only the stage logs count. The check's own log holds the warnings of an
# earlier failing run until tee rewrites it.
set logs [lsort [glob -nocomplain $::env(LOG_DIR)/\[1-3\]_*.log]]
if { [llength $logs] < 3 } {
  fail "only [llength $logs] stage logs in $::env(LOG_DIR), the flow has not run"
}
foreach log $logs {
  set stream [open $log]
  set lines [unmatched_constraints [read $stream]]
  close $stream
  foreach line $lines {
    fail "[file tail $log]: $line"
  }
}

# CONSTRAINTS ON THE PLACED NETLIST
# The level's own SDC is read again, so that a name lost in synthesis or
# placement shows here as well.
set sdc_file $::env(SDC_FILE)
if { [info exists ::env(CI_CHECK_SDC)] && $::env(CI_CHECK_SDC) != "" } {
  set sdc_file $::env(CI_CHECK_SDC)
}
utl::teeStringBegin
set sdc_error [catch { read_sdc $sdc_file } sdc_message]
set sdc_log [utl::teeStringEnd]
if { $sdc_error } {
  fail "reading $sdc_file stopped: $sdc_message"
}
foreach line [unmatched_constraints $sdc_log] {
  fail "[file tail $sdc_file]: $line"
}

# UNCONSTRAINED ENDPOINTS
# check_setup prints nothing on a clean design, and every line it prints
# fails the check. Inputs without an input delay are judged below.
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops \
  -generated_clocks
set setup_log [string trim [utl::redirectStringEnd]]
if { $setup_log != "" } {
  set lines [split $setup_log "\n"]
  foreach line [lrange $lines 0 19] {
    puts "  $line"
  }
  fail "check_setup reports [llength $lines] lines"
}

# INPUTS WITHOUT INPUT DELAY
# An asynchronous input (a reset) is bounded by set_max_delay instead, so
# it passes if a timed path starts from it.
utl::redirectStringBegin
check_setup -verbose -no_input_delay
set input_log [string trim [utl::redirectStringEnd]]
foreach line [split $input_log "\n"] {
  if { [regexp {^\s+(\S+)$} $line -> port_name]
       && [find_timing_paths -from [get_ports $port_name] -path_delay max -group_path_count 1] == {} } {
    fail "input $port_name has no input delay and no bound"
  }
}

# MACROS
# A macro must be placed and fixed, within the die, in a legal orientation,
# and clear of every other macro.
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if { [$inst isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$inst getOrient] ni {R0 R180 MX MY} } {
    fail "macro $name is turned to [$inst getOrient]"
  }
  set box [$inst getBBox]
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
       || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    fail "macro $name at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]])\
      reaches outside the die"
  }
}
for { set first 0 } { $first < [llength $macros] } { incr first } {
  set box [[lindex $macros $first] getBBox]
  foreach other [lrange $macros [expr { $first + 1 }] end] {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail "macros [[lindex $macros $first] getName] and [$other getName] overlap"
    }
  }
}
utl::info FLW 1004 "ci_check: [llength $macros] macros checked"

# LEGAL PLACEMENT
# Standard cells are legal only after detailed placement, so a database from
# an earlier stage fails here.
utl::redirectStringBegin
set placement_error [catch { check_placement -verbose } placement_message]
set placement_log [string trim [utl::redirectStringEnd]]
if { $placement_error } {
  puts $placement_log
  fail "check_placement: $placement_message"
}

# SUPPLY PINS
set supply_nets {}
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    } else {
      dict set supply_nets [$net getName] 1
    }
  }
}
if { $unconnected != {} } {
  fail "[llength $unconnected] supply pins unconnected, the first: [lrange $unconnected 0 4]"
}
if { [dict size $supply_nets] == 0 } {
  fail "no supply net found"
}

# POWER GRID
# check_power_grid follows each supply net from its pins through the grid to
# every cell and macro.
foreach net_name [dict keys $supply_nets] {
  if { [catch { check_power_grid -net $net_name } message] } {
    fail "check_power_grid -net $net_name: $message"
  }
}

# RESULT
if { $failures > 0 } {
  utl::error FLW 1006 "ci_check: $failures failures in [file tail $database]"
}
utl::info FLW 1007 "ci_check: passed on [file tail $database]"
