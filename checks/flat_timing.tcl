set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set netlists $::env(FLAT_NETLISTS)       ;# level netlist ...
set parasitics $::env(FLAT_SPEF)         ;# level spef ..., empty for an estimate
set sdc_file $::env(FLAT_SDC)
set margin $::env(FLAT_MARGIN_PS)        ;# ps, on paths into and out of the compressors
set out_dir $::env(FLAT_SESSION_OUT)

file mkdir $out_dir
set results [open $out_dir/results.tcl w]
proc result {args} {
  puts $::results $args
  flush $::results
}
proc stop {text} {
  result error $text
  puts "Error: $text"
  exit 1
}
proc ps {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}
result session $mode $corner
result sources {*}$::env(FLAT_SOURCES)

# LIBRARIES
# In shift mode the clock gates are held open, and the condition on their
# falling-only clock arc then disables the default arc, so no rising edge
# passes and every register behind a gate is left unclocked. The kit's files
# are read from copies without that condition, as the sign-off command does.
suppress_msg 1212
if {![llength $::env(FLAT_LIBS)]} {
  stop "no Liberty files for the $corner corner"
}
set gate_condition {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
foreach lib $::env(FLAT_LIBS) {
  if {![file readable $lib]} {
    stop "Liberty file $lib is missing"
  }
  if {[file extension $lib] eq ".lib"} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {[regsub -all $gate_condition $text {\1} text]} {
      set lib $out_dir/[file tail $lib]
      set stream [open $lib w]
      puts -nonewline $stream $text
      close $stream
    }
  }
  read_liberty $lib
}

# NETLISTS
# Every module must be defined once, and each partition module by its own
# level's netlist, or the order of reading would pick the definition.
set defined {}
dict for {level netlist} $netlists {
  if {![file readable $netlist]} {
    stop "netlist of $level ($netlist) is missing"
  }
  set stream [open $netlist]
  set modules [regexp -all -inline -line {^\s*module\s+(\S+?)\s*[(;]} [read $stream]]
  close $stream
  foreach {match module} $modules {
    if {[dict exists $defined $module]} {
      stop "module $module is defined in [dict get $defined $module] and $netlist"
    }
    dict set defined $module $netlist
  }
  if {![dict exists $defined $level]} {
    stop "$netlist does not define module $level"
  }
  result netlist $level $netlist
  read_verilog $netlist
}
if {![link_design -no_black_boxes $top]} {
  stop "the netlists do not link under $top"
}

# PARTITION COPIES
# Fillers, taps and decaps have no Liberty view and must have been left out of
# the netlists.
set partitions {}
set leaves 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    set module [get_property $inst ref_name]
    if {[dict exists $netlists $module] && $module ne $top} {
      dict lappend partitions $module [get_full_name $inst]
    }
    continue
  }
  if {[get_property $inst liberty_cell] eq ""} {
    stop "[get_full_name $inst] ([get_property $inst ref_name]) has no Liberty view"
  }
  incr leaves
}
dict for {level netlist} $netlists {
  if {$level ne $top && ![dict exists $partitions $level]} {
    stop "$top has no instance of $level"
  }
}
result cells $leaves
dict for {level instances} $partitions {
  result instances $level $instances
}

# PARASITICS
# The top's own file goes first, because a partition's port nets join the
# network of the top net that its file has already made. The timer's path
# divider stays as it is, since the reader still finds a flattened name that
# holds a slash.
proc read_parasitics {file path} {
  if {![file readable $file]} {
    stop "parasitics $file are missing"
  }
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}

if {[dict size $parasitics]} {
  dict for {level netlist} $netlists {
    if {![dict exists $parasitics $level]} {
      stop "no parasitics are given for $level"
    }
  }
  read_parasitics [dict get $parasitics $top] ""
  result parasitics $top [dict get $parasitics $top]
  dict for {level instances} $partitions {
    foreach inst $instances {
      read_parasitics [dict get $parasitics $level] $inst
    }
    result parasitics $level [dict get $parasitics $level]
  }

  # ANNOTATION
  # Unused input ports and the outputs of clock tree dummy loads are listed as
  # unannotated drivers although nothing loads them, so only drivers with
  # loads count.
  report_parasitic_annotation -report_unannotated > $out_dir/annotation.txt
  set stream [open $out_dir/annotation.txt]
  set lines [split [read $stream] "\n"]
  close $stream
  set section ""
  set missing {}
  set partial {}
  set unloaded 0
  foreach line $lines {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
      set section [expr {$partly eq "" ? "whole" : "partial"}]
      continue
    }
    if {$section eq "partial" && [regexp {^ (\S.*)$} $line -> name]} {
      lappend partial $name
      continue
    }
    if {$section ne "whole" || ![regexp {^\s+(\S.*)$} $line -> name]} {
      continue
    }
    set pin [sta::get_port_pin_warn pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      lappend missing $name
      continue
    }
    set net [$pin net]
    if {$net eq "NULL" && [$pin term] ne "NULL"} {
      set net [[$pin term] net]
    }
    if {$net eq "NULL" || ![llength [sta::net_load_pins $net]]} {
      incr unloaded
    } else {
      lappend missing $name
    }
  }
  if {$section eq ""} {
    stop "no annotation count in $out_dir/annotation.txt"
  }
  result annotation [llength $missing] [llength $partial] $unloaded
  if {[llength $missing]} {
    stop "[llength $missing] drivers have no parasitics, [lindex $missing 0] among them (see annotation.txt)"
  }
  if {[llength $partial]} {
    stop "[llength $partial] drivers have parasitics for part of their net only,\
      [lindex $partial 0] among them (see annotation.txt)"
  }
} else {
  result parasitics none
}

# CONSTRAINTS
# Clocks propagate only through a built tree. A placed estimate keeps them
# ideal, as the flow does before the tree.
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
if {[catch {source $sdc_file} message]} {
  stop "$sdc_file: $message"
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The top's constraints cannot see the SRAMs inside the compressors, so the
# compressor's own 10% derate of their typical view is repeated here. An empty
# cell list would derate the whole design instead.
set srams [get_lib_cells -quiet */fakeram_256x128]
if {![llength $srams]} {
  stop "no Liberty cell fakeram_256x128 to derate"
}
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late 1.10 $srams
result clocks $::env(FLAT_CLOCKS)

# TIMED ENDPOINTS
# Every endpoint must be timed, or its slack would be missing from the figures
# below. The timer also lists an endpoint whose only path is bounded by
# set_max_delay (a reset pin in shift mode), which is timed all the same.
check_setup -verbose -unconstrained_endpoints -no_clock > $out_dir/check_setup.txt
set stream [open $out_dir/check_setup.txt]
set lines [split [read $stream] "\n"]
close $stream
set kind ""
set loose {}
foreach line $lines {
  if {[regexp {There (?:are|is) \d+ (unconstrained endpoint|unclocked register)} $line -> kind]} {
    continue
  }
  if {$kind eq "" || ![regexp {^\s+(\S.*)$} $line -> name]} {
    continue
  }
  set pin [sta::get_port_pin_warn pin $name]
  if {$kind eq "unconstrained endpoint" && $pin ne "NULL" && $pin ne ""
      && [llength [find_timing_paths -to $pin -path_delay max]]} {
    continue
  }
  lappend loose "$name ($kind)"
}
if {[llength $loose]} {
  stop "[llength $loose] endpoints or register clock pins are not timed, [lindex $loose 0] among them"
}

# WHOLE DESIGN
set paths_file $out_dir/paths.txt
set stream [open $paths_file w]
puts $stream "WORST IN THE DESIGN"
close $stream
foreach {check side} {setup max hold min} {
  result slack $check [ps [sta::worst_slack_cmd $side]] [ps [sta::total_negative_slack_cmd $side]]
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout input_pin} \
    -digits 1 >> $paths_file
}

# TRANSITIONS
# A partition's views carry no transition limit at its pins, so the
# transition that the top drives into a partition is judged only here, at
# the first cells inside it.
result transition [sta::max_slew_violation_count] [format %.4f [sta::max_slew_check_slack]]
report_check_types -max_slew -violators -digits 1 > $out_dir/transitions.txt

# PARTITION BOUNDARIES
# Worst setup and hold path between registers through the data pins of each
# partition copy, into it and out of it, and the endpoints under the margin,
# counted up to 1,000. Paths from and to the top's ports are left to the
# whole-design figures, because their budgets count from a mean clock arrival
# that the flat view takes over the registers of every level. They are dropped
# from the search results, since a search from every register is slow.
dict for {level instances} $partitions {
  foreach inst $instances {
    foreach direction {input output} {
      set pins {}
      foreach pin [get_pins $inst/* -filter "direction == $direction"] {
        if {![sta::is_clock_src $pin] && ![sta::is_clock $pin]} {
          lappend pins $pin
        }
      }
      set way [expr {$direction eq "input" ? "startpoint" : "endpoint"}]
      foreach {check side} {setup max hold min} {
        set found {}
        foreach path [find_timing_paths -through $pins -path_delay $side -sort_by_slack \
                        -group_path_count 1000 -endpoint_path_count 1] {
          if {![[get_property $path $way] is_top_level_port]} {
            lappend found $path
          }
        }
        if {![llength $found]} {
          result boundary $level $inst $direction $check none
          continue
        }
        set worst [lindex $found 0]
        set start [get_property $worst startpoint]
        set end [get_property $worst endpoint]
        result boundary $level $inst $direction $check [ps [$worst slack]] [get_full_name $start] [get_full_name $end]

        set under 0
        foreach path $found {
          if {[ps [$path slack]] >= $margin} {
            break
          }
          incr under
        }
        result under $level $inst $direction $check $under

        set stream [open $paths_file a]
        puts $stream "\n[string toupper $check] [expr {$direction eq "input" ? "INTO" : "OUT OF"}] $inst"
        close $stream
        report_checks -from $start -to $end -path_delay $side -format full_clock_expanded \
          -fields {slew cap fanout input_pin} -digits 1 >> $paths_file
      }
    }
  }
}
result done
close $results
exit 0
