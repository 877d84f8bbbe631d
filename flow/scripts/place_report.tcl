# SUPPLY PINS
# Port and repair buffers join no supply net until global_connect runs again,
# which the stock flow leaves to its final report.
global_connect

source $::env(DCMP_SCRIPTS)/scan_check.tcl
source $::env(DCMP_SCRIPTS)/report_area.tcl

# TIMING
# Scan enable and test mode reach every scan flop and clock gate, so their
# paths are reported apart from the functional ones.
set test_ports [get_ports -quiet {scan_en test_mode}]
set clock_ports [get_ports -quiet [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
set functional_inputs {}
foreach port [all_inputs] {
  if { [lsearch -exact [concat $test_ports $clock_ports] $port] < 0 } {
    lappend functional_inputs $port
  }
}
set functional_starts [concat [get_pins -hierarchical -filter "is_register_clock==1"] $functional_inputs]

# Worst slack over every path group.
proc worst_setup { args } {
  set worst ""
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst == "" } {
    return "none"
  }
  return [format %.1f $worst]
}

utl::info FLW 941 [format "place_report: slow corner setup WNS %.1f ps, TNS %.1f ps" \
  [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
utl::info FLW 944 [format "place_report: fast corner hold WNS %.1f ps, TNS %.1f ps, before the clock tree" \
  [worst_slack -min -scene fast] [total_negative_slack -min -scene fast]]
utl::info FLW 942 "place_report: functional paths [worst_setup -from $functional_starts] ps,\
  scan enable and test mode paths [worst_setup -from $test_ports] ps"

set timing_report $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay max -scenes slow -from $functional_starts -sort_by_slack -group_path_count 10 \
  -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -path_delay max -scenes slow -from $functional_starts -group_path_count 100 \
  -endpoint_path_count 1 -format end -digits 1 >> $timing_report
report_checks -path_delay max -scenes slow -from $test_ports -group_path_count 3 \
  -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $timing_report
utl::info FLW 943 "place_report: worst paths in $timing_report"
