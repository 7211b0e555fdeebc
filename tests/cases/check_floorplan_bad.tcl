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

# One reserved M7 band dropped
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        odb::dbObstruction_destroy $obstruction
        break
    }
}
