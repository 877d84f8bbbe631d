# Hand-off views of a routed level: its Liberty view at one corner, and for
# the engine also its abstract. Each corner is written in a session of its
# own, from the level's final database and parasitics and its functional
# constraints without a driving cell. The engine's partitions come in as
# their own Liberty views of the corner.
source $::env(SCRIPTS_DIR)/util.tcl

# DESIGN
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# CONSTRAINTS
# write_timing_model adds the SDC's input driving cell to every arc, the
# clock's included, and set_drive 0 does not take a driving cell back, so
# the SDC is read with set_driving_cell ignored. The drivers outside the
# level are timed by the level above.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source $::env(DCMP_VIEW_SDC)
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell
set_drive 0 [all_inputs]
set_load 0 [all_outputs]

# PARASITICS
# Read after the output loads are cleared. The timer keeps a net's reduced
# parasitics with the load that it first timed them with, so the SDC's
# load would otherwise stay in each output's arrival, and the output arc's
# table would add the load once more.
read_spef $::env(RESULTS_DIR)/6_final.spef

# VIEWS
# One corner is loaded per session, since a session with several writes the
# slow clock-to-output into the fast view as well.
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 952 "write_handoff_views: one corner per session, got {$corner}"
}
set name $::env(DESIGN_NAME)
file mkdir $::env(DCMP_VIEW_DIR)
set view_file $::env(DCMP_VIEW_DIR)/${name}_$corner.lib
write_timing_model -scene $corner -library_name ${name}_$corner $view_file

# CLOCK TREE PATHS
# write_timing_model ends each clock's tree path at the partitions' clock
# pins and leaves out the partitions' own trees, which their views carry as
# clock tree path arcs: on the engine at SS it gave clk 187 to 219 ps, where
# the registers are reached at about 456 to 578 ps. The arcs of each clock
# are set again to the least and the greatest latency at its registers, the
# internal latency of hardened blocks included, without derate as the
# view's other arcs.
source $::env(DCMP_SCRIPTS)/clock_latency.tcl

proc set_clock_tree_arcs {file figures} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  dict for {clock edges} $figures {
    if { ![dict exists $edges rise] || ![dict exists $edges fall] } {
      utl::error FLW 955 "write_handoff_views: clock $clock lacks a rise or a fall latency"
    }
    set start [string first "pin(\"$clock\") \{" $text]
    if { $start < 0 } {
      utl::error FLW 956 "write_handoff_views: the view has no pin $clock"
    }
    set end [string first "\n    \}" $text $start]
    set segment [string range $text $start $end]
    foreach {kind index} {min 0 max 1} {
      set rise [lindex [dict get $edges rise] $index]
      set fall [lindex [dict get $edges fall] $index]
      set pattern [format {(timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")([^"]*)("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")([^"]*)(")} $kind]
      if { ![regexp $pattern $segment -> head old_rise middle old_fall tail] } {
        utl::error FLW 957 "write_handoff_views: pin $clock has no $kind clock tree path arc"
      }
      set segment [regsub $pattern $segment "\\1$rise\\3$fall\\5"]
      utl::info FLW 958 "$clock $kind clock tree path: rise $old_rise -> $rise, fall $old_fall -> $fall ps"
    }
    set text [string replace $text $start $end $segment]
  }
  set stream [open $file w]
  puts -nonewline $stream $text
  close $stream
}

unset_timing_derate
set_clock_tree_arcs $view_file [clock_latencies]

# ENGINE ABSTRACT
# Written in one session only. The pin edges are opened as in the
# partitions' abstracts, the outline gets an ORIGIN at the die's lower-left
# corner (revision B's die starts above the origin), and jogs of a pin's own
# net beside the pin are closed, so that the chip's router draws no other net
# over them.
if { [env_var_exists_and_non_empty DCMP_ENGINE_ABSTRACT] } {
  # The M9 straps run 9 nm past the die's north and south edges, and
  # abstract_outline.py takes no pin shape outside the die, so the supply
  # pins are cut back to the die in this session. The database is not saved.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach net {VDD VSS} {
    foreach pin [[$block findBTerm $net] getBPins] {
      foreach box [$pin getBoxes] {
        set inside [list [expr { max([$box xMin], [$die xMin]) }] [expr { max([$box yMin], [$die yMin]) }] \
          [expr { min([$box xMax], [$die xMax]) }] [expr { min([$box yMax], [$die yMax]) }]]
        if { $inside ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
          odb::dbBox_create $pin [$box getTechLayer] {*}$inside
          odb::dbBox_destroy $box
        }
      }
    }
  }

  set abstract $::env(DCMP_ENGINE_ABSTRACT)
  write_abstract_lef -bloat_occupied_layers $abstract.blanket
  exec python3 $::env(DCMP_SCRIPTS)/abstract_pins.py --lef $abstract.blanket --def $::env(RESULTS_DIR)/6_final.def \
    --tech-lef $::env(TECH_LEF) --out $abstract.pins >@ stdout
  exec python3 $::env(DCMP_SCRIPTS)/abstract_outline.py --lef $abstract.pins --def $::env(RESULTS_DIR)/6_final.def \
    --out $abstract.outline >@ stdout
  exec python3 $::env(DCMP_SCRIPTS)/abstract_windows.py --lef $abstract.outline --def $::env(RESULTS_DIR)/6_final.def \
    --tech-lef $::env(TECH_LEF) --out $abstract >@ stdout
}
