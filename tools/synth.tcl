set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# SOURCES
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)

# Every register of the RTL keeps its name and is not merged with an equal or constant twin,
# so that the RTL check and the equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers

# Registers keep the polarity of the RTL, which equivalence needs.
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
# The inner stages guide the equivalence proof and leave the netlist as it is.
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_REPORTS)/stages

report_results > $::env(SYNTH_REPORTS)/synth_results.rpt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/synth_cells.rpt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/synth_paths.rpt
write_netlist -flat $::env(SYNTH_NETLIST)
