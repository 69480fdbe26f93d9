# LINK ERRORS
# A module that is missing from the netlists, as each timer words it
set flat_missing_module_patterns {
    {module (\S+) not found}
    {(\S+) is neither a module nor a library cell}
}

# PARASITICS
# A name in a parasitics file that the netlist lacks: OpenSTA's warnings 1648 to 1652, and the
# router's [WARNING STA-16..] for the same
set flat_stranger_pattern {^(Warning 16(48|50|51|52):|\[WARNING STA-16\d\d\])}
