# Setup at the slow corner on the 2.0 database ahead of the netlist edit, and
# on the ECO's afterwards: the worst slack into each update-stage register
# that the fix touches or loads, and the spare groups nearest each half's
# decision registers
source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(ECO_START_DB)
read_spef $::env(ECO_START_SPEF)
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Registers by flat bit: NAME WIDTH per half
set groups {
    update_restart 1 update_second_restart 1 update_delta 6 update_second_delta 6 update_stride 4
    update_walk 32 update_chained 1 update_hit 1 write_word 48
}
foreach half {0 1} {
    foreach {name width} $groups {
        set worst 1e9
        set where ""
        for {set bit [expr {$half * $width}]} {$bit < ($half + 1) * $width} {incr bit} {
            # Of the write word, the stride bits alone
            if {$name eq "write_word" && ($bit % 48 < 33 || $bit % 48 > 36)} continue
            set pin [get_pins -quiet "u_train.$name\\\[$bit\\\]\$_DFF_P_/D"]
            if {$pin eq ""} {
                puts "TIMING FAIL no register u_train.$name\[$bit\]"
                exit 1
            }
            set slack [get_property $pin slack_max]
            if {$slack < $worst} {
                set worst $slack
                set where $bit
            }
        }
        puts [format "TIMING half %d %-22s worst setup %7.1f ps at bit %s" $half $name $worst $where]
    }
}

# Spare groups nearest each decision register, by their tie cell
set ties {}
set table [open $::env(SPARE_TABLE)]
while {[gets $table line] >= 0} {
    lassign [split $line ,] name master kind group x y
    if {$kind eq "tie"} {
        lappend ties $group $x $y
    }
}
close $table
foreach half {0 1} {
    foreach name {update_restart update_second_restart} {
        set box [[$block findInst "u_train.$name\[$half\]\$_DFF_P_"] getBBox]
        set rx [expr {[$box xMin] / double($dbu)}]
        set ry [expr {[$box yMin] / double($dbu)}]
        set near {}
        foreach {group x y} $ties {
            lappend near [list [expr {abs($x - $rx) + abs($y - $ry)}] $group]
        }
        set near [lrange [lsort -real -index 0 $near] 0 3]
        puts [format "TIMING half %d %s at (%.1f, %.1f): nearest groups %s" $half $name $rx $ry \
            [join [lmap entry $near {format "%s at %.1f um" [lindex $entry 1] [lindex $entry 0]}] ", "]]
    }
}
report_checks -path_delay max -to [get_pins {u_train.update_walk*/D}] -group_path_count 1 \
    -fields {fanout capacitance} -digits 1
