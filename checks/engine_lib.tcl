set side $::env(ENGINE_SIDE)                ;# flat or view
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set netlists $::env(FLAT_NETLISTS)
set groups $::env(ENGINE_GROUPS)            ;# port prefix and its clock, ...
set figures_file $::env(ENGINE_FIGURES)

file mkdir [file dirname $figures_file]
file delete $figures_file
set figures [open $figures_file.part w]
proc record {args} {
  puts $::figures $args
}
proc stop {text} {
  puts "Error: $text"
  exit 1
}
proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}
record session $side $corner

# LIBRARIES
suppress_msg 1212
set libraries [expr {$side eq "flat" ? $::env(FLAT_LIBS) : $::env(ENGINE_VIEW)}]
foreach lib $libraries {
  if {![file readable $lib]} {
    stop "Liberty file $lib is missing"
  }
  read_liberty $lib
}

# FLAT DESIGN
# Linked and annotated as check-flat-timing does, each partition copy with
# its own netlist and parasitics.
if {$side eq "flat"} {
  dict for {level netlist} $netlists {
    if {![file readable $netlist]} {
      stop "netlist of $level ($netlist) is missing"
    }
    read_verilog $netlist
  }
  if {![link_design -no_black_boxes $top]} {
    stop "the netlists do not link under $top"
  }
  set parasitics $::env(FLAT_SPEF)
  dict for {level netlist} $netlists {
    if {![dict exists $parasitics $level] || ![file readable [dict get $parasitics $level]]} {
      stop "no parasitics for $level"
    }
  }
  read_spef [dict get $parasitics $top]
  foreach inst [get_cells *] {
    set module [get_property $inst ref_name]
    if {$module ne $top && [dict exists $parasitics $module]} {
      read_spef -path [get_full_name $inst] [dict get $parasitics $module]
    }
  }
  foreach port [get_ports *] {
    record port [get_full_name $port] [get_property $port direction]
  }
}

# VIEW
# The engine's view is placed alone in a wrapper with the top's own ports.
# The top's netlist is read line by line for them, since a regular
# expression over the whole file takes minutes.
if {$side eq "view"} {
  set top_netlist [dict get $netlists $top]
  if {![file readable $top_netlist]} {
    stop "netlist $top_netlist is missing"
  }
  set stream [open $top_netlist]
  set declarations {}
  set inside 0
  foreach line [split [read $stream] "\n"] {
    if {[string match "module $top (*" $line]} {
      set inside 1
    } elseif {$inside && [string match "endmodule*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+);} $line -> direction range name]} {
      lappend declarations $direction $range $name
    }
  }
  close $stream
  if {![llength $declarations]} {
    stop "no port declarations of module $top in $top_netlist"
  }

  set names {}
  set lines {}
  foreach {direction range name} $declarations {
    lappend names $name
    lappend lines "  $direction $range$name;"
  }
  set connections [lmap name $names {string cat . $name ( $name )}]
  set wrapper [file dirname $figures_file]/${top}_view_$corner.v
  set stream [open $wrapper w]
  puts $stream "module ${top}_view ([join $names {, }]);"
  puts $stream [join $lines "\n"]
  puts $stream "  $top u_view ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  if {![link_design ${top}_view]} {
    stop "the wrapper does not link with the view's cell $top"
  }

  # write_timing_model lists the supply ports as plain inputs without arcs,
  # and the netlist has no such ports, so they are left out of the comparison.
  foreach port [get_lib_pins */$top/*] {
    if {![$port is_bus] && [get_name $port] ni {VDD VSS}} {
      record port [get_name $port] [get_property $port direction]
    }
  }
}

# CONDITIONS
# The view was written with ideal inputs, no external load, no derate and no
# clock uncertainty, in functional mode, and both sides are timed so.
# A partition has clk only.
create_clock -name clk -period 1000 [get_ports clk]
if {[llength [get_ports -quiet pclk]]} {
  create_clock -name pclk -period 10000 [get_ports pclk]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set transition $::env(ENGINE_TRANSITION_PS)
set load $::env(ENGINE_LOAD_FF)
set_input_transition $transition [all_inputs]
set_load $load [all_outputs]
record conditions $transition $load

# CLOCK TREE
# The least and the greatest latency of each clock at its registers: on the
# flat side the registers' own arrivals, on the view side the view's clock
# tree path arcs, which the timer takes as the internal latency of its cell.
source flow/scripts/clock_latency.tcl
if {[catch {clock_latencies} latencies]} {
  stop $latencies
}
dict for {clock edges} $latencies {
  dict for {edge bounds} $edges {
    lassign $bounds least greatest
    record figure tree $clock latency_min $clock $edge $least
    record figure tree $clock latency_max $clock $edge $greatest
  }
}

# CLOCK TO OUTPUT
# The latest arrival at each output after the launching clock edge, at the
# load above, taken before any input has an arrival of its own. A vertex
# holds no arrival until the timer has searched the design.
sta::find_requireds
set inputs {}
set outputs {}
dict for {prefix clock} $groups {
  foreach port [get_ports $prefix*] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      lappend inputs $prefix $name $clock
      continue
    }
    lappend outputs $prefix $name $clock
    set vertex [lindex [[sta::get_port_pin_warn pin $name] vertices] 0]
    foreach rf {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $rf max]
      if {$path ne "NULL" && [regexp {^\S+ \S+ [v^]max (\S+) \^} [$path tag] -> launch_clock]} {
        record figure $prefix $name output $launch_clock $rf [ps [$path arrival]]
      }
    }
  }
}

# SETUP AND HOLD
# As write_timing_model takes them: arrival from the launching edge, less
# the capture clock's latency, plus the register's own setup or hold time
# (hold with the signs turned), the worst over each capture clock.
foreach {prefix name clock} $inputs {
  set_input_delay 0 -clock $clock [get_ports $name]
  foreach rf {rise fall} {
    set worst {}
    foreach end [find_timing_paths -${rf}_from [get_ports $name] -path_delay min_max -group_path_count 1 \
                   -endpoint_path_count 1] {
      if {![$end is_check]} {
        continue
      }
      set arrival [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
      if {[$end min_max] eq "max"} {
        set check setup
        set value [expr {$arrival - [$end target_clk_delay] + [$end margin]}]
      } else {
        set check hold
        set value [expr {[$end target_clk_delay] - $arrival + [$end margin]}]
      }
      set key [list $check [get_name [$end target_clk]]]
      if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
        dict set worst $key $value
      }
    }
    dict for {key value} $worst {
      record figure $prefix $name {*}$key $rf [ps $value]
    }
  }
}

# INPUT TO OUTPUT
# The APB read data passes from the address to the outputs without a
# register. Output delays are set only now, so that no output took the place
# of a register among the worst paths above.
foreach {prefix name clock} $outputs {
  set_output_delay 0 -clock $clock [get_ports $name]
}
set output_ports [get_ports [lmap {prefix name clock} $outputs {set name}]]
foreach {prefix name clock} $inputs {
  foreach rf {rise fall} {
    foreach end [find_timing_paths -from [get_ports $name] -${rf}_to $output_ports -path_delay max \
                   -group_path_count 1000 -endpoint_path_count 1] {
      if {![$end is_output_delay]} {
        continue
      }
      set arrival [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
      record figure $prefix $name to:[get_full_name [$end pin]] - $rf [ps $arrival]
    }
  }
}

record done
close $figures
file rename $figures_file.part $figures_file
exit 0
