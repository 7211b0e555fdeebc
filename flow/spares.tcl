# Spare cells for metal-only fixes, in groups on a grid over the rows

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set spare_table [file join $build spares.csv]
source [file join [file dirname [info script]] place_checks.tcl]

# Group contents
# The kit has no two-input mux, so an AO22 stands in for one, with one of
# the group's inverters on the select. The flops are the design's scan flop.
set spare_cells {
    nand NAND2x2_ASAP7_75t_R nor NOR2x1_ASAP7_75t_R inv INVx1_ASAP7_75t_R inv INVx1_ASAP7_75t_R
    aoi AOI22x1_ASAP7_75t_R oai OAI22x1_ASAP7_75t_R xor XOR2x1_ASAP7_75t_R mux AO22x1_ASAP7_75t_R
    buf BUFx4_ASAP7_75t_R flop SDFHx1_ASAP7_75t_R flop SDFHx1_ASAP7_75t_R tie TIELOx1_ASAP7_75t_R
}
set spare_rows 3
set spare_distance_limit 15.0

proc is_logic_cell {inst} {
    expr {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}
}

# Largest distance from a logic cell's center to the center of the nearest
# group. Returns it in um, with that cell and the numbers of logic cells and
# groups.
proc spare_distance {table} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set groups [dict create]
    dict for {name row} $table {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "spares: $name of the spare table is not in the design"
        }
        set box [$inst getBBox]
        set group [dict get $row group]
        if {[dict exists $groups $group]} {
            lassign [dict get $groups $group] x1 y1 x2 y2
            dict set groups $group [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
        } else {
            dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set centers {}
    foreach {group box} $groups {
        lassign $box x1 y1 x2 y2
        lappend centers [expr {0.5 * ($x1 + $x2)}] [expr {0.5 * ($y1 + $y2)}]
    }
    set worst 0.0
    set farthest ""
    set cells 0
    foreach inst [$block getInsts] {
        if {![is_logic_cell $inst] || [dict exists $table [$inst getName]]} continue
        incr cells
        set box [$inst getBBox]
        set x [expr {0.5 * ([$box xMin] + [$box xMax])}]
        set y [expr {0.5 * ([$box yMin] + [$box yMax])}]
        set nearest 1e30
        foreach {gx gy} $centers {
            set square [expr {($x - $gx) * ($x - $gx) + ($y - $gy) * ($y - $gy)}]
            if {$square < $nearest} {
                set nearest $square
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set farthest [$inst getName]
        }
    }
    list [expr {sqrt($worst) / $dbu}] $farthest $cells [dict size $groups]
}

# The line that closes placement, and a fault above the limit
proc report_spare_distance {} {
    set table [read_spare_table [file join $::build spares.csv]]
    lassign [spare_distance $table] distance farthest - groups
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            incr cells
        }
    }
    puts [format "SPARES distance %.2f um at %s, %d spares in %d groups, %.2f%% of %d placed cells" \
        $distance $farthest [dict size $table] $groups [expr {100.0 * [dict size $table] / $cells}] $cells]
    if {$distance > $::spare_distance_limit} {
        puts [format "FAULT spares: %s lies %.2f um from the nearest group, above %.1f um" \
            $farthest $distance $::spare_distance_limit]
        return 1
    }
    return 0
}

# Group count
# Repair adds about 6% to the cells placed so far, so 2.15% of them now
# comes to about 2% of the placed cells. SPARE_GROUPS sets the count.
set placed_cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr placed_cells
    }
}
set per_group [expr {[llength $spare_cells] / 2}]
set group_count [expr {round(0.0215 * $placed_cells / $per_group)}]
if {[info exists ::env(SPARE_GROUPS)] && $::env(SPARE_GROUPS) ne ""} {
    if {![string is integer -strict $::env(SPARE_GROUPS)] || $::env(SPARE_GROUPS) < 1} {
        error "spares: SPARE_GROUPS is '$::env(SPARE_GROUPS)', not a count"
    }
    set group_count $::env(SPARE_GROUPS)
}

# Rows by height, and what already stands on them
set core [$block getCoreArea]
set row_height ""
set site_width ""
set segments [dict create]
foreach row [$block getRows] {
    set site [$row getSite]
    set box [$row getBBox]
    if {$row_height eq ""} {
        set row_height [$site getHeight]
        set site_width [$site getWidth]
    } elseif {[$site getHeight] != $row_height || [$site getWidth] != $site_width} {
        error "spares: row [$row getName] has site [$site getName] of another size"
    }
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [lindex [$row getOrigin] 0] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $segments]]

set taken [dict create]
proc take {x1 y1 x2 y2} {
    foreach y $::row_ys {
        if {$y + $::row_height > $y1 && $y < $y2} {
            dict lappend ::taken $y [list $x1 $x2]
        }
    }
}

# Macros take their keep-out, the 2 um that the rows already leave.
set halo [expr {round(2.0 * $dbu)}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        take [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    } elseif {[$inst isFixed]} {
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

# Free spans of a row, on its sites
proc free_spans {y} {
    set spans {}
    set taken [expr {[dict exists $::taken $y] ? [lsort -integer -index 0 [dict get $::taken $y]] : {}}]
    foreach segment [dict get $::segments $y] {
        lassign $segment start end origin
        foreach used $taken {
            lassign $used x1 x2
            if {$x2 <= $start || $x1 >= $end} continue
            if {$x1 > $start} {
                lappend spans [list $start $x1 $origin]
            }
            set start [expr {max($start, $x2)}]
        }
        if {$end > $start} {
            lappend spans [list $start $end $origin]
        }
    }
    return $spans
}

# Cells of a group into rows, widest first into the emptiest row
set db [ord::get_db]
set widths [lrepeat $spare_rows 0]
set layout [lrepeat $spare_rows {}]
set order {}
set counts [dict create]
foreach {kind master_name} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    dict incr counts $kind
    lappend order [list $kind[expr {[dict get $counts $kind] - 1}] $kind $master [$master getWidth]]
}
foreach cell [lsort -integer -decreasing -index 3 $order] {
    set row 0
    for {set index 1} {$index < $spare_rows} {incr index} {
        if {[lindex $widths $index] < [lindex $widths $row]} {
            set row $index
        }
    }
    lset layout $row [concat [lindex $layout $row] [list $cell]]
    lset widths $row [expr {[lindex $widths $row] + [lindex $cell 3]}]
}
set group_width [tcl::mathfunc::max {*}$widths]

# The window of spare_rows abutting rows, free over group_width, nearest to
# a point. Returns its left edge and the y of its rows.
proc find_window {x y} {
    set best ""
    set best_cost 1e30
    set ys [lsort -real -index 1 [lmap row_y $::row_ys {list $row_y [expr {abs($row_y + 0.5 * $::spare_rows * $::row_height - $y)}]}]]
    foreach item $ys {
        lassign $item base dy
        if {$dy >= $best_cost} break
        set spans {}
        set rows {}
        for {set index 0} {$index < $::spare_rows} {incr index} {
            set row_y [expr {$base + $index * $::row_height}]
            if {![dict exists $::segments $row_y]} {
                set spans {}
                break
            }
            lappend rows $row_y
            set row_spans [free_spans $row_y]
            if {$index == 0} {
                set spans $row_spans
                continue
            }
            set common {}
            foreach span $spans {
                lassign $span a1 a2 origin
                foreach other $row_spans {
                    lassign $other b1 b2 other_origin
                    if {($origin - $other_origin) % $::site_width} continue
                    set start [expr {max($a1, $b1)}]
                    set end [expr {min($a2, $b2)}]
                    if {$end > $start} {
                        lappend common [list $start $end $origin]
                    }
                }
            }
            set spans $common
        }
        foreach span $spans {
            lassign $span start end origin
            set first [expr {$origin + (($start - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
            set last [expr {$end - $::group_width}]
            if {$last < $first} continue
            set want [expr {round($x - 0.5 * $::group_width)}]
            set left [expr {$origin + round(double($want - $origin) / $::site_width) * $::site_width}]
            set left [expr {max($first, $left)}]
            while {$left > $last} {
                incr left -$::site_width
            }
            if {$left < $first} continue
            set cost [expr {hypot($left + 0.5 * $::group_width - $x, $dy)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $left $rows]
            }
        }
    }
    return $best
}

# Grid over the core, a point in the middle of each cell of the grid
set core_width [$core dx]
set core_height [$core dy]
set rows_of_groups [expr {max(1, round(sqrt($group_count * double($core_height) / $core_width)))}]
set columns_of_groups [expr {max(1, round(double($group_count) / $rows_of_groups))}]
set pitch_x [expr {double($core_width) / $columns_of_groups}]
set pitch_y [expr {double($core_height) / $rows_of_groups}]

# Groups
set nets {}
set gates {}
set group 0
set area 0.0
set lines [list "# generated by flow/spares.tcl" "name,master,kind,group,x,y,orient"]
for {set row_index 0} {$row_index < $rows_of_groups} {incr row_index} {
    for {set column 0} {$column < $columns_of_groups} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
        set y [expr {[$core yMin] + ($row_index + 0.5) * $pitch_y}]
        set window [find_window $x $y]
        if {$window eq ""} {
            error [format "spares: no room for a group near (%.1f, %.1f) um" [expr {$x / $dbu}] [expr {$y / $dbu}]]
        }
        lassign $window left rows
        take $left [lindex $rows 0] [expr {$left + $group_width}] [expr {[lindex $rows end] + $row_height}]

        set tie_net [odb::dbNet_create $block spare_${group}_tie]
        lappend nets [$tie_net getName]
        foreach row_y $rows cells $layout {
            set orient [lindex [dict get $segments $row_y] 0 3]
            set cell_x $left
            foreach cell $cells {
                lassign $cell label kind master width
                set name spare_${group}_$label
                set inst [odb::dbInst_create $block $master $name]
                $inst setOrient $orient
                $inst setLocation $cell_x $row_y
                $inst setPlacementStatus FIRM
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] || ($kind eq "tie" && [$iterm isOutputSignal])} {
                        $iterm connect $tie_net
                    }
                }
                if {$kind ne "flop"} {
                    lappend gates $name
                }
                set area [expr {$area + double($width) * $row_height / $dbu / $dbu}]
                lappend lines [format "%s,%s,%s,%d,%.3f,%.3f,%s" $name [$master getName] $kind $group \
                    [expr {double($cell_x) / $dbu}] [expr {double($row_y) / $dbu}] $orient]
                incr cell_x $width
            }
        }
        incr group
    }
}
global_connect

# The gates and their tie nets stay as placed, so that repair neither sizes
# nor buffers them. The flops are left free of it, because a dont_touch flop
# stops the clock tree builder.
set_dont_touch [get_cells $gates]
set_dont_touch [get_nets $nets]

set out [open $spare_table w]
puts $out [join $lines \n]
close $out

lassign [spare_distance [read_spare_table $spare_table]] distance farthest
puts [format "SPARES %d cells in %d groups on a %d x %d grid of %.1f x %.1f um, %.1f um2, beside %d cells placed so far" \
    [expr {[llength $lines] - 2}] $group $columns_of_groups $rows_of_groups \
    [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $area $placed_cells]
puts [format "SPARES distance %.2f um at %s on the first placement" $distance $farthest]
if {$distance > $spare_distance_limit} {
    puts [format "FAULT spares: %s lies %.2f um from the nearest group, above %.1f um" \
        $farthest $distance $spare_distance_limit]
    error "spares: the groups are too far apart"
}
