# SETTINGS
# SYNTH_TOP            top module
# SYNTH_FILES          RTL files in order
# SYNTH_SDC            constraints
# SYNTH_OUT            output folder
# SYNTH_MACRO_LIBS     macro Liberty
# SYNTH_MACRO_LEFS     macro LEF
# SYNTH_BLACKBOXES     hardened blocks kept
# SYNTH_BLACKBOX_LIBS  their Liberty
# SYNTH_BLACKBOX_LEFS  their LEF
# SYNTH_VT             flavours, default R L SL
# SYNTH_LEAK_PRICE     leaky flavour price, default 0.04
# SYNTH_EFFORT         effort, default medium
# SYNTH_THREADS        threads, default 6

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count [env_or SYNTH_THREADS 6]

# PLATFORM
set vt_list [env_or SYNTH_VT {R L SL}]
source flow/common/platform.tcl

# LIBRARIES
# The cells' Liberty comes first, since the first file sets the units.
read_liberty $lib_files(slow)
foreach lib [concat [env_or SYNTH_BLACKBOX_LIBS {}] [env_or SYNTH_MACRO_LIBS {}]] {
    read_liberty $lib
}
set_dont_use -quiet $dont_use
read_lef -tech $tech_lef
read_lef -library $cell_lefs
foreach lef [concat [env_or SYNTH_MACRO_LEFS {}] [env_or SYNTH_BLACKBOX_LEFS {}]] {
    read_lef -library $lef
}
flow_source $rc_file

# RULES
# Registers stay as the RTL writes them, so that the sign-off register check and the
# equivalence check pair them by name, and each stores its own value, not the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high $tie_high -low $tie_low -per_port
set_layout_estimate -figures [list leak_price [env_or SYNTH_LEAK_PRICE 0.04]]

# RTL
set blackboxes [env_or SYNTH_BLACKBOXES {}]
set options [list -top $top]
foreach box $blackboxes {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

# CONSTRAINTS
# The flow's reading: no mode, so scan_en stays free.
unset -nocomplain ::env(SIGNOFF_MODE)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -effort [env_or SYNTH_EFFORT medium] -stages $out/stages

# RESULTS
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
