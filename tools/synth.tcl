set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(THREADS)

# LIBRARIES
# Standard cells first, since the first file sets the time unit, then the macros.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)

# SOURCES
set rtl_options [list -top $top]
foreach module $env(SYNTH_BLACKBOX) {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$env(SYNTH_FILES)

# REGISTERS
# Registers keep their names and polarity, and none is merged or dropped for being
# constant from reset, so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# SYNTHESIS
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

write_netlist $out/synth.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
