# The router's rule check on the spliced DEF, around the fix's nets
# A marker on a grown net excludes that net's anchor for the next round, in
# anchor_exclude.txt. The script exits 0 with no marker, 3 when the next round
# has new anchors to try, and 1 when a marker touches no grown net.
set_thread_count $::env(THREADS)
set out $::env(ECO_FLOW_OUT)

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def [file join $out 3_spliced.def]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Region: the pins of the fix's nets and 10 um around them
set names {}
set handle [open [file join $out fix_nets.txt]]
while {[gets $handle line] >= 0} {
    lappend names [lindex $line 0]
}
close $handle
set x1 1e30
set y1 1e30
set x2 -1e30
set y2 -1e30
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "ECO_DRC FAIL no net $name"
        exit 1
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
}
set die [$block getDieArea]
set margin [expr {10 * $dbu}]
set region [list [expr {max([$die xMin], int($x1) - $margin)}] [expr {max([$die yMin], int($y1) - $margin)}] \
    [expr {min([$die xMax], int($x2) + $margin)}] [expr {min([$die yMax], int($y2) + $margin)}]]
set report [file join $out check_drc.rpt]
drt::check_drc -box $region -output_file $report

# Markers and the nets they touch
set grown [dict create]
set handle [open [file join $out branches.txt]]
while {[gets $handle line] >= 0} {
    lassign $line branch net inst pin
    dict set grown $net "$net $inst $pin"
}
close $handle
set markers 0
set excluded {}
set foreign 0
set handle [open $report]
while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr markers
        set type [string trim [lindex [split $line :] 1]]
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
        set nets {}
        foreach source $sources {
            if {[string match net:* $source]} {
                lappend nets [string map {\\ ""} [string range $source 4 end]]
            }
        }
        set touched 0
        foreach net $nets {
            if {[dict exists $grown $net]} {
                lappend excluded [dict get $grown $net]
                set touched 1
            }
        }
        if {!$touched} {
            incr foreign
        }
        puts "ECO_DRC $type on [join $nets {, }]"
    }
}
close $handle
puts [format "ECO_DRC %d markers in (%.1f %.1f) to (%.1f %.1f) um" $markers \
    [expr {[lindex $region 0] / double($dbu)}] [expr {[lindex $region 1] / double($dbu)}] \
    [expr {[lindex $region 2] / double($dbu)}] [expr {[lindex $region 3] / double($dbu)}]]
if {$markers == 0} {
    exit 0
}
if {$foreign} {
    puts "ECO_DRC FAIL $foreign markers touch no grown net"
    exit 1
}
set handle [open [file join $out anchor_exclude.txt] a]
foreach entry [lsort -unique $excluded] {
    puts $handle $entry
    puts "ECO_DRC next round without the anchor $entry"
}
close $handle
exit 3
