# gatesyn: spf at the slow corner, scan-ready flops, registers kept by name
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Libraries
# Standard cells come first, as the first library sets the units, and the
# register-file macros last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)

# DFFHQx4 has no scan twin, and the scan flops and clock gates are placed by
# the flow and the RTL alone. The weakest drives are barred as in the kit's flow.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers
# Every register keeps its name and polarity, so that equivalence and the
# RTL comparison can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Module prefixes stay in the flat names, so that cells can be counted by unit.
set_keep_hierarchy -all

# Design
read_rtl -top $::env(SYNTH_TOP) -parameter TRACKER_DEPTH=$::env(TRACKER_DEPTH) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort medium -stages [file join $out_dir stages]

# Results
report_results > [file join $out_dir results.txt]
report_cell_usage -flat > [file join $out_dir cell_usage.txt]
report_checks -path_count 20 > [file join $out_dir checks.txt]
report_estimate -path_count 4 > [file join $out_dir estimate.txt]
report_self_check > [file join $out_dir self_check.txt]
write_register_record -flat [file join $out_dir registers.tsv]
write_netlist -flat -paths [file join $out_dir $::env(SYNTH_TOP).v]
