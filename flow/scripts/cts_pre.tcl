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

# OUTPUT PORT BUFFERS
# Port buffering runs before the scan chains are stitched, so a chain's last
# flop drives its scan_out port and its own logic from one QN. Every output
# port gets a buffer that drives only the port, placed at the pin; the tree
# builder's legalization then finds it a site.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffered 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { [$port getIoType] != "OUTPUT" || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 1 && [llength [$net getBTerms]] == 1 } {
    set master [[[lindex $iterms 0] getInst] getMaster]
    if { [string match BUF* [$master getName]] } {
      continue
    }
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$port getName] _]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
  set port_net [odb::dbNet_create $block port_net_$name]
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth]) }]
  set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
}
utl::info FLW 966 "cts_pre: $buffered output ports given a buffer of their own"
