# Scan chain walking, shared by scan_check.tcl and the top's re-ordering of
# its chains after the tree (flow/dcmp/cts_post.tcl).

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
