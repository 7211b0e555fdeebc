# A placed database with one fault of each kind, for the floorplan check
set block [ord::get_db_block]

# A pending bank turned upside down
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match *bank3* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
    }
}

# A lane pin moved to the east edge
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm st0_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set width [$box dx]
set height [$box dy]
set layer [$box getTechLayer]
set y [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]

# A register inside the keep-out of a stream bank
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set victim $inst
        break
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        set macro [$inst getBBox]
        break
    }
}
$victim setLocation [$macro xMin] [expr {[$macro yMin] - 1000}]

# A chain cut open
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && $inst ne $victim} {
        [$inst findITerm SI] disconnect
        break
    }
}

# A register left out of stitching: the next register on its chain takes
# its scan input, and its own is left open.
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] || $inst eq $victim} continue
    set si_net [[$inst findITerm SI] getNet]
    set qn_net [[$inst findITerm QN] getNet]
    if {$si_net eq "NULL" || $qn_net eq "NULL"} continue
    set next ""
    foreach iterm [$qn_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            set next $iterm
        }
    }
    if {$next eq ""} continue
    $next disconnect
    $next connect $si_net
    [$inst findITerm SI] disconnect
    puts "check_floorplan_bad: [$inst getName] left off its chain"
    break
}

# A spare flop renamed, so that the spare table names a cell that is gone
# and lacks the new name
[$block findInst spare_0_flop1] rename spare_0_flop2

# One reserved M7 band dropped
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        odb::dbObstruction_destroy $obstruction
        break
    }
}

# Another band widened to 40 tracks
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        set layer [$box getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        odb::dbObstruction_destroy $obstruction
        odb::dbObstruction_create $block $layer $x1 $y1 [expr {$x2 + 8 * 64}] $y2
        break
    }
}

# The M5 straps over one stream bank taken away
foreach inst [$block getInsts] {
    if {[string match *stream_bank1* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set bank [$inst getBBox]
    }
}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach strap [$swire getWires] {
            if {[$strap isVia] || [[$strap getTechLayer] getName] ne "M5"} continue
            if {[$strap xMax] > [$bank xMin] && [$strap xMin] < [$bank xMax] && [$strap yMax] > [$bank yMin] && [$strap yMin] < [$bank yMax]} {
                odb::dbSBox_destroy $strap
            }
        }
    }
}
