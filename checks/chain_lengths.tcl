set output [lindex $argv 0]
set lengths {}

# CHAIN LISTS
# Arguments after the output are pairs of a chain list and the offset of its
# first chain on the level's scan ports. A line that does not parse, or a
# chain whose flop lines do not add up to its count, stops the run.
foreach {path offset} [lrange $argv 1 end] {
  set file [open $path]
  set chain ""
  set expected 0
  set counted 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^#} $line] || [string trim $line] eq ""} {
      continue
    }
    if {[regexp {^chain ([0-9]+) scan_in\[([0-9]+)\] scan_out\[([0-9]+)\] ([a-z_]+) ([0-9]+)$} $line \
           -> index port_in port_out clock count]} {
      if {$chain ne "" && $counted != $expected} {
        error "chain_lengths: $path: chain $chain lists $counted flops, header says $expected"
      }
      if {$index != $port_in || $index != $port_out} {
        error "chain_lengths: $path: chain $index is not on scan_in\[$index\] and scan_out\[$index\]"
      }
      set chain [expr {$index + $offset}]
      if {[dict exists $lengths $chain]} {
        error "chain_lengths: $path: scan port $chain listed twice"
      }
      set expected $count
      set counted 0
      dict set lengths $chain $count
    } elseif {[regexp {^  \S+$} $line] && $chain ne ""} {
      incr counted
    } else {
      error "chain_lengths: $path: cannot read line '$line'"
    }
  }
  close $file
  if {$chain eq ""} {
    error "chain_lengths: $path: no chain"
  }
  if {$counted != $expected} {
    error "chain_lengths: $path: chain $chain lists $counted flops, header says $expected"
  }
}

set file [open $output w]
foreach chain [lsort -integer [dict keys $lengths]] {
  puts $file "$chain [dict get $lengths $chain]"
}
close $file
