# Placement of spf: global placement, spare cells, scan chains, repair, legalization
source [file join [file dirname [info script]] setup.tcl]

read_db [file join $build 1_floorplan.odb]
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Every port gets a buffer of its own, which sign-off asks for.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# First placement, which the spare groups and the scan chains follow
set density 0.62
global_placement -density $density

# Pending filter
# The filter's 3,072 flops and the 128-way selects of its lookup ports sit
# south-east of the pending cluster. The selects are AND-OR trees of three to
# eight inputs a cell, and where they packed, the global route overflowed
# and the router was left with pin-access violations on M2. Two free sites on
# either side of every select cell give their pins room. The flops and their
# output inverters stay unpadded: a free site on every filter cell instead
# left 97 tracks of overflow, and one on the flops as well 419.
set filter_cells {}
foreach cell [get_cells u_pending_table.u_filter.*] {
    if {![regexp {^(SDF|INV|ICG|DFF)} [get_property [get_property $cell liberty_cell] name]]} {
        lappend filter_cells $cell
    }
}
set_placement_padding -left 2 -right 2 -instances $filter_cells
puts "PLACE padding on [llength $filter_cells] select cells of the pending filter"

# Timing-driven placement at the slow corner
global_placement -timing_driven -density $density

# Scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

# Repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
estimate_parasitics -placement

# Reports
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > [file join $build 2_place_setup.rpt]
report_checks -path_delay min -group_path_count 5 > [file join $build 2_place_hold.rpt]
puts "PLACE setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"

# Checks
source [file join [file dirname [info script]] place_checks.tcl]
set faults [placement_faults [file join $build 2_place_check_setup.rpt]]

write_db [file join $build 2_place.odb]
write_def [file join $build 2_place.def]
write_verilog [file join $build 2_place.v]

if {$faults} {
    puts "CHECK FAIL: $faults faults at placement"
    exit 1
}
puts "CHECK PASS: placement"
