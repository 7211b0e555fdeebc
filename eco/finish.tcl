# Release 2.1 final database: the spliced DEF, dont_touch as 2.0 had it, and
# timing on extracted parasitics at both corners
source [file join [file dirname [info script]] .. flow setup.tcl]
set out $::env(ECO_FLOW_OUT)

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def [file join $out 3_spliced.def]
set block [ord::get_db_block]
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

proc fail {message} {
    puts "ECO FAIL $message"
    exit 1
}

# A DEF carries no dont_touch: the tie nets and the free spare gates get it
# back from the table after the edit.
set table [open [file join $out spares.csv]]
gets $table
gets $table
set kept 0
while {[gets $table line] >= 0} {
    lassign [split $line ,] name master kind group x y orient use
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "spare $name is not in the design"
    }
    if {$kind ne "flop" && $use eq "free"} {
        $inst setDoNotTouch 1
        incr kept
    }
    set tie [$block findNet spare_${group}_tie]
    if {$tie ne "NULL"} {
        $tie setDoNotTouch 1
    }
}
close $table
puts "ECO dont_touch on $kept free spare gates and their groups' tie nets"

write_db [file join $out final.odb]
write_def [file join $out final.def]
write_verilog [file join $out final.v]

# Timing of the new logic and of the design
extract_for_timing [file join $out final.spef]
report_corners FINAL
foreach half {0 1} {
    foreach register {update_restart update_second_restart} {
        set pin [get_pins "u_train.${register}\\\[$half\\\]\$_DFF_P_/D"]
        puts [format "ECO path %s\[%d\] setup %.1f ps at slow, hold %.1f ps at fast" $register $half \
            [get_property $pin slack_max] [get_property $pin slack_min]]
    }
}
report_checks -path_delay max -corner slow -through [get_nets eco_*] -group_path_count 4 \
    -format full_clock_expanded -fields {slew capacitance fanout} > [file join $out eco_setup.rpt]
report_checks -path_delay min -corner fast -through [get_nets eco_*] -group_path_count 4 \
    -format full_clock_expanded > [file join $out eco_hold.rpt]
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > [file join $out final_setup.rpt]
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    > [file join $out final_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $out final_electrical.rpt]
