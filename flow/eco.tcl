# ECO of spf on the routed database: delay buffers for the last hold misses, timed on extracted parasitics
source [file join [file dirname [info script]] setup.tcl]

read_db [file join $build 4_route.odb]
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

extract_for_timing [file join $build 5_eco_routed.spef]
report_corners ROUTED

# Hold endpoints
# The repair of the earlier stages times estimated wires. On extracted ones
# the fast corner loses 10 to 25 ps, most at the register files' inputs,
# whose clock comes late off the leaf that drives their two clock pins. Every
# endpoint under 10 ps of hold slack gets delay buffers in front of it, one
# for each 8 ps that it lacks.
set hold_margin 10.0
set buffer_delay 8.0
set delay_cell BUFx2_ASAP7_75t_R
set fixes {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
        -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    set count [expr {int(ceil(($hold_margin - $slack) / $buffer_delay))}]
    lappend fixes [list [get_full_name $pin] $slack $count]
}
puts "ECO [llength $fixes] endpoints under $hold_margin ps of hold slack at the fast corner"

# Edits
# Unchanged cells are locked, so that legalization moves only the new ones.
remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental
set added 0
foreach fix $fixes {
    lassign $fix pin_name slack count
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $delay_cell \
            -buffer_name eco_hold_$added -net_name eco_hold_$added
        incr added
    }
    puts [format "ECO %s hold %.1f ps, %d buffers" $pin_name $slack $count]
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_route -end_incremental
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
if {$added} {
    detailed_route -output_drc [file join $build 5_eco_drc.rpt] -droute_end_iter 64 -verbose 1
}
puts "ECO $added delay buffers"

write_db [file join $build 5_eco.odb]
