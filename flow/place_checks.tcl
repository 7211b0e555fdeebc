# Checks that end a placement run: unconstrained endpoints, illegal cells or
# macros, and supply pins off the grid. Constraints that match nothing are
# counted from the log by flow/check_log.tcl.

proc placement_faults {report} {
    set block [ord::get_db_block]
    set faults 0

    check_setup -verbose > $report
    set in [open $report]
    set text [string trim [read $in]]
    close $in
    if {$text ne ""} {
        puts "FAULT check_setup:\n$text"
        incr faults
    }

    if {[catch {check_placement -verbose} message]} {
        puts "FAULT placement: $message"
        incr faults
    }
    incr faults [check_macros]

    set open_pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                if {$open_pins < 10} {
                    puts "FAULT supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
                }
                incr open_pins
            }
        }
    }
    if {$open_pins} {
        puts "FAULT $open_pins supply pins unconnected"
        incr faults
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -dont_require_terminals} message]} {
            puts "FAULT power grid $net: $message"
            incr faults
        }
    }
    return $faults
}
