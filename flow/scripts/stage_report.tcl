# Figures that a stage after the clock tree is judged by: slack at SS and
# FF, the clock tree's insertion delay and skew at the registers, and the
# area. Sourced at the end of the tree, global-route and final stages.

source /opt/signoff/sdc.tcl
source $::env(DCMP_SCRIPTS)/report_area.tcl

# The hook that sources this file names the stage in ::dcmp_stage.
set stage $::dcmp_stage

utl::info FLW 971 [format "stage_report: slow corner setup WNS %.1f ps, TNS %.1f ps" \
  [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
utl::info FLW 972 [format "stage_report: fast corner hold WNS %.1f ps, TNS %.1f ps" \
  [worst_slack -min -scene fast] [total_negative_slack -min -scene fast]]
utl::info FLW 973 [format "stage_report: slow corner hold WNS %.1f ps, fast corner setup WNS %.1f ps" \
  [worst_slack -min -scene slow] [worst_slack -max -scene fast]]

# INSERTION DELAY
# Midway between early and late arrival at each register's active edge,
# per clock and corner, as the port budgets measure it.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {clock pins} $latencies {
  set times {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend times $corner [sta::time_sta_ui $time]
    }
  }
  dict for {corner values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    utl::info FLW 974 [format "stage_report: clock %s corner %s: %d registers, insertion delay mean %.1f ps, min %.1f, max %.1f, spread %.1f ps" \
      [sta::get_name [sta::find_clock $clock]] $corner [llength $values] $mean $low $high [expr { $high - $low }]]
  }
}

set timing_report $::env(REPORTS_DIR)/${stage}_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
utl::info FLW 975 "stage_report: worst paths in $timing_report"
