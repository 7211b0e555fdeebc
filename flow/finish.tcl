# Final database of spf: the routed layout written out, then timed on extracted parasitics at both corners
source [file join [file dirname [info script]] setup.tcl]

read_db [file join $build $::env(FINISH_FROM)]
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# The extraction below drops the router's patches, so the layout is written first.
write_db [file join $build final.odb]
write_def [file join $build final.def]
write_verilog [file join $build final.v]

extract_for_timing [file join $build 6_final.spef]
report_corners FINAL
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > [file join $build 5_final_setup.rpt]
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    > [file join $build 5_final_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $build 5_final_electrical.rpt]
