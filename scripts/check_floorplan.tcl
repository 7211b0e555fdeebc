# Placed spf against the floorplan and scan targets
read_db [file join $::env(FLOW_OUT) 2_place.odb]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set faults 0

proc fault {text} {
    puts "FAULT $text"
    incr ::faults
}

proc um {value} {
    expr {double($value) / $::dbu}
}

# Outline: 2:1, and 52% of the core for the synthesized cells, flops at the
# size of their scan twins, and the macros
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set in [open [file join $::env(SYNTH_OUT) units.txt]]
set synthesized ""
while {[gets $in line] >= 0} {
    regexp {^total with scan flops\s+([0-9.]+)} $line -> synthesized
}
close $in
if {$synthesized eq ""} {
    fault "no total area in the synthesis report"
} else {
    set start [expr {100.0 * $synthesized / $core_area}]
    puts [format "utilization at the start %.2f%%" $start]
    if {abs($start - 52.0) > 1.0} {
        fault [format "starting utilization %.2f%% is not 52%%" $start]
    }
}
set aspect [expr {$core_width / $core_height}]
puts [format "core %.3f x %.3f um, aspect %.3f" $core_width $core_height $aspect]
if {abs($aspect - 2.0) > 0.04} {
    fault [format "core aspect %.3f is not 2:1" $aspect]
}

set placed 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set placed [expr {$placed + [um [$box dx]] * [um [$box dy]]}]
}
puts [format "utilization after placement %.2f%%" [expr {100.0 * $placed / $core_area}]]

# Macros: orientation, arrangement and keep-outs
set halo 2.0
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        fault "macro $name is $orient, not R0 or MY"
    }
    if {![regexp {bank\\?\[?(\d)\\?\]?[^0-9]*$} $name -> bank]} {
        fault "macro $name has no bank number"
        continue
    }
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {[$core yMax] - [$box yMax] > 48} {
        if {$master eq "fakeregfile_128x64" || $bank in {0 1}} {
            fault "macro $name is not flush with the north edge"
        }
    }
    set want [expr {$bank % 2 == 0 ? "MY" : "R0"}]
    if {$master eq "fakeregfile_64x64"} {
        set stream($bank) $inst
    } else {
        set pending($bank) $inst
    }
    if {$orient ne $want} {
        fault "macro $name is $orient, the floorplan wants $want"
    }
}
if {[llength $macros] != 8} {
    fault "[llength $macros] macros, not 8"
}

proc channel {left right} {
    um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
}
foreach {left right width} {0 1 12.0 2 3 12.0} {
    if {[info exists stream($left)] && [info exists stream($right)]} {
        set gap [channel $stream($left) $stream($right)]
        if {abs($gap - $width) > 0.1} {
            fault [format "stream banks %d and %d are %.3f um apart, not %.1f" $left $right $gap $width]
        }
    }
}
foreach {left right width} {0 1 16.0 2 3 16.0} {
    if {[info exists pending($left)] && [info exists pending($right)]} {
        set gap [channel $pending($left) $pending($right)]
        if {abs($gap - $width) > 0.1} {
            fault [format "pending banks %d and %d are %.3f um apart, not %.1f" $left $right $gap $width]
        }
    }
}

set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        set reach [expr {round($halo * $dbu) - 1}]
        if {[$box xMax] > [$keep xMin] - $reach && [$box xMin] < [$keep xMax] + $reach &&
            [$box yMax] > [$keep yMin] - $reach && [$box yMin] < [$keep yMax] + $reach} {
            if {$intruders < 10} {
                fault "[$inst getName] lies within $halo um of [$macro getName]"
            }
            incr intruders
        }
    }
}
puts "cells inside macro keep-outs: $intruders"
if {$intruders >= 10} {
    fault "$intruders cells inside macro keep-outs in all"
}

# Pins by edge
set die [$block getDieArea]
proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { return west }
            if {[$box xMax] >= [$die xMax]} { return east }
            if {[$box yMin] <= [$die yMin]} { return south }
            if {[$box yMax] >= [$die yMax]} { return north }
        }
    }
    return none
}
set sides {st0_* west st1_* west l2_* east snp_* south apb_* south clk south pclk south
    rst_n south preset_n south test_mode south scan_* south}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set want $side
            break
        }
    }
    set side [pin_side $bterm]
    if {$want eq ""} {
        fault "port $name has no side in the floorplan"
    } elseif {$side ne $want} {
        fault "port $name is on the $side edge, not $want"
    }
    incr counted
}
puts "ports checked: $counted"
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clock_x [um [expr {([[lindex [$clock_pin getBoxes] 0] xMin] + [[lindex [$clock_pin getBoxes] 0] xMax]) / 2}]]
if {abs($clock_x - [um [$die dx]] / 2) > 2.0} {
    fault [format "clk is at x %.2f um, not at the middle of the south edge" $clock_x]
}

# Scan chains: eight, from scan_in[i] to scan_out[i], one clock each, no
# chain ending on a synchronizer, every scan flop but the spares in one chain

# The driver of a net, through buffers and inverters
proc source_of {net} {
    for {set level 0} {$level < 64} {incr level} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {none {}}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
            if {$net eq "NULL"} {
                return {none {}}
            }
            continue
        }
        return [list inst $inst]
    }
    return {none {}}
}

proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set level 0} {$level < 64} {incr level} {
        lassign [source_of $net] kind what
        if {$kind eq "port"} {
            return $what
        }
        if {$kind ne "inst" || ![string match ICG* [[$what getMaster] getName]]} {
            return ""
        }
        set net [[$what findITerm CLK] getNet]
    }
    return ""
}

# The spare flops of the placement's spare table stay off the chains.
source [file join [file dirname [info script]] .. flow place_checks.tcl]
if {[catch {read_spare_table [file join $::env(FLOW_OUT) spares.csv]} spares]} {
    fault "spare table: $spares"
    set spares [dict create]
}
foreach message [spare_table_faults $spares] {
    fault $message
}
puts "spare cells in the table: [dict size $spares]"

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $spares [$inst getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
set plain 0
foreach inst [$block getInsts] {
    if {[string match DFFH* [[$inst getMaster] getName]] || [string match DFFL* [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain} {
    fault "$plain plain flops without reset are left out of scan"
}

for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fault "scan_out\[$chain\] is missing or unconnected"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last ""
    while 1 {
        lassign [source_of $net] kind what
        if {$kind eq "port"} {
            if {$what ne "scan_in\[$chain\]"} {
                fault "chain $chain starts at $what"
            }
            break
        }
        if {$kind ne "inst" || ![string match SDF* [[$what getMaster] getName]]} {
            fault "chain $chain is broken after $length registers"
            break
        }
        set name [$what getName]
        if {[dict exists $spares $name]} {
            fault "chain $chain holds the spare $name"
            break
        }
        if {[dict get $scan_flops $name]} {
            fault "$name lies on two chains"
            break
        }
        dict set scan_flops $name 1
        if {$last eq ""} {
            set last $name
        }
        dict set clocks [clock_of $what] 1
        incr length
        set net [[$what findITerm SI] getNet]
        if {$net eq "NULL"} {
            fault "chain $chain: $name has an open scan input"
            break
        }
    }
    set clock_names [dict keys $clocks]
    puts "chain $chain: $length registers on $clock_names"
    if {[llength $clock_names] != 1} {
        fault "chain $chain mixes clocks: $clock_names"
    }
    if {[lsearch -regexp [split $last .] sync] >= 0} {
        fault "chain $chain ends on the synchronizer register $last"
    }
}

# A loose flop that neither follows nor feeds another register was left out
# of stitching, and is named. The rest lie on pieces of a broken chain.
set followed [dict create]
dict for {name used} $scan_flops {
    set net [[[$block findInst $name] findITerm SI] getNet]
    if {$net eq "NULL"} continue
    lassign [source_of $net] kind what
    if {$kind eq "inst"} {
        dict set followed [$what getName] 1
    }
}
set loose 0
set isolated 0
dict for {name used} $scan_flops {
    if {$used} continue
    incr loose
    set net [[[$block findInst $name] findITerm SI] getNet]
    lassign [expr {$net eq "NULL" ? {none {}} : [source_of $net]}] kind what
    set behind [expr {$kind eq "port" || ($kind eq "inst" && [dict exists $scan_flops [$what getName]])}]
    if {!$behind && ![dict exists $followed $name]} {
        if {$isolated < 10} {
            fault "scan flop $name is on no chain, stitched to no other register"
        }
        incr isolated
    }
}
if {$loose} {
    fault "$loose scan flops lie on no chain, $isolated of them stitched to no other register"
}

set enable [[$block findBTerm scan_en] getNet]
set unenabled 0
foreach inst [$block getInsts] {
    if {![dict exists $scan_flops [$inst getName]]} continue
    lassign [source_of [[$inst findITerm SE] getNet]] kind what
    if {$kind ne "port" || $what ne "scan_en"} {
        incr unenabled
    }
}
if {$unenabled} {
    fault "$unenabled scan flops take SE from elsewhere than scan_en"
}

# Routing layers: signals on M1 to M7, a third of the M7 tracks reserved
set in [open [file join [file dirname [info script]] .. flow setup.tcl]]
set settings [read $in]
close $in
if {![regexp {set signal_layers (M\d)-M(\d)} $settings -> low high] || $high > 7} {
    fault "the flow routes signals above M7"
}
if {![regexp {set clock_layers (M\d)-M(\d)} $settings -> low high] || $high > 7} {
    fault "the flow routes clocks above M7"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] ni {POWER GROUND} && $layer in {M8 M9 Pad}} {
                fault "port [$bterm getName] has a pin on $layer"
            }
        }
    }
}

set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
set tracks [$grid getGridX]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend bands $box
    }
}
set total 0
set reserved 0
foreach x $tracks {
    if {$x < [$core xMin] || $x > [$core xMax]} continue
    incr total
    foreach box $bands {
        if {$x > [$box xMin] && $x < [$box xMax] && [$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} {
            incr reserved
            break
        }
    }
}
set share [expr {$total ? double($reserved) / $total : 0}]
puts [format "M7 tracks reserved: %d of %d (%.1f%%)" $reserved $total [expr {100 * $share}]]
if {$share < 1.0 / 3} {
    fault [format "only %.1f%% of the M7 tracks are reserved" [expr {100 * $share}]]
}

# Each band is 32 tracks wide, and a band starts every 96 tracks, so that
# the grid reaches M8 from M6 in every period. A band cut short by the core's
# east edge is only counted.
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set starts {}
foreach box [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $bands] {
    set inside 0
    foreach x $tracks {
        if {$x > [$box xMin] && $x < [$box xMax]} {
            incr inside
        }
    }
    if {$inside != 32 && [$box xMax] < [$core xMax] - 32 * $pitch} {
        fault "the M7 band at [expr {[$box xMin] / 1000.0}] um holds $inside tracks, not 32"
    }
    lappend starts [$box xMin]
}
for {set index 1} {$index < [llength $starts]} {incr index} {
    set period [expr {([lindex $starts $index] - [lindex $starts $index-1]) / double($pitch)}]
    if {abs($period - 96) > 0.5} {
        fault [format "M7 bands %.0f tracks apart at %.2f um, not 96" $period [expr {[lindex $starts $index] / 1000.0}]]
    }
}
puts "M7 bands: [llength $starts], 32 tracks in every 96"

# M5 straps over the register files: at least one of each net in either half
# of every macro, over nine tenths of its height or more (a strap runs from the
# first to the last M4 supply stripe of its net)
set m5 [$tech findLayer M5]
foreach inst $macros {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach net {VDD VSS} {
        set left 0
        set right 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach strap [$swire getWires] {
                if {[$strap isVia] || [$strap getTechLayer] ne $m5} continue
                set covered [expr {min([$strap yMax], [$box yMax]) - max([$strap yMin], [$box yMin])}]
                if {$covered < 0.9 * ([$box yMax] - [$box yMin])} continue
                set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
                if {$x > [$box xMin] && $x < $middle} {
                    incr left
                } elseif {$x >= $middle && $x < [$box xMax]} {
                    incr right
                }
            }
        }
        if {!$left || !$right} {
            fault "macro [$inst getName] has $left $net M5 straps over its left half and $right over its right half"
        }
    }
}

foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[$box getTechLayer] ne $m7} continue
            foreach band $bands {
                if {[$box xMax] > [$band xMin] && [$box xMin] < [$band xMax]} {
                    fault "a $net strap on M7 lies in a reserved band"
                    break
                }
            }
        }
    }
}

if {$faults} {
    puts "CHECK FAIL: $faults faults against the floorplan and scan targets"
    exit 1
}
puts "CHECK PASS: floorplan and scan targets"
