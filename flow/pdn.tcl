# Power grid from the M1 rails up to the M9 straps under the bumps
# GRID=first builds the grid of the first IR run at placement, for the
# before-and-after figures of the IR report.
set grid_version [expr {[info exists ::env(GRID)] ? $::env(GRID) : "final"}]
if {$grid_version ni {first final}} {
    error "pdn: unknown grid $grid_version"
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps
# A VDD and VSS pair every 5.4 um. Over the stream table, the pending cluster
# and the tracker, where the current is densest, the straps come twice as
# often and alternate every 1.35 um, so no rail runs more than about 1.35 um
# to a strap of its own net.
#
# The first grid had the base pairs everywhere and a second set of pairs
# 1.35 um to their right over the cluster and the tracker only. That put two
# straps of one net side by side and left 4 um gaps between them. The routed
# block's worst points then lay under leaf clock buffers in the top rows of
# the stream-table channels, 3 to 4 um from the nearest strap of their net,
# where M1 and M2 carried up to 4.1 mV of the drop.
set m5_width 0.312
set m5_pitch 5.4

# Dense ranges in x: the stream banks with the training unit, the pending
# banks, and the tracker, from the macros' places and the unit spans that
# the floorplan found
proc macro_span {master_name} {
    set x1 {}
    set x2 {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set box [$inst getBBox]
        lappend x1 [expr {[$box xMin] / double($::dbu)}]
        lappend x2 [expr {[$box xMax] / double($::dbu)}]
    }
    list [tcl::mathfunc::min {*}$x1] [tcl::mathfunc::max {*}$x2]
}
lassign [macro_span fakeregfile_64x64] stream_x1 stream_x2
lassign [macro_span fakeregfile_128x64] cluster_left cluster_right
lassign $tracker_span tracker_left tracker_right
set stream_left [expr {min($stream_x1 - $halo, [lindex $train_span 0])}]
set stream_east [expr {max($stream_x2 + $halo, [lindex $train_span 1])}]
set dense_ranges [list [list $stream_left $stream_east] [list $cluster_left $cluster_right] \
    [list $tracker_left $tracker_right]]
puts [format "PDN dense M5 over x %s um" [join [lmap range $dense_ranges {format "%.1f-%.1f" {*}$range}] ", "]]

if {$grid_version eq "first"} {
    add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 0.3
    foreach range [lrange $dense_ranges 1 end] {
        lassign $range x1 x2
        set offset [expr {ceil(($x1 - $core_left - 1.65) / $m5_pitch) * $m5_pitch + 1.65}]
        set count [expr {int(floor(($x2 - $core_left - $offset) / $m5_pitch)) + 1}]
        add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $offset -number_of_straps $count
    }
} else {
    # Dense ranges, as pair numbers k of the base pairs at 0.3 + 5.4 k um from
    # the core's left edge
    set pairs [expr {int(floor(($core_width - 0.3 - 2.7 - $m5_width) / $m5_pitch)) + 1}]
    set dense {}
    foreach range $dense_ranges {
        lassign $range x1 x2
        set first [expr {max(0, int(floor(($x1 - $core_left - 0.3) / $m5_pitch)))}]
        set last [expr {min($pairs, int(ceil(($x2 - $core_left - 0.3) / $m5_pitch)))}]
        for {set k $first} {$k < $last} {incr k} {
            dict set dense $k 1
        }
    }

    # One stripe set for each run of base or dense pairs
    set k 0
    while {$k < $pairs} {
        set is_dense [dict exists $dense $k]
        set end $k
        while {$end < $pairs && [dict exists $dense $end] == $is_dense} {
            incr end
        }
        set offset [expr {0.3 + $k * $m5_pitch}]
        if {$is_dense} {
            set pitch [expr {$m5_pitch / 2}]
            set count [expr {2 * ($end - $k)}]
        } else {
            set pitch $m5_pitch
            set count [expr {$end - $k}]
        }
        add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $pitch -spacing [expr {$pitch / 2 - $m5_width}] \
            -offset $offset -number_of_straps $count
        set k $end
    }
}

# M6, M8 and M9 straps
# M8 and M9 carry power alone, so they are 2 um straps with the 1 um spacing
# that such widths need. Each M6 strap lies under an M8 strap of its net.
set top_pitch 6.0
set m8_offset 0.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $top_pitch -spacing 2.712 \
    -offset [expr {$m8_offset + 1.0 - 0.144}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch $top_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch $top_pitch -offset 0.5

# Vias
# ASAP7 cuts are 6 to 17 ohm each, so every crossing gets a full array. The
# M8 to M9 cut pitch keeps the spacing of the kit's rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Register files
# Their supply pins are M4 stripes across the macro. A VDD and VSS pair of M5
# straps crosses each quarter of a macro's width, because the bank's whole
# current climbs through them.
# The first grid had two pairs a macro.
set macro_pairs [expr {$grid_version eq "first" ? 2 : 4}]
define_pdn_grid -name macros -macro -cells {fakeregfile_.*} -halo $halo -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing 0.388 -pitch [expr {$stream_width / $macro_pairs}] \
    -offset [expr {0.5 * $stream_width / $macro_pairs - 0.35 - 0.5 * $m5_width}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# M7 connections
# pdngen would draw M7 as straps over the whole height. Instead each M8 strap
# gets one short M7 piece in the free part of every band period, down to the
# M6 strap under it, with via arrays of 0.032 um cuts at 0.078 um, which keeps
# the 0.045 um cut spacing of the kit's rules.
set cut 32
set cut_pitch 78
set enclosure 11
set m6 [$tech findLayer M6]
set m8 [$tech findLayer M8]
set v6 [$tech findLayer V6]
set v7 [$tech findLayer V7]
set stub_half 272

proc via_array {name bottom cut_layer top width height} {
    global block cut cut_pitch enclosure
    set via [odb::dbVia_create $block $name]
    odb::dbBox_create $via $bottom [expr {-$width / 2}] [expr {-$height / 2}] [expr {$width / 2}] [expr {$height / 2}]
    odb::dbBox_create $via $top [expr {-$width / 2}] [expr {-$height / 2}] [expr {$width / 2}] [expr {$height / 2}]
    set columns [expr {($width - 2 * $enclosure - $cut) / $cut_pitch + 1}]
    set rows [expr {($height - 2 * $enclosure - $cut) / $cut_pitch + 1}]
    set x0 [expr {-(($columns - 1) * $cut_pitch + $cut) / 2}]
    set y0 [expr {-(($rows - 1) * $cut_pitch + $cut) / 2}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {$x0 + $column * $cut_pitch}]
            set y [expr {$y0 + $row * $cut_pitch}]
            odb::dbBox_create $via $cut_layer $x $y [expr {$x + $cut}] [expr {$y + $cut}]
        }
    }
    return [list $via [expr {$columns * $rows}]]
}

set free_centers {}
foreach band $reserved_bands {
    lassign $band x1 x2
    set center [expr {$x2 + 0.5 * ($band_period - ($x2 - $x1))}]
    set track [expr {round(($center - $m7_offset) / $m7_pitch)}]
    set center [expr {round(($m7_offset + $track * $m7_pitch) * $dbu)}]
    if {$center + $stub_half < round($core_right * $dbu)} {
        lappend free_centers $center
    }
}
set first_band [lindex $reserved_bands 0 0]
if {$first_band - $core_left > 2 * $stub_half / $dbu + 1.0} {
    set track [expr {round((0.5 * ($core_left + $first_band) - $m7_offset) / $m7_pitch)}]
    lappend free_centers [expr {round(($m7_offset + $track * $m7_pitch) * $dbu)}]
}

# Over a macro, each band period gets two more connections, 20 tracks to
# either side of the first, so that the bank's current reaches M7 with little
# of M6 between.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set side_offset [expr {round(20 * $m7_pitch * $dbu)}]

proc over_macro {x1 y1 x2 y2} {
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$x1 >= $left && $x2 <= $right && $y1 >= $bottom && $y2 <= $top} {
            return 1
        }
    }
    return 0
}

# Over the stream banks and the training unit the free part of each band
# period also carries an M7 strap of each net over the whole height, 23
# tracks to either side of the connection. M7's sheet resistance is close to
# M9's, and the stream banks lie farthest from the bumps of a rail at some
# phases of the bump array, where M9 and M8 carried most of the drop.
set strap_limit [expr {$grid_version eq "first" ? 0 : round($stream_east * $dbu)}]
set strap_offset [expr {round(23 * $m7_pitch * $dbu)}]

set stubs 0
set vias {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set m6_rows {}
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m6} {
            lappend m6_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
        }
    }
    foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m8} continue
        set y1 [$box yMin]
        set y2 [$box yMax]
        set under ""
        foreach row $m6_rows {
            lassign $row low high
            if {$low >= $y1 && $high <= $y2} {
                set under $row
            }
        }
        if {$under eq ""} {
            error "pdn: the $net_name M8 strap at [expr {$y1 / double($dbu)}] um has no M6 strap under it"
        }
        lassign $under low high m6_left m6_right
        set key [expr {$y2 - $y1}]_[expr {$high - $low}]
        if {![dict exists $vias $key]} {
            lassign [via_array "m7_upper_$key" [$tech findLayer M7] $v7 $m8 [expr {2 * $stub_half}] [expr {$y2 - $y1}]] upper upper_cuts
            lassign [via_array "m7_lower_$key" $m6 $v6 [$tech findLayer M7] [expr {2 * $stub_half}] [expr {$high - $low}]] lower lower_cuts
            if {$upper_cuts < 16 || $lower_cuts < 16} {
                error "pdn: an M7 connection has only $upper_cuts V7 and $lower_cuts V6 cuts"
            }
            dict set vias $key [list $upper $lower]
        }
        lassign [dict get $vias $key] upper lower
        set columns {}
        foreach x $free_centers {
            lappend columns $x
            if {$grid_version eq "first" || $x < $strap_limit} continue
            foreach side [list [expr {$x - $side_offset}] [expr {$x + $side_offset}]] {
                if {[over_macro [expr {$side - $stub_half}] $y1 [expr {$side + $stub_half}] $y2]} {
                    lappend columns $side
                }
            }
        }
        foreach x $columns {
            # The grid trims each M6 strap at its last M5 crossing, and a
            # connection past that end would leave a notch on M6.
            if {$x - $stub_half < [$box xMin] || $x + $stub_half > [$box xMax]} continue
            if {$x - $stub_half < $m6_left || $x + $stub_half > $m6_right} continue
            odb::dbSBox_create $swire [$tech findLayer M7] [expr {$x - $stub_half}] $y1 [expr {$x + $stub_half}] $y2 STRIPE
            odb::dbSBox_create $swire $upper $x [expr {($y1 + $y2) / 2}] STRIPE
            odb::dbSBox_create $swire $lower $x [expr {($low + $high) / 2}] STRIPE
            incr stubs
        }
    }
}
puts "PDN M7 connections: $stubs"

set straps 0
set strap_vias {}
foreach net_name {VDD VSS} side {-1 1} {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set m8_boxes {}
    set m6_boxes {}
    foreach box [$swire getWires] {
        if {[$box isVia]} continue
        if {[$box getTechLayer] eq $m8} {
            lappend m8_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {[$box getTechLayer] eq $m6} {
            lappend m6_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set bottom [tcl::mathfunc::min {*}[lmap box $m8_boxes {lindex $box 1}]]
    set top [tcl::mathfunc::max {*}[lmap box $m8_boxes {lindex $box 3}]]
    foreach center $free_centers {
        if {$center >= $strap_limit} continue
        set x [expr {$center + $side * $strap_offset}]
        set x1 [expr {$x - $stub_half}]
        set x2 [expr {$x + $stub_half}]
        odb::dbSBox_create $swire [$tech findLayer M7] $x1 $bottom $x2 $top STRIPE
        incr straps
        foreach {boxes layer_bottom cut_layer layer_top kind} [list $m8_boxes [$tech findLayer M7] $v7 $m8 upper \
                $m6_boxes $m6 $v6 [$tech findLayer M7] lower] {
            foreach box $boxes {
                lassign $box left low right high
                if {$x1 < $left || $x2 > $right} continue
                set key ${kind}_[expr {$high - $low}]
                if {![dict exists $strap_vias $key]} {
                    dict set strap_vias $key [lindex [via_array "m7_strap_$key" $layer_bottom $cut_layer $layer_top \
                        [expr {2 * $stub_half}] [expr {$high - $low}]] 0]
                }
                odb::dbSBox_create $swire [dict get $strap_vias $key] $x [expr {($low + $high) / 2}] STRIPE
            }
        }
    }
}
puts "PDN M7 straps: $straps"
