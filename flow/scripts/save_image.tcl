source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Cells, macros, blockages and pins, without the supply grid. Cells are
# coloured by their first level of hierarchy, eight groups at most.
proc draw_placement { } {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [$inst isBlock] || ![regexp {^([^/]+)/} $name -> unit] } {
      continue
    }
    if { ![dict exists $groups $unit] } {
      if { [dict size $groups] == 8 } {
        continue
      }
      dict set groups $unit [dict size $groups]
      utl::info FLW 981 "save_image: $unit in highlight group [dict get $groups $unit]"
    }
    gui::highlight_inst $name [dict get $groups $unit]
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
