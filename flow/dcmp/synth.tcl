# Slang gives every black-box instance the module's parameters, which no
# netlist reader of the flow accepts. The compressors keep their default
# DICT_ENTRIES, so the parameter is dropped from the instances.
setparam -unset DICT_ENTRIES t:dcmp_compressor
