set block [ord::get_db_block]

source $::env(DCMP_SCRIPTS)/scan_walk.tcl

# CHAIN LIST
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
if { ![file exists $chain_file] } {
  utl::error FLW 991 "scan_check: no chain list $chain_file"
}
set chains {}
set flop_lists {}
set stream [open $chain_file]
while { [gets $stream line] >= 0 } {
  if { [regexp {^chain ([0-9]+) (\S+) (\S+) \S+ ([0-9]+)$} $line -> index scan_in scan_out length] } {
    set current $index
    dict set chains $index [list $scan_in $scan_out $length]
    dict set flop_lists $index {}
  } elseif { [regexp {^  (\S+)$} $line -> name] } {
    dict lappend flop_lists $current $name
  } elseif { ![string match #* $line] } {
    utl::error FLW 992 "scan_check: unreadable line in $chain_file: $line"
  }
}
close $stream

# TRACE
# Each chain is followed from its scan_in port through the SI pins to its
# scan_out port and compared with the list.
dict for {index ends} $chains {
  lassign $ends scan_in scan_out length
  set listed [dict get $flop_lists $index]
  if { [llength $listed] != $length } {
    utl::error FLW 993 "scan_check: chain $index lists [llength $listed] flops, not $length"
  }
  set net [[$block findBTerm $scan_in] getNet]
  set traced {}
  while { ![reaches_port $net $scan_out] } {
    set next [scan_loads $net]
    if { [llength $next] != 1 } {
      utl::error FLW 994 "scan_check: chain $index reaches [llength $next] scan inputs after\
        [llength $traced] flops"
    }
    set inst [lindex $next 0]
    lappend traced [$inst getName]
    if { [llength $traced] > [llength $listed] } {
      utl::error FLW 995 "scan_check: chain $index runs past its [llength $listed] listed flops"
    }
    set net [[$inst findITerm QN] getNet]
  }
  if { $traced != $listed } {
    utl::error FLW 996 "scan_check: chain $index traced through [llength $traced] flops,\
      which differ from the list"
  }
}
utl::info FLW 997 "scan_check: [dict size $chains] chains traced as listed"
