set block [ord::get_db_block]

# ROW AREA
# Rows are cut around macros by their halos, so their sum is the core less
# the macros and halos, the base of the utilization figure.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]] }]
}

# CELL AREA
set cell_area 0.0
set macro_area 0.0
set counts [dict create cells 0 taps 0 flops 0 slvt 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    dict incr counts macros
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  set name [$master getName]
  if { [string match TAPCELL* $name] } {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if { [regexp {^(DFF|SDF|ASYNC)} $name] } {
    dict incr counts flops
  }
  if { [string match *_ASAP7_75t_SL $name] } {
    dict incr counts slvt
  }
}

# SUMMARY
set die [$block getDieArea]
utl::info FLW 931 [format "area: die %.3f x %.3f um, rows %.1f um2, macros %d (%.1f um2)" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] $row_area \
  [dict get $counts macros] $macro_area]
utl::info FLW 932 [format "area: %d cells (%d flops, %d SLVT = %.1f%%), %d taps, cell area %.1f um2" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts slvt] \
  [expr { 100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells]) }] \
  [dict get $counts taps] $cell_area]
utl::info FLW 933 [format "area: row utilization %.1f%%" [expr { 100.0 * $cell_area / $row_area }]]
