set level $::env(INSERTION_LEVEL)
set corner $::env(INSERTION_CORNER)
set clock_name $::env(INSERTION_CLOCK)

# INPUTS
# One corner's libraries only, so that every delay is that corner's.
foreach file [concat $::env(INSERTION_LIBS) $::env(INSERTION_DB) $::env(INSERTION_SDC) $::env(INSERTION_SPEF)] {
  if { ![file exists $file] } {
    error "$level $corner: $file does not exist"
  }
}
foreach library $::env(INSERTION_LIBS) {
  read_liberty $library
}
read_db $::env(INSERTION_DB)
if { [[ord::get_db_block] getName] ne $level } {
  error "$level $corner: $::env(INSERTION_DB) holds [[ord::get_db_block] getName]"
}
set ::clock_tree_built 1
read_sdc $::env(INSERTION_SDC)
read_spef $::env(INSERTION_SPEF)

# REGISTERS
# Each register's arrival is midway between its early and late arrival at
# the active edge, as the sign-off port budgets count it. Macros and
# partitions are left out.
source /opt/signoff/sdc.tcl
set clock [sta::find_clock $clock_name]
if { $clock eq "NULL" || ![$clock is_propagated] } {
  error "$level $corner: clock $clock_name is missing or not propagated"
}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if { ![dict exists $latencies $clock_name] } {
  error "$level $corner: clock $clock_name reaches no register"
}
set times {}
dict for {pin corners} [dict get $latencies $clock_name] {
  dict for {scene seconds} $corners {
    lappend times [sta::time_sta_ui $seconds]
  }
}
set out [open $::env(INSERTION_OUT).part w]
puts $out [format "%s\t%s\tregisters\t%s\t%s\t%d\t%.2f\t%.2f\t%.2f" $level $corner $clock_name $clock_name \
  [llength $times] [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

# PARTITION CLOCK PINS
# At the top, the arrival at each partition's clock pin, which the
# partition's own insertion delay extends to its registers.
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [$master getName] ni $::env(INSERTION_PARTITIONS) } {
    continue
  }
  set pin [sta::find_pin [$inst getName]/$clock_name]
  if { $pin eq "NULL" } {
    error "$level $corner: [$inst getName] has no pin $clock_name"
  }
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if { ![dict exists $arrival $clock_name] } {
    error "$level $corner: clock $clock_name does not reach [$inst getName]/$clock_name"
  }
  set time [sta::time_sta_ui [lindex [dict get $arrival $clock_name] 1]]
  puts $out [format "%s\t%s\tpin\t%s\t%s\t1\t%.2f\t%.2f\t%.2f" $level $corner [$inst getName] \
    [$master getName] $time $time $time]
}
close $out
file rename -force $::env(INSERTION_OUT).part $::env(INSERTION_OUT)
