# Writes the ECO's new registers, the new sinks of the kept clock tree, into
# the except list of the frozen table
# usage: tclsh eco/update_frozen.tcl CELL_LIST CONFIGURATION

if {[llength $argv] != 2} {
    puts "usage: update_frozen.tcl CELL_LIST CONFIGURATION"
    exit 1
}
lassign $argv cell_list configuration

set names {}
set file [open $cell_list]
while {[gets $file line] >= 0} {
    if {[llength $line] != 2} {
        puts "FROZEN FAIL cannot read '$line' in $cell_list"
        exit 1
    }
    set name [string map {\\ {}} [lindex $line 0]]
    # New registers are new clock sinks, which the kept clock tree lists.
    if {[string match {SDF*} [lindex $line 1]]} {
        lappend names "\"$name\""
    }
}
close $file
if {[llength $names] == 0} {
    puts "FROZEN FAIL no registers in $cell_list"
    exit 1
}

set file [open $configuration]
set text [read $file]
close $file

set rows {}
for {set index 0} {$index < [llength $names]} {incr index 4} {
    lappend rows "  [join [lrange $names $index [expr {$index + 3}]] {, }]"
}
set list "except = \[\n[join $rows ",\n"]\n\]"
if {![regsub {except = \[(?:\]|\n.*?\n\])} $text $list text]} {
    puts "FROZEN FAIL no except list in $configuration"
    exit 1
}
set file [open $configuration w]
puts -nonewline $file $text
close $file
puts "FROZEN [llength $names] new registers written to $configuration"
