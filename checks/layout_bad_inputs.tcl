set kind $::env(BAD_KIND)
set db [odb::dbDatabase_create]
odb::read_db $db $::env(BAD_SOURCE)
set block [[$db getChip] getBlock]
set units [$block getDbUnitsPerMicron]

switch $kind {
  rows {
    # Every second row removed, so the row area halves
    set index 0
    foreach row [$block getRows] {
      if { [incr index] % 2 } {
        odb::dbRow_destroy $row
      }
    }
  }
  slvt {
    # Every logic cell that has an SLVT twin of the same footprint swapped to it
    set swapped 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem vt] } {
        continue
      }
      set twin [$db findMaster ${stem}SL]
      if { $twin ne "NULL" && [$twin getWidth] == [$master getWidth] && [$inst swapMaster $twin] } {
        incr swapped
      }
    }
    puts "swapped $swapped cells to SLVT"
  }
  channel {
    # The last compressor moved 6 um east, which widens the channel west of it
    set inst [$block findInst u_compressor_3]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr { $x + 6 * $units }] $y
  }
  outline {
    # A shorter outline that keeps the north edge and every pin, as revision B should
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [expr { [$die yMin] + 6 * $units }] [$die xMax] [$die yMax]]
  }
  pin {
    # The same shorter outline with one north pin moved two tracks east and one pin removed
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [expr { [$die yMin] + 6 * $units }] [$die xMax] [$die yMax]]
    set pin [lindex [[$block findBTerm deal_valid] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set shift [expr { 2 * [$layer getPitch] }]
    set rect [odb::new_Rect [expr { [$box xMin] + $shift }] [$box yMin] [expr { [$box xMax] + $shift }] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    odb::dbBPin_destroy [lindex [[$block findBTerm deal_last] getBPins] 0]
  }
  default {
    error "no bad input of kind $kind"
  }
}
odb::write_db $db $::env(BAD_OUTPUT)
puts "$kind: $::env(BAD_OUTPUT)"
