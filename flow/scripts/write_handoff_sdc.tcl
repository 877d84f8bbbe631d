source $::env(SCRIPTS_DIR)/util.tcl

# DESIGN
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# PARASITICS
# Sign-off's own extraction at SS and FF, so that the clock latencies, and
# with them the registers that the port budgets count from, are the ones
# that sign-off timed.
if { $::env(CORNERS) ne "slow fast" } {
  utl::error FLW 960 "write_handoff_sdc: corners must be slow and fast, got {$::env(CORNERS)}"
}
foreach corner {slow fast} name {SS FF} {
  set spef $::env(DCMP_HANDOFF_SPEF_DIR)/$name.spef
  if { ![file exists $spef] } {
    utl::error FLW 961 "write_handoff_sdc: no extraction $spef"
  }
  read_spef -corner $corner $spef
}

# CONSTRAINTS
# The mode's SDC is read as sign-off reads it, with the tree built, and
# written back as plain SDC: every port budget then names the register
# clock pin that it counts from, and the clocks are propagated.
set ::clock_tree_built 1
source $::env(DCMP_HANDOFF_SDC)
write_sdc -no_timestamp $::env(DCMP_HANDOFF_SDC_OUT)

# REFERENCE REGISTERS
# Each budget counts from the register nearest the clock's mean latency at
# both corners. Its distance from each corner's mean is logged.
foreach chosen [array names ::clock_arrival::chosen] {
  lassign [split $chosen ,] clock label
  lassign [::clock_arrival::measure $clock] name pins means
  set pin $::clock_arrival::chosen($chosen)
  set latencies [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
  dict for {corner mean} $means {
    set off [expr { ([dict get $latencies $corner] - $mean) * 1e12 }]
    utl::info FLW 962 "$clock budgets count from $label, [format %+.2f $off] ps from the mean latency at $corner"
  }
}
