# Pins from the table of release 1.0's pins, so that the abstract stays that
# of 1.0: every signal port gets the layer and rectangle of its row.

proc place_pins_from_table {path} {
    set block [ord::get_db_block]
    set in [open $path]
    set rows 0
    set placed {}
    while {[gets $in line] >= 0} {
        if {[string match #* $line] || [string match name,* $line] || [string trim $line] eq ""} continue
        set fields [split $line ,]
        if {[llength $fields] != 8} {
            error "pins: unreadable row '$line' in $path"
        }
        lassign $fields name layer x1 y1 x2 y2 edge order
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pins: $path names $name, which is no port of the netlist"
        }
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {0.5 * ($x1 + $x2)}] [expr {0.5 * ($y1 + $y2)}]] \
            -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        dict set placed $name 1
        incr rows
    }
    close $in

    set missing {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $placed [$bterm getName]]} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing]} {
        error "pins: [llength $missing] ports have no row in $path, first [lrange $missing 0 4]"
    }
    puts "PINS $rows pins placed from $path"
}
