read_db $::env(FLAT_ODB)

# PHYSICAL-ONLY CELLS
# Taps, fillers and decaps have no signal pin and no Liberty view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
