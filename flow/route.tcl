# Detailed route of spf on the guides of the global route
source [file join [file dirname [info script]] setup.tcl]

read_db [file join $build 4_groute.odb]
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Fillers of each threshold voltage, so that every implant stays continuous
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# Detailed route
detailed_route -output_drc [file join $build 4_route_drc.rpt] -droute_end_iter 64 -verbose 1
check_antennas -report_file [file join $build 4_route_antenna.rpt]

write_db [file join $build 4_route.odb]
write_def [file join $build 4_route.def]
