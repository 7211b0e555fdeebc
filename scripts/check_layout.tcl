# Routed spf against the threshold-voltage and routing-layer targets
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set faults 0
set kinds [dict create]

# Each kind of fault is printed ten times at most and counted in full.
proc fault {kind text} {
    incr ::faults
    dict incr ::kinds $kind
    if {[dict get $::kinds $kind] <= 10} {
        puts "FAULT $text"
    }
}

proc um {value} {
    expr {double($value) / $::dbu}
}

# Threshold voltages
# Fill, decap and tap cells (classes CORE SPACER and CORE WELLTAP) and the
# macros are not counted as cells.
set slvt_limit 25.0
array set cells {R 0 L 0 SL 0}
set physical 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP}} {
        incr physical
        continue
    }
    if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        fault class "[$inst getName] is a $name of class $type"
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        fault class "[$inst getName] is a $name, which has no threshold voltage in its name"
        continue
    }
    incr cells($vt)
}
set counted [expr {$cells(R) + $cells(L) + $cells(SL)}]
puts "LAYOUT cells: $counted standard cells, $physical fill, decap and tap cells left out, $macros macros"
if {$counted == 0} {
    fault class "no standard cells in $::env(CHECK_DEF)"
} else {
    foreach {vt label} {R RVT L LVT SL SLVT} {
        puts [format "LAYOUT %-4s %6d cells, %5.1f%%" $label $cells($vt) [expr {100.0 * $cells($vt) / $counted}]]
    }
    set slvt_share [expr {100.0 * $cells(SL) / $counted}]
    if {$slvt_share > $slvt_limit} {
        fault slvt [format "SLVT is %.1f%% of the cells, above %.0f%%" $slvt_share $slvt_limit]
    }
}

# Reserved M7 bands
# A band is an M7 routing obstruction over the whole core height. A third of
# the M7 tracks over the core must lie inside bands.
set m7 [$tech findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} {
        lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set total 0
set reserved 0
foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$x < [$core xMin] || $x > [$core xMax]} continue
    incr total
    foreach band $bands {
        if {$x > [lindex $band 0] && $x < [lindex $band 2]} {
            incr reserved
            break
        }
    }
}
set share [expr {$total ? 100.0 * $reserved / $total : 0.0}]
puts [format "LAYOUT M7 bands: %d, tracks reserved %d of %d over the core (%.1f%%)" \
    [llength $bands] $reserved $total $share]
if {$reserved * 3 < $total || $total == 0} {
    fault bands [format "only %.1f%% of the M7 tracks lie in reserved bands" $share]
}

# The band that a shape overlaps with some area, or an empty string
proc in_band {x1 y1 x2 y2} {
    foreach band $::bands {
        lassign $band bx1 by1 bx2 by2
        if {$x2 > $bx1 && $x1 < $bx2 && $y2 > $by1 && $y1 < $by2} {
            return $band
        }
    }
    return ""
}

proc where {x1 y1 x2 y2} {
    format "(%.3f %.3f) to (%.3f %.3f)" [um $x1] [um $y1] [um $x2] [um $y2]
}

# Routing of every net
# A signal or clock shape on M7, or a via's M7 enclosure, must stay out of the
# bands, and none may use M8, M9 or Pad, or the cuts up to them. A supply
# shape on M7 must stay out of the bands too.
set upper {M8 M9 Pad V7 V8 V9}
array set shapes {signal 0 signal_m7 0 supply_m7 0}

proc check_shape {net supply layer x1 y1 x2 y2 what} {
    set name [$net getName]
    if {!$supply} {
        incr ::shapes(signal)
        if {$layer in $::upper} {
            fault upper "net $name has a $what on $layer at [where $x1 $y1 $x2 $y2]"
        }
    }
    if {$layer ne "M7"} return
    incr ::shapes([expr {$supply ? "supply_m7" : "signal_m7"}])
    if {[in_band $x1 $y1 $x2 $y2] ne ""} {
        fault [expr {$supply ? "supply_band" : "signal_band"}] \
            "net $name has a $what on M7 in a reserved band at [where $x1 $y1 $x2 $y2]"
    }
}

# Every layer of a via placed with its bounding box at x y
proc check_via {net supply via x y} {
    set origin [$via getBBox]
    set dx [expr {$x - [$origin xMin]}]
    set dy [expr {$y - [$origin yMin]}]
    foreach box [$via getBoxes] {
        check_shape $net $supply [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] \
            [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] \
            "via [$via getName]"
    }
}

set shape [odb::dbShape]
set nets 0
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    incr nets
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set walk [odb::dbWireShapeItr]
        $walk begin $wire
        while {[$walk next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                check_via $net $supply $via [$shape xMin] [$shape yMin]
            } else {
                check_shape $net $supply [[$shape getTechLayer] getName] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                foreach part [$box getViaBoxes] {
                    check_shape $net $supply [[$part getTechLayer] getName] \
                        [$part xMin] [$part yMin] [$part xMax] [$part yMax] "special via"
                }
            } else {
                check_shape $net $supply [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] "special wire"
            }
        }
    }
}
puts "LAYOUT routing: $nets nets, $shapes(signal) signal and clock shapes, $shapes(signal_m7) of them on M7,\
    $shapes(supply_m7) supply shapes on M7"
if {$shapes(signal) == 0} {
    fault routing "no signal routing in $::env(CHECK_DEF)"
}

# Port pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer in $upper} {
                fault upper "port [$bterm getName] has a pin on $layer"
            }
        }
    }
}

dict for {kind count} $kinds {
    if {$count > 10} {
        puts "FAULT $count faults of the kind $kind in all"
    }
}
if {$faults} {
    puts "CHECK FAIL: $faults faults against the threshold-voltage and routing-layer targets"
    exit 1
}
puts "CHECK PASS: threshold voltages, M7 bands and routing layers"
