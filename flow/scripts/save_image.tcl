source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(DCMP_IMAGE_STAGE)
load_design $stage.odb $stage.sdc

# Cells, macros, blockages and pins, without the supply grid. Cells of the
# eight largest units (first level of hierarchy) are coloured.
proc draw_placement { } {
  set units {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![$inst isBlock] && [regexp {^([^/]+)/} [$inst getName] -> unit] } {
      dict lappend units $unit [$inst getName]
    }
  }
  set sizes [lmap {unit names} $units { list $unit [llength $names] }]
  set group 0
  foreach entry [lrange [lsort -integer -decreasing -index 1 $sizes] 0 7] {
    lassign $entry unit size
    utl::info FLW 981 "save_image: $unit ($size cells) in highlight group $group"
    foreach name [dict get $units $unit] {
      gui::highlight_inst $name $group
    }
    incr group
  }

  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1600 $::env(DCMP_IMAGE)
}

gui::show draw_placement false
