# Sourced by the flow before clock_tree_synthesis (PRE_CTS_TCL).

# CLOCK WIRES
# The platform estimates clock wires at the average of all layers
# (51 mohm/um). The tree is routed on M5 and above, so the tree builder and
# the repairs after it estimate it on M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on a macro tree of their own, balanced
# apart from the flops, which clocks them early against the logic that
# reads them. Their clock pins are taken off the clock net here and hung on
# the register tree by cts_post.tcl.
set ::dcmp_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match fakeram_* [[$inst getMaster] getName]] } {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    utl::error FLW 961 "cts_pre: [$inst getName] has no clock net"
  }
  lappend ::dcmp_sram_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 962 "cts_pre: [llength $::dcmp_sram_clocks] SRAM clock pins taken off the tree"
