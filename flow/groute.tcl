# Global route of spf, and repair on its wires
source [file join [file dirname [info script]] setup.tcl]

read_db [file join $build 3_cts.odb]
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Global route
# M2 carries the cells' pin access and loses a quarter of its tracks for
# it. The reserved M7 bands are obstructions of the floorplan.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3-M7 0.2
global_route -congestion_report_file [file join $build 4_groute_congestion.rpt] -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_corners GRT

# Repair on global-route wires
repair_design
repair_timing -setup -setup_margin 10
# Extraction after routing takes 10 to 15 ps off the fast corner's hold.
repair_timing -hold -hold_margin 25
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file [file join $build 4_groute_repair_congestion.rpt]
estimate_parasitics -global_routing
report_corners REPAIR
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} > [file join $build 4_groute_setup.rpt]
report_checks -path_delay min -corner fast -group_path_count 10 > [file join $build 4_groute_hold.rpt]

write_db [file join $build 4_groute.odb]
write_def [file join $build 4_groute.def]
