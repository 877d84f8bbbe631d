source $::env(SCRIPTS_DIR)/util.tcl

# DESIGN
# The partitions come in as their own Liberty views of this corner.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# CONSTRAINTS
# write_timing_model adds the SDC's input driving cell to every arc, the
# clock's included, and set_drive 0 does not take a driving cell back, so
# the SDC is read with set_driving_cell ignored. The chip's own drivers are
# timed by the chip.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source $::env(DCMP_ENGINE_SDC)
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
  utl::error FLW 952 "write_engine_views: one corner per session, got {$corner}"
}
write_timing_model -scene $corner -library_name dcmp_$corner $::env(RESULTS_DIR)/dcmp_$corner.lib

# ABSTRACT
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
