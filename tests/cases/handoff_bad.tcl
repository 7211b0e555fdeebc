# A database that no longer matches its hand-off views
set block [ord::get_db_block]

# A port that the views lack
set net [odb::dbNet_create $block handoff_extra]
set bterm [odb::dbBTerm_create $net handoff_extra]
$bterm setIoType INPUT

# An input turned into an output
[$block findBTerm rst_n] setIoType OUTPUT

# A die one row taller
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 270}]]

# A reserved band over one of the M7 straps, which the abstract blocks
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
            odb::dbObstruction_create $block [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            break
        }
    }
}
