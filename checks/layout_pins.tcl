# PIN LISTS
# One line a pin shape: port, edge, layer, and the shape's centre and size in
# um, measured east and south from the north-west corner of the die. Supply
# pins are left out.
foreach {name file list} $::env(PINS_CASES) {
  if { ![file exists $file] } {
    puts "$name: $file does not exist"
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set units [expr { double([$block getDbUnitsPerMicron]) }]
  set die [$block getDieArea]

  set rows {}
  foreach port [$block getBTerms] {
    if { [$port getSigType] in {POWER GROUND} } {
      continue
    }
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set edges {}
        if { [$box yMax] == [$die yMax] } { lappend edges north }
        if { [$box xMax] == [$die xMax] } { lappend edges east }
        if { [$box yMin] == [$die yMin] } { lappend edges south }
        if { [$box xMin] == [$die xMin] } { lappend edges west }
        if { ![llength $edges] } {
          set edges inside
        }
        lappend rows [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$port getName] [join $edges +] \
          [[$box getTechLayer] getName] \
          [expr { (([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $units }] \
          [expr { ([$die yMax] - ([$box yMin] + [$box yMax]) / 2.0) / $units }] \
          [expr { [$box getDX] / $units }] [expr { [$box getDY] / $units }]]
      }
    }
  }

  set out [open $list w]
  puts $out [format "# %s %s, die %.3f x %.3f um" [$block getName] $file \
    [expr { [$die dx] / $units }] [expr { [$die dy] / $units }]]
  puts $out [join [lsort -dictionary $rows] "\n"]
  close $out
  puts "$name: [llength $rows] pin shapes of [$block getName] in $list"
  odb::dbDatabase_destroy $db
}
