# Map the register arrays to flip-flops before synthesis proper. Otherwise
# memory_dff folds each read address register into its array, memory_map
# later rebuilds it as an unnamed copy, and the RTL comparison at sign-off
# cannot pair the copies. The Tcl proc command hides the Yosys one.
yosys proc
memory_collect
memory_map
