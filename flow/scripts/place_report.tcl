source $::env(DCMP_SCRIPTS)/scan_check.tcl
source $::env(DCMP_SCRIPTS)/report_area.tcl

# SLOW CORNER TIMING
# Scan enable and test mode are free in the flow constraints and reach every
# scan flop and clock gate, so their paths are reported apart from the
# functional ones.
set test_ports [get_ports -quiet {scan_en test_mode}]
set clock_ports [get_ports -quiet [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
set functional_inputs {}
foreach port [all_inputs] {
  if { [lsearch -exact [concat $test_ports $clock_ports] $port] < 0 } {
    lappend functional_inputs $port
  }
}
set functional_starts [concat [all_registers -clock_pins] $functional_inputs]

proc worst_setup { args } {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1 {*}$args]
  if { [llength $paths] == 0 } {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

utl::info FLW 941 "place_report: slow corner setup WNS [worst_setup] ps, TNS [format %.1f [total_negative_slack -max]] ps"
utl::info FLW 942 "place_report: functional paths [worst_setup -from $functional_starts] ps,\
  scan enable and test mode paths [worst_setup -from $test_ports] ps"

set timing_report $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay max -scenes slow -from $functional_starts -group_path_count 10 \
  -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -path_delay max -scenes slow -from $functional_starts -group_path_count 100 \
  -endpoint_path_count 1 -format end -digits 1 >> $timing_report
report_checks -path_delay max -scenes slow -from $test_ports -group_path_count 3 \
  -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $timing_report
utl::info FLW 943 "place_report: worst paths in $timing_report"
