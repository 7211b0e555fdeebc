# Clock skew and insertion delay of each clock at each corner, against the specification
# Latencies are those at register and macro clock pins, rising edge, without
# the 5% derates, which the timing checks carry. Skew is the largest minus
# the smallest latency of one clock at one corner. Clock gates are no sinks.
source [file join [file dirname [info script]] .. flow setup.tcl]

set skew_limit 80.0
set insertion_limit 350.0

# The top level is balanced against release 1.1's insertion at SS (run
# release-1.1), so the block's own stays within 15 ps of it.
set balanced_insertion [dict create clk 281.7 pclk 112.7]
set balance_window 15.0

read_db $::env(CHECK_DB)
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
unset_timing_derate

# Extracted wires on a routed layout, estimated ones before
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_for_timing [file join $build check_clock.spef]
} else {
    estimate_parasitics -placement
}

if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}

set faults 0
set measured 0
foreach corner {slow fast} {
    with_output_to_variable text {report_clock_latency -digits 1 -corner $corner}
    set clock ""
    set edge ""
    foreach line [split $text \n] {
        if {[regexp {^Clock (\S+)} $line -> clock]} {
            set edge ""
        } elseif {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
            set edge $from
        } elseif {$edge eq "rise" && [regexp {^\s*([-\d.]+)\s+([-\d.]+) latency$} $line -> early late]} {
            set insertion($clock,$corner) $late
            set first($clock,$corner) $early
        } elseif {$edge eq "rise" && [regexp {^\s+([-\d.]+) skew$} $line -> skew]} {
            set spread($clock,$corner) $skew
        }
    }
    foreach clock {clk pclk} {
        if {![info exists insertion($clock,$corner)] || ![info exists spread($clock,$corner)]} {
            puts "FAULT no latency report for $clock at $corner"
            incr faults
            continue
        }
        incr measured
        set verdict ok
        if {$spread($clock,$corner) > $skew_limit || $insertion($clock,$corner) > $insertion_limit} {
            set verdict FAIL
            incr faults
        }
        puts [format "CLOCK %-4s %-4s latency %6.1f to %6.1f ps, skew %5.1f ps (limit %.0f), insertion %6.1f ps (limit %.0f) %s" \
            $clock $corner $first($clock,$corner) $insertion($clock,$corner) $spread($clock,$corner) $skew_limit \
            $insertion($clock,$corner) $insertion_limit $verdict]
        if {$corner eq "slow"} {
            set shift [expr {$insertion($clock,$corner) - [dict get $balanced_insertion $clock]}]
            set verdict ok
            if {abs($shift) > $balance_window} {
                set verdict FAIL
                incr faults
            }
            puts [format "CLOCK %-4s slow insertion %+.1f ps from release 1.1's %.1f ps (window %.0f) %s" \
                $clock $shift [dict get $balanced_insertion $clock] $balance_window $verdict]
        }
    }
}

# A later release on the same tree (an ECO) holds every latency to its start
# database's, whose check log CLOCK_REFERENCE names.
if {[info exists ::env(CLOCK_REFERENCE)]} {
    set window $::env(CLOCK_REFERENCE_WINDOW)
    set log [open $::env(CLOCK_REFERENCE)]
    set compared 0
    while {[gets $log line] >= 0} {
        if {![regexp {^CLOCK (\S+)\s+(\S+) latency\s+([-\d.]+) to\s+([-\d.]+) ps} $line -> clock corner early late]} continue
        if {![info exists insertion($clock,$corner)]} continue
        incr compared
        set verdict ok
        if {abs($first($clock,$corner) - $early) > $window || abs($insertion($clock,$corner) - $late) > $window} {
            set verdict FAIL
            incr faults
        }
        puts [format "CLOCK %-4s %-4s latency %+.1f and %+.1f ps from the start's %.1f to %.1f ps (window %.1f) %s" \
            $clock $corner [expr {$first($clock,$corner) - $early}] [expr {$insertion($clock,$corner) - $late}] \
            $early $late $window $verdict]
    }
    close $log
    if {$compared != 4} {
        puts "FAULT the start's check log $::env(CLOCK_REFERENCE) gives $compared of 4 latencies"
        incr faults
    }
}

if {$faults || $measured != 4} {
    puts "CHECK FAIL: clock skew and insertion, $faults faults"
    exit 1
}
puts "CHECK PASS: clock skew and insertion"
