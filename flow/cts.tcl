# Clock tree of spf: trees for clk and pclk, macro clock pins on the register tree, repair at both corners
source [file join [file dirname [info script]] setup.tcl]

read_db [file join $build 2_place.odb]
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Clock wires
# The trees are routed on M4 to M7, mostly M5, whose resistance is well
# under the platform's estimate for clock wires.
set_wire_rc -clock -layer M5

# Tree
# Buffers are LVT, from 4 to 12 times drive. Skew is held to half the
# specification's 80 ps, so that routing and the macro taps fit in the rest.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L -max_skew 40

# Insertion delay that the top balances against
# The top level is balanced against release 1.1's trees (clk 281.7 ps and
# pclk 112.7 ps at SS), and each tree must stay within 15 ps of that. The
# APB registers lie west of the pclk pin, and pclk's root buffer stood at
# their centroid 30 um from it, so the port's own drive carried the long
# wire: the buffer moves beside the pin. The clk tree's insertion moved by
# up to 30 ps from one placement to the next, so it is measured here, where
# the estimate came within 4 ps of the routed figure, and a tree more than
# 8 ps early gets one buffer ahead of its root. The LVT buffers from x2 to
# x6f add 12 to 24 ps there, in no order of size, so each is tried and the
# one that brings the tree nearest 281.7 ps is kept.
proc root_buffer {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] != 1} {
        error "cts: $port drives [llength $loads] pins, not one root buffer"
    }
    return [lindex $loads 0]
}

# Latest arrival of a clock's rising edge at its sinks at SS, without derates
proc insertion {clock} {
    unset_timing_derate
    with_output_to_variable text {report_clock_latency -digits 1 -corner slow -clock $clock}
    set edge ""
    foreach line [split $text \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
            set edge $from
        } elseif {$edge eq "rise" && [regexp {^\s*([-\d.]+)\s+([-\d.]+) latency$} $line -> early late]} {
            return $late
        }
    }
    error "cts: no latency of $clock"
}

set pin_box [[lindex [[[ord::get_db_block] findBTerm pclk] getBPins] 0] getBBox]
set root [[root_buffer pclk] getInst]
$root setLocation [$pin_box xMin] [[[ord::get_db_block] getCoreArea] yMin]
puts "CTS [$root getName] moved beside the pclk pin"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clk_insertion [insertion clk]
puts [format "CTS clk insertion %.1f ps at SS, release 1.1's 281.7 ps" $clk_insertion]
if {$clk_insertion < 281.7 - 8.0} {
    set root [root_buffer clk]
    set location [[$root getInst] getLocation]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [[$root getInst] getName]/[[$root getMTerm] getName]] \
        -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
        -buffer_name clk_delay -net_name clk_delay
    set delay [[root_buffer clk] getInst]
    set best ""
    foreach master {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
        $delay swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set distance [expr {abs([insertion clk] - 281.7)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $master
            set best_distance $distance
        }
    }
    $delay swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
    puts [format "CTS $best ahead of [[$root getInst] getName]: clk insertion %.1f ps" [insertion clk]]
}

# Macro clock leaves
# Each register file has a leaf buffer of its own on rclk and on wclk, and
# the tree builder puts both beside the bank's clock pins in the channel's
# top rows, one row above the other. Two BUFx12 on one rail there set the
# worst IR drop at 1 GHz power (11.2 mV on VSS, 3.2 mV of it on M1 and M2),
# so the lower one moves four rows down, onto rails of its own, and the
# legalization after repair settles it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set leaves {}
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getName] ni {rclk wclk}} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} { lappend leaves [$driver getInst] }
        }
    }
    set leaves [lsort -unique $leaves]
    if {[llength $leaves] != 2} continue
    lassign [[lindex $leaves 0] getLocation] x0 y0
    lassign [[lindex $leaves 1] getLocation] x1 y1
    if {abs($x1 - $x0) > $row_height * 4 || abs($y1 - $y0) > $row_height} continue
    set lower [expr {$y0 <= $y1 ? [lindex $leaves 0] : [lindex $leaves 1]}]
    lassign [$lower getLocation] x y
    $lower setLocation $x [expr {$y - 4 * $row_height}]
    puts "CTS [$lower getName] of [$macro getName] moved four rows down"
}

# Port budgets follow the tree: the constraints are read again with the
# tree built, so that every port delay counts from the mean arrival at the
# registers of its clock, as sign-off counts it.
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair at both corners
# The fast corner's hold takes buffers in front of the register files too,
# whose inputs want 50 ps of hold.
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
report_corners CTS
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > [file join $build 3_cts_setup.rpt]
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    > [file join $build 3_cts_hold.rpt]

write_db [file join $build 3_cts.odb]
write_def [file join $build 3_cts.def]
