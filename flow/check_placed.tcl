# Placement checks on a saved database, with an optional case that damages it first
source [file join [file dirname [info script]] setup.tcl]

read_db [file join $build 2_place.odb]
load_constraints
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

source [file join [file dirname [info script]] place_checks.tcl]
set faults [placement_faults [file join $build check_placed.rpt]]
if {$faults} {
    puts "CHECK FAIL: $faults faults at placement"
    exit 1
}
puts "CHECK PASS: placement"
