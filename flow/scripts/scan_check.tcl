set block [ord::get_db_block]

# Loads reached from a net, looking through buffers that repair inserted.
proc scan_loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^SDFH} $master] && [[$iterm getMTerm] getName] == "SI" } {
      lappend found $inst
    } elseif { [regexp {^BUF} $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc reaches_port { net port } {
  if { [lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL"
             && [reaches_port [$output getNet] $port] } {
          return 1
        }
      }
    }
  }
  return 0
}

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
