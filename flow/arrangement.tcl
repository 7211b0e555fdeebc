# Figures that judge a floorplan arrangement at global route: the nets that
# cross the pending banks, the overflow by layer, the slack after repair and
# where each unit landed
read_db [file join $::env(FLOW_OUT) 4_groute.odb]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Nets crossing the pending banks
# A net crosses a bank when a guide of its global route overlaps the bank by
# more than a gcell's edge and none of its pins is on that bank.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend banks $inst
    }
}
if {[llength $banks] != 4} {
    error "arrangement: [llength $banks] pending banks found"
}
set inset [expr {round(0.6 * $dbu)}]
set crossing 0
set crossing_by_bank [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set own {}
    foreach iterm [$net getITerms] {
        lappend own [[$iterm getInst] getName]
    }
    set crosses 0
    foreach bank $banks {
        if {[$bank getName] in $own} continue
        set box [$bank getBBox]
        set x1 [expr {[$box xMin] + $inset}]
        set y1 [expr {[$box yMin] + $inset}]
        set x2 [expr {[$box xMax] - $inset}]
        set y2 [expr {[$box yMax] - $inset}]
        foreach guide [$net getGuides] {
            set rect [$guide getBox]
            if {[$rect xMin] < $x2 && [$rect xMax] > $x1 && [$rect yMin] < $y2 && [$rect yMax] > $y1} {
                dict incr crossing_by_bank [$bank getName]
                set crosses 1
                break
            }
        }
    }
    incr crossing $crosses
}
puts "ARRANGE nets crossing the pending banks: $crossing ([join [lmap {bank count} $crossing_by_bank {list $bank $count}] {, }])"

# Overflow of the first global route by layer, and of the route after repair
set log [open [file join $::env(FLOW_OUT) 4_groute.log]]
set layers {}
set total ""
set inside 0
while {[gets $log line] >= 0} {
    if {[string match {*GRT-0096*} $line]} {
        set inside 1
        set layers {}
    } elseif {$inside && [regexp {^(M[0-9])\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> layer overflow]} {
        lappend layers "$layer $overflow"
    } elseif {$inside && [regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
        set inside 0
    } elseif {[regexp {^(GRT|REPAIR) (slow|fast) setup WNS} $line]} {
        puts "ARRANGE $line"
    }
}
close $log
if {$total eq "" || [llength $layers] != 7} {
    error "arrangement: no congestion table in 4_groute.log"
}
puts "ARRANGE first route overflow $total ([join $layers {, }])"

set report [open [file join $::env(FLOW_OUT) 4_groute_repair_congestion.rpt]]
set repaired 0
set edges 0
while {[gets $report line] >= 0} {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
        incr edges
        incr repaired [expr {max(0, $usage - $capacity)}]
    }
}
close $report
puts "ARRANGE route after repair overflow $repaired on $edges congested edges"

# Where each unit landed: the box of the middle 90% of its cells
foreach unit {u_store_lane0 u_store_lane1 u_train u_candidate_queue u_issue u_tracker u_pending_table.u_filter
        u_snoop u_apb u_counters u_mbist} {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match $unit.* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend xs [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
        lappend ys [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]
    }
    set count [llength $xs]
    if {!$count} {
        error "arrangement: no cells of $unit"
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set low [expr {int(0.05 * $count)}]
    set high [expr {int(0.95 * $count)}]
    puts [format "ARRANGE unit %-26s %6d cells, x %5.1f to %5.1f, y %5.1f to %5.1f um" $unit $count \
        [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high]]
}
